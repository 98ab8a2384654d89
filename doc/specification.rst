Sulafat-TRK specification
=========================

Sulafat-TRK is a multipath-resolving occultation channel tracker. It takes
32-sample blocks of complex residuals from the open-loop correlator bank, for
up to 16 interleaved signals, and finds the strongest spectral rays of each
signal. Each ray is followed by a carrier loop in one of ``LANES`` tracker
lanes, and per-track observables leave on a second clock. The block is one
flat level, ``sulafat_trk``, on sky130hd, closed at 80 MHz at the slow corner
(ss_100C_1v60) with about 40,000 cells and six SRAM macros.

What is seen at the ports, including packets, records and the outcome where
requests meet, is in the Sulafat-TRK interface. The unit-level schedules are
in the sections on the datapath, the control units and the FIFO. The
floorplan and clocking are in the Sulafat-TRK floorplan, and the set-up
(cell lists, RC, derates and stage margins) in the Sulafat-TRK set-up.

Data flow
---------

A block enters the input unit, which checks its framing and takes a snapshot
of the settings. Its samples go to the window unit and, in parallel, to the
tracker lanes.

The window unit forms the 64-point window of the signal (the signal's previous
block, then this block), tapers it and feeds it to the FFT one point per
cycle. The spectral unit squares each bin, adds it into a leaky sum kept per
signal and bin, and ranks the strongest local peaks. The association unit
matches those peaks to the signal's tracks and decides births, merges and
deaths.

Meanwhile each lane counter-rotates the block with the NCO of its track,
integrates it and updates the carrier loop. The output unit builds the
block's record from the lane results and the association's status words and
writes it into the dual-clock FIFO, which the observable port drains on
obs_clk.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - unit
     - job
     - memory
   * - input
     - port registers, framing, pacing, packets, settings snapshot
     -
   * - config
     - settings, counters, packet execution, responses
     -
   * - window
     - window forming and taper
     - window RAM, 256x32
   * - fft
     - 64-point radix-2^2 SDF FFT, 24-bit I and Q
     -
   * - spectral
     - power, leaky sums, peak decisions, ranking
     - spectral RAMs, 2 x 512x32
   * - association
     - peak-to-track matching, birth, merge, death, rank
     - track status RAM, 256x32
   * - lanes
     - NCO, counter-rotation, integration, carrier loop
     - track carrier RAM, 256x32
   * - output
     - record assembly, FIFO reservation
     -
   * - FIFO
     - core_clk to obs_clk crossing, observable port
     - FIFO RAM, 256x32

The RAMs are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (window, status, carrier,
FIFO) and ``sky130_sram_2kbyte_1rw1r_32x512_8`` (spectral even and odd). Each
sits behind a wrapper that registers its read data at the rising edge after
the macro's falling-edge read, so a read has one cycle of latency. Port 0
writes, port 1 reads, and in the FIFO port 0 is on core_clk and port 1 on
obs_clk.

Sizes
-----

``LANES`` sets the ranked peaks, the tracks per signal and the tracker lanes.
It may be 3 to 5, and is set from the first synthesis to bring the block
nearest to 40,000 cells (Sulafat-TRK run records, lane count).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - size
   * - signals
     - 16
   * - samples per block, window, FFT points
     - 32, 64, 64
   * - window RAM
     - 16 signals x 16 words (two samples a word)
   * - spectral RAMs
     - 16 signals x 32 words each (even and odd bins)
   * - track RAMs
     - 16 signals x 8 slots x 2 words; slots 0 to L-1 used
   * - record
     - 1 + 3L words (13 at L = 4, 16 at L = 5)
   * - FIFO
     - 256 words, floor(256 / (1 + 3L)) records

Arithmetic
----------

Every value below is an integer. ``>>>`` is an arithmetic shift right (floor
division by a power of two), ``>>`` a logical one, and "round" means
floor(x + 0.5). The reference model (model/trk_model.py) implements exactly
this arithmetic, and the testbench compares the records bit for bit.

Window and taper
~~~~~~~~~~~~~~~~

Sample n of the window, n = 0 to 63, is x[n] = (I, Q), 8-bit signed. Samples 0
to 31 are the signal's previous block and 32 to 63 the current one. The
previous half is zero after a core reset and after a flagged block of the
signal.

The taper is a Hann window offset by half a sample, so that it is symmetric,
w[n] = w[63-n]::

   w[n] = round(256 * (0.5 - 0.5 * cos(2 * pi * (n + 0.5) / 64)))

w is 9 bits unsigned, from 0 at the ends to 256 in the middle. The tapered
point p[n] = x[n] * w[n] is exact in 17 bits and is sign-extended to the
FFT's 24 bits.

FFT
~~~

The FFT computes X[k] = sum of p[n] * W^(nk), W = exp(-j 2 pi / 64), by
radix-2^2 decimation in frequency without scaling. The additions of the
butterflies are exact. Rounding happens only at the two twiddle multipliers,
whose twiddles are 16-bit signed with 14 fraction bits::

   tr[m] = round( 16384 * cos(2 * pi * m / 64))
   ti[m] = round(-16384 * sin(2 * pi * m / 64))

A product (a + jb)(c + jd) gives re = ac - bd and im = ad + bc, and each is
rounded as (v + 8192) >>> 14.

Which values meet which twiddle follows from the index split below. With
n = 32 n1 + 16 n2 + n3 and k1, k2 in {0, 1}::

   H(k1,k2,n3) = [p(n3) + (-1)^k1 p(n3+32)] + (-j)^(k1+2k2) [p(n3+16) + (-1)^k1 p(n3+48)]
   Y(k1,k2,n3) = H(k1,k2,n3) * W^(n3 (k1+2k2))                 first multiplier

With n3 = 8 m1 + 4 m2 + m3 and q1, q2 in {0, 1}, for each (k1, k2)::

   G(q1,q2,m3) = [Y(m3) + (-1)^q1 Y(m3+8)] + (-j)^(q1+2q2) [Y(m3+4) + (-1)^q1 Y(m3+12)]
   V(q1,q2,m3) = G(q1,q2,m3) * W^(4 m3 (q1+2q2))               second multiplier

and for r1, r2 in {0, 1}, for each (k1, k2, q1, q2)::

   X[k1 + 2k2 + 4q1 + 8q2 + 16r1 + 32r2] = [V(0) + (-1)^r1 V(2)] + (-j)^(r1+2r2) [V(1) + (-1)^r1 V(3)]

Multiplying by -j turns a + jb into b - ja. The outputs leave in bit-reversed
order, t = 32k1 + 16k2 + 8q1 + 4q2 + 2r1 + r2, so the even bins come first and
the odd bins after them. A frame's 64 outputs leave on 64 consecutive cycles.
The largest magnitude is below 64 x 32768 x sqrt(2) < 2^22, so 24 bits never
overflow.

Power, sums and peaks
~~~~~~~~~~~~~~~~~~~~~

For each bin::

   P[b]  = (Re X[b] >>> 7)^2 + (Im X[b] >>> 7)^2            unsigned, below 2^30
   S'[b] = S[b] - (S[b] >> L) + (P[b] >> L)                  32 bits unsigned

S is the signal's sum from its previous good window (zero after reset) and L
the block's leak shift. With L = 0 the sum is the last window's power alone.
S' never exceeds the largest P, so it cannot overflow.

Bin b is a peak when S'[b] > S'[b-1], S'[b] > S'[b+1] (both modulo 64, so bins
63 and 0 are neighbours) and S'[b] >= 1024 x peak threshold. The L peaks with
the largest key {S'[b], 63 - b} are ranked, strongest first. Equal sums
therefore rank the lower bin first. Fewer than L peaks may be found.

Track table
-----------

Each signal has L track slots. Every field has one writer. The lanes write the
carrier RAM and nothing else, and the association writes the status RAM and
the generation counters and nothing else. Both RAMs are addressed by
{signal[3:0], slot[2:0], word}.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - word
     - bits
     - field
   * - carrier 0
     - [31:16]
     - NCO phase, 2^16 per cycle
   * - carrier 0
     - [15:0]
     - NCO frequency, two's complement, 2^16 per cycle per sample (1024 per
       bin)
   * - carrier 1
     - [18:16]
     - generation that the lanes last wrote
   * - carrier 1
     - [15:0]
     - last phase error e
   * - status 0
     - [31]
     - active
   * - status 0
     - [30:28]
     - rank among the active slots, 0 the strongest
   * - status 0
     - [27:24]
     - misses in a row, stops at 15
   * - status 0
     - [22]
     - replaced: an earlier block's association gave the slot a birth,
       merge or death after this block's lanes took their snapshot. A change
       made by this block's own association is not marked, and shows as
       active 0, or age 0 with the new birth bin
   * - status 0
     - [21:16]
     - birth bin
   * - status 0
     - [15:8]
     - lock count (blocks claimed), stops at 255
   * - status 0
     - [7:0]
     - age in blocks, stops at 255
   * - status 1
     - [31:0]
     - sum S' of the peak claimed in the last association, zero if none

Unlisted bits are zero. The generation counter of each slot (3 bits) and a
copy of its birth bin are kept in flip-flops by the association unit, and
each slot's carrier bit (below) by the lane unit.

Generations
~~~~~~~~~~~

The association advances a slot's generation at every birth, merge and
death. A lane takes a snapshot g of the generation when its block's first
sample is taken, and writes its results back only if the generation still
equals g. Blocks already in flight when the association changes a slot
therefore never undo the change. The change applies from the first block of
the signal whose first sample is taken after the association's write (its
exact cycle is given in the control section).

A block already in flight still sends its lane words for the changed slot,
and they describe the old track. Its association therefore sets the replaced
bit of the slot's status word 0 wherever the lane's snapshot g differs from the
slot's generation when the association reads the slot. For example, with one
signal back to back and block A's last beat at 0, A's association gives slot 2
a new track at about +120. Blocks B and C were taken at +33 and +97 and
measured the old track, so their records carry slot 2 with the new track's
status and the replaced bit set. The first block taken after +118 measures the
new track and clears the bit. The bit is written into the status RAM with the
rest of the word, so a track read returns it too, and the association never
reads it back.

At most two associations of the same signal can fall between a lane's
snapshot and its write-back, each advancing a slot's generation by at most two
(a death and a birth in one block), so a 3-bit count cannot wrap back to g.

The carrier words can be much older than that. When every write-back of a
slot is dropped, because each association changes the slot again, the slot's
generation keeps moving while its carrier words stay, and after eight changes
the 3-bit count equals the words' generation again. The lane unit therefore
keeps a carrier bit for each slot, which is set when the slot's word 1 is
written back and cleared when an association ends the slot's track or gives
it a new one, one cycle after that association's generation write. The
snapshot takes the bit together with g, and a lane continues from the
carrier words only if the bit was set and the words' generation equals g.

The two tests together decide exactly. A block's write-back ends at T+10+4L
after its last sample and the next first beat is taken 33 cycles after that
sample at the earliest, so every
earlier write-back has finished when a snapshot is taken (the lane unit
asserts this). The bit is then clear whenever the association has changed
the slot since its carrier words were written, whatever the number of
changes, except for a change written in the cycle just before the snapshot.
That change alone moved the generation by one or two, so the generation test
shows it.

Lanes
~~~~~

Lane r handles slot r of the block's signal. When the block's first sample is
taken, the lane reads the two carrier words. If the slot's carrier bit was
set at the snapshot and the words' generation equals g, it starts from
phi = phase and f = frequency. Otherwise the slot has been reborn since the
lanes last wrote it, and the lane starts from phi = 0 and
f = 1024 x birth bin (modulo 2^16).

For n = 0 to 31::

   theta = (phi + n f) mod 2^16
   idx   = ((theta + 512) >> 10) mod 64
   c     = round(127 cos(2 pi idx / 64)),  s = round(127 sin(2 pi idx / 64))
   y_re  = x_re c + x_im s,  y_im = x_im c - x_re s

The lane sums y over the block into A, and takes a = A >>> 5 (16 bits each
for I and Q). The phase error is e = a_im, and the second-order carrier loop
updates::

   phase' = (phi + 32 f + (e >>> K1)) mod 2^16
   freq'  = (f + (e >>> K2)) mod 2^16

K1 and K2 are the block's phase and frequency gain shifts. The lane's bin is
((freq' + 512) >> 10) mod 64, taking freq' as unsigned. The record always
carries a, phase' and freq', even when the write-back is dropped.

Association
~~~~~~~~~~~

The association runs once for each good window, with the ranked peaks
(bin_i, S_i) and the block's settings. Each slot's bin is the lane's bin from
this block when the lane's snapshot g still equals the slot's generation, and
the birth bin otherwise. dist(a, b) is the circular distance between two
bins, at most 32.

1. Match: for each peak in rank order, the active slots not yet claimed and
   within the gate are candidates. The nearest candidate claims the peak,
   ties going to the lower slot. This is the one-cycle recurrence.
2. Misses and deaths: a claimed slot gets miss = 0, lock + 1 and the peak's
   sum as its power. An unclaimed active slot gets miss + 1 and power 0, and
   dies (inactive, generation + 1) when its miss count, this miss included, is
   at or above the death limit.
3. Merges: an active slot dies (generation + 1) when another active slot has
   the same bin and a higher lock count, or the same lock count and a lower
   slot number.
4. Age: each surviving active slot ages by one.
5. Births: each unclaimed peak with S_i >= 1024 x birth threshold, in rank
   order, takes the lowest inactive slot, if any is left (including slots
   freed in steps 2 and 3). The slot becomes active with miss, lock and age
   zero, its birth bin set, the peak's sum as power, and generation + 1.
6. Rank: each active slot's rank is the number of active slots with a larger
   power, or an equal power and a lower slot number. Inactive slots get rank
   zero and keep their other fields until a birth.

A flagged window skips the association. No slot changes, and the record is
an error record.

Settings
~~~~~~~~

A block uses the settings in force when its first sample is taken, in every
unit it passes through. The input unit copies them into the block's context,
which travels with the block (rtl/trk_pkg.sv).

Latency and pacing
------------------

The window unit reads word w of the signal's stored half on the window RAM's
port 1, feeds it, and overwrites it on port 0 with new samples 2w and 2w+1.
The new half is read back for points 32 to 63 once the block's last sample is
in. A block's first sample is taken only once the previous window has been
fed and at least 33 cycles after the previous block's last sample. At full
rate this gives one block every 64 cycles, and it keeps each lane's
write-back ahead of the next carrier read of the same signal even when a block
has idle cycles (the carrier write-back ends before +33).

The latency budget, in core_clk cycles from the block's last sample at full
rate, with ``obs_ready`` high:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - budget
     - design
   * - new half of the window fed to the FFT
     - +33
     - see datapath
   * - last bin out of the FFT
     - +104
     - see datapath
   * - peaks ranked
     - +112
     - see datapath
   * - association's status and generation writes
     - +126
     - see control
   * - record complete in the FIFO and published
     - +142
     - see control
   * - last word transferred at the observable port
     - +180 (requirement)
     - measured by the workload run

Error cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - malformed block (short, long, repeated first, signal change, packet
       beat inside)
     - completed with zero samples where missing, flagged, error record,
       counted; no RAM or track changes except that the signal's stored half
       is marked empty
   * - stray beat
     - taken, discarded, counted
   * - bad packet (length, flags, opcode, index, write to a counter)
     - taken, no change, error response, counted
   * - any statistics counter full
     - stays at 0xFFFF
   * - block number
     - wraps modulo 65536
   * - lock count, age, misses
     - stop at 255, 255, 15
   * - generation counters, FIFO pointers
     - wrap by design (3 and 9 bits)
   * - records completed while the observable side is down
     - dropped whole and counted

The detailed rules and the packet and record formats are in the Sulafat-TRK
interface.

Resets
------

Each domain's reset clears that domain asynchronously and is released through
a two-stage synchronizer. The other domain learns of it through a synchronizer
and reacts at record boundaries, so no record is ever cut at the observable
port. After ``core_rst_n`` is released, a 512-cycle sweep writes zero into
every word of the window, spectral and track RAMs in parallel, so the first
window of each signal has a zero old half and no track is active. The FIFO RAM
is not swept, because only published words are ever read from it. The exact
sequence and the minimum reset length of 4 cycles of each clock are in the
FIFO section and the interface.

Clocks
------

core_clk runs at 80 MHz (12.5 ns) from release 1.5, against 75 MHz before, with
the same RTL and outline. The period is set once, in the design file
(``design.json``). The testbench takes its core clock from there, and so do the
constraints of both modes (``constraints/period.tcl``), which synthesis, the
flow and the hand-off views read. The constraints also derive from it the
bound of one core_clk period (12.5 ns) on the clock crossings and the reset
ports, and the scan ports' functional budgets at 40% of the period (5.0 ns).
obs_clk runs at 50 MHz and the scan shift at 20 MHz, as before.

Clock gating and test
---------------------

Each unit and each lane has its own clock gate (``sky130_fd_sc_hd__sdlclkp``
behind a wrapper), enabled while the unit has work. The gate's test enable is
``scan_en``. The design has full scan, in eight chains: chains 0 to 6 on
core_clk and chain 7 on obs_clk. The scan ports are declared in the RTL with
their outputs tied low, and the chains are stitched after placement.

RTL freeze and outline
----------------------

The RTL was frozen at commit 276fcf6. The first routed runs called for no
further RTL change: the residual port and the scan
enable nets were closed in the clock tree and repair steps, not in the logic.
From the frozen netlist the outline is fixed at 45% utilization (standard
cells, taps and macros over the core), 3:2 and wider than tall:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - width x height (um)
     - area (um2)
   * - die
     - 2499.98 x 1673.76
     - 4,184,367
   * - core
     - 2479.86 x 1651.04
     - 4,094,348

The sign-off configuration holds the die and core sizes as goals, so a change
of outline fails sign-off.

After the freeze the RTL changed once (commit 72bc80e), for two cases of the
plan's second review: the replaced bit of status word 0 (design review R13)
and the track read of a status word that waits while the association writes
that word (R10). The outline stayed as it was fixed, and the floorplan script
holds it for every later netlist. After routing, with the tree, repair and fill
cells, utilization is 49.2% (run r20).

