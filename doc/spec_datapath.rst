Datapath: window, FFT and spectral units
========================================

The datapath turns each block into a ranked list of spectral peaks. The window
unit joins the signal's stored half-window with the new block, tapers the 64
points and feeds them to the FFT one point per cycle. The FFT is a 64-point
radix-2^2 single-path delay feedback pipeline, and its bins come out in
bit-reversed order on 64 consecutive cycles. The spectral unit squares each
bin, updates the leaky sum of the signal and bin in two RAMs, decides the local
peaks as the bins pass and keeps the ``LANES`` strongest in a sorted list.

All three units run on core_clk and are reset by the synchronized core reset.
Each has its own clock gate, and its RAMs run on the unit's gated clock. The
numerics (taper, FFT decomposition and rounding, power, leaky sum, peaks and
ranking) are those of the section on arithmetic, bit for bit.

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - signal
     - width
     - from, to
     - meaning
   * - ``point_valid``
     - 1
     - window, FFT
     - a tapered point is offered, one per cycle at most
   * - ``point_re``, ``point_im``
     - 16, 16
     - window, FFT
     - the point x[n]*w[n], signed
   * - ``frame_ctx``
     - context
     - window, spectral
     - context of the last block whose last sample arrived, held until the
       next block's last sample
   * - ``fft_out_valid``
     - 1
     - FFT, spectral
     - a bin is offered
   * - ``fft_out_re``, ``fft_out_im``
     - 24, 24
     - FFT, spectral
     - the bin, signed
   * - ``win_idle``
     - 1
     - window, input
     - the previous window has been requested completely

The sample stream, the sweep and the peak result (``pk_valid``, ``pk_ctx``,
``pk_count``, ``pk_bin``, ``pk_power``) are those of the unit interfaces in
the section on the control units. ``pk_bin`` and ``pk_power`` hold from
``pk_valid`` until the next window's ranking starts, at least 31 cycles.

Window unit
-----------

The window RAM holds one half-window per signal at address
{signal[3:0], word[3:0]}. Word w holds samples 2w and 2w+1 of the signal's
last block:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:24]
     - I of sample 2w+1
   * - [23:16]
     - Q of sample 2w+1
   * - [15:8]
     - I of sample 2w
   * - [7:0]
     - Q of sample 2w

Port 1 reads and port 0 writes. When new sample 2w arrives, we read stored
word w on port 1. When sample 2w+1 arrives, we write both new samples over
word w on port 0. The read is always at least one cycle ahead of the write of
the same word, so the old half reaches the FFT in step with the arriving
samples and no block buffer is needed. After the block's last sample we read
the new half back, one word every other cycle, and feed one point per cycle.
The port use for a block whose sample n arrives in cycle c(n), with the last
sample in cycle L = c(31), is:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - cycle
     - port 1
     - port 0
     - point at the FFT input
   * - c(2w), w = 0 to 15
     - read stored word w
     -
     - point 2w at c(2w) + 4
   * - c(2w+1)
     -
     - write word w
     - point 2w+1 at c(2w+1) + 4
   * - L + 1 + 2w
     - read new word w
     -
     - points 32+2w and 33+2w at L + 5 + 2w and L + 6 + 2w
   * - sweep
     -
     - write zero at ``sweep_addr[7:0]``
     -

Each point takes four cycles from its request to the FFT input: two for the
RAM and its wrapper register, and two for the taper multiplier, which is split
on the taper constant into a 5-bit and a 4-bit part. The taper constant comes
from a table of 32 values indexed by n for n < 32 and by 63 - n above.
The tapered point fits 16 bits, because the taper peaks at 256 and a sample
at -128.

A flag per signal marks its stored half as valid. Reset clears all 16 flags.
At a block's last sample the flag of its signal is set if the block is good
and cleared if it is flagged. While the flag is clear, the old half is fed as
zero, so the first window after a reset or a flagged block starts from a zero
old half. The flag is read with each old-half request, and it changes only at
the last sample, after the last old-half request of the block.

``win_idle`` falls with the first sample of a block and rises at L + 32, the
cycle in which point 63 is requested. A first sample can then arrive at
L + 33 at the earliest, when port 1 is free again, and its point 0 follows
point 63 of the previous window on the next cycle. This is also the earliest
cycle that the input unit's 33-cycle rule allows, so a block can be taken
every 64 cycles. Flagged blocks are fed like good ones. The spectral unit
ignores their bins.

FFT
---

The FFT takes one 16-bit point per cycle and gives 24-bit bins. It computes
the index decomposition of the section on arithmetic with six butterfly
stages and two complex multipliers:

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 40 18

   * - stage
     - delay line
     - width in, out
     - operation
     - output register
   * - 1
     - 32
     - 16, 17
     - butterfly over n1
     - yes
   * - 2
     - 16
     - 17, 18
     - butterfly over n2, -j on the partner when k1 = 1
     - yes
   * - multiplier 1
     -
     - 18, 19
     - W^(n3*(k1+2*k2))
     - two stages
   * - 3
     - 8
     - 19, 20
     - butterfly over m1
     - no
   * - 4
     - 4
     - 20, 21
     - butterfly over m2, -j on the partner when q1 = 1
     - yes
   * - multiplier 2
     -
     - 21, 22
     - W^(4*m3*(q1+2*q2))
     - two stages
   * - 5
     - 2
     - 22, 23
     - butterfly over the high bit of m3
     - no
   * - 6
     - 1
     - 23, 24
     - butterfly over the low bit of m3, -j on the partner when r1 = 1
     - yes

Stages 3 and 5 have no register of their own, so stages 3 and 4, and stages
5 and 6, each make one pipeline stage of two adders. Every butterfly adds one
bit, and no sum can leave its width. A multiplier output is at most 1.42
times its input bound, so one more bit covers it. The last bin therefore
always fits 24 bits, even for full-scale 16-bit points.

Each multiplier splits the twiddle into its high and low byte. The first
stage registers the eight products of the real and imaginary parts with the
four twiddle bytes, and the second adds them with 8192 and takes bits 14 and
up, which is the rounding r(v) = (v + 8192) >>> 14. The twiddle of the next
point is looked up while the current point is multiplied, from a table of the
31 exponents that occur.

Every stage and multiplier counts its own inputs modulo 64 from reset, which
tells it the group and the twiddle of each point. No frame marker travels
with the data, so a frame must have exactly 64 points.

Drain
~~~~~

A stage with delay D takes its points in groups of 2D. It writes the first D
points of a group into its delay line. Each point of the second half is added
to its partner from the line, the sum leaves at once and the difference takes
the partner's place. After the last point of the group the stage drains the
D differences on the next D cycles, whatever its input does. The write pointer
is the input count and the read pointer is the drain count, and the first half
of the next group cannot overtake the drain, because it arrives at most one
point per cycle and starts after the drain. Its second half starts at least D
cycles after the drain began, so a sum and a drained difference never meet.

A pause in the input therefore delays only the frame that pauses. Once a
frame's last point is in, every stage runs at full rate, and the frame's last
bin leaves 71 cycles later. The window unit feeds points 32 to 63 on
consecutive cycles, and then all 64 bins of the frame leave on consecutive
cycles. The first bin leaves 8 cycles after the last point and the last bin
63 cycles after the first, in bit-reversed order: bin bitrev6(t) at output
position t, even bins first. Gaps in points 0 to 31 never reach the output,
because stage 1 only stores those points.

Spectral unit
-------------

The spectral unit counts the FFT's bins modulo 64. Position t carries bin
b = bitrev6(t), even for t < 32 and odd above. The even RAM holds the sums of
the even bins and the odd RAM those of the odd bins, at address
{signal[3:0], b[5:1]}. The unit takes the frame's context from ``frame_ctx``
with the bin at t = 0 and keeps two contexts, because a frame's tail overlaps
the next frame's first bins.

A bin passes six stages. Cycle c is the one in which the bin at position t
leaves the FFT:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - work
   * - c
     - Read the bin's own sum on port 1 of its RAM. For an odd bin, also read
       the lower neighbour (b - 1) on port 1 of the even RAM. First power
       stage.
   * - c + 1
     - Second power stage, P = (re >>> 7)^2 + (im >>> 7)^2.
   * - c + 2
     - S' = S - (S >> L) + (P >> L) from the read data, written on port 0 of
       the bin's own RAM in the same cycle. For an odd bin, read the upper
       neighbour (b + 1, bin 0 after bin 63) on port 0 of the even RAM.
   * - c + 3
     - Wait for the upper neighbour.
   * - c + 4
     - Peak decisions at odd bins.
   * - c + 5
     - Up to two peaks inserted into the ranked list.
   * - c + 6
     - The list holds the bin's peaks, and ``pk_valid`` follows the last bin.

Port schedule
~~~~~~~~~~~~~

Every port 0 access of a bin is two cycles after its port 1 access, and each
RAM's port 1 serves exactly one bin per cycle, so port 0 does too. The table
shows window k, whose first bin leaves in cycle F, following window k-1 at
full rate (window k+1 starts at F + 64). "Own" is the read-modify-write of the
bin's own sum, "lower" and "upper" are the neighbour reads of odd bins, and u
is the position among the odd bins (t = 32 + u).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - cycles
     - even port 1
     - even port 0
     - odd port 1
     - odd port 0
   * - F, F + 1
     - k: own read t = 0, 1
     - k-1: upper read u = 30, 31
     -
     - k-1: write u = 30, 31
   * - F + 2 to F + 31
     - k: own read t = 2 to 31
     - k: write t = 0 to 29
     -
     -
   * - F + 32, F + 33
     - k: lower read u = 0, 1
     - k: write t = 30, 31
     - k: own read u = 0, 1
     -
   * - F + 34 to F + 63
     - k: lower read u = 2 to 31
     - k: upper read u = 0 to 29
     - k: own read u = 2 to 31
     - k: write u = 0 to 29
   * - F + 64, F + 65
     - k+1: own read t = 0, 1
     - k: upper read u = 30, 31
     -
     - k: write u = 30, 31

Both even ports are busy in every cycle at full rate, and no port is booked
twice. The upper neighbour is read after the last even write of the window
(F + 33). A lower neighbour is read at least 30 cycles after its write. The
next window of the same signal reads each even sum 62 cycles and each odd sum
also 62 cycles after this window wrote it. The sweep writes zero on port 0 of
both RAMs at ``sweep_addr`` and meets no frame, because no block is taken
during the sweep.

Peak decisions
~~~~~~~~~~~~~~

An odd bin o is decided at c + 4 from its own S', the lower neighbour and the
upper neighbour: it is a peak when its sum is larger than both and at least
the peak threshold times 1024. An even bin e needs both odd neighbours, which
come at different times. The odd bins 1 mod 4 come first (u < 16). Each of
them records, for both of its even neighbours, whether that neighbour's sum
is larger than its own, in a 32-bit flag register indexed by e/2. The odd
bins 3 mod 4 follow (u >= 16), and each completes the decisions of both of its
even neighbours with the flag, its own comparison and the threshold. Every
even bin has exactly one neighbour in each group, bins 0 and 63 included.

An odd bin that is a peak rules out both of its neighbours, so at most two
peaks are found per cycle. Both are inserted in the same cycle into the list
of ``LANES`` entries sorted by the key {S', 63 - b}. The list restarts at the
first odd bin of each window, so the previous result holds until then.

A flagged window makes no RAM access and finds no peak. It still passes the
pipeline, and its ``pk_valid`` comes at the usual cycle with ``pk_count`` zero.

Latency
-------

Cycle offsets from L, the cycle in which the block's last sample is on the
sample stream (``smp_valid`` with ``smp_last``). Figures from the residual
port add the input unit's delay from port to sample stream.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event
     - cycle
   * - old point 31 at the FFT input
     - L + 4
   * - new half (points 32 to 63) at the FFT input
     - L + 5 to L + 36
   * - ``win_idle`` high
     - L + 32
   * - first bin out of the FFT (F)
     - L + 44
   * - last even write, last neighbour read
     - L + 77, L + 109
   * - last bin out of the FFT
     - L + 107
   * - ``pk_valid``, peaks ranked
     - L + 113

These offsets hold with or without idle cycles inside the block. At full rate,
from the cycle S of the block's first sample (L = S + 31), point 0 reaches the
FFT at S + 4, the first bin leaves at S + 75 and ``pk_valid`` comes at S + 144.
Blocks follow every 64 cycles.

Clock gating
------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - clock enabled while
   * - window
     - a sample arrives, the sweep runs, the read-back runs or a point is in
       the taper pipeline
   * - FFT
     - a point arrives, a stage drains or holds an output, or a multiplier
       stage holds a product
   * - spectral
     - a bin arrives, the sweep runs, a bin is in the pipeline or
       ``pk_valid`` is high

The enable is taken while core_clk is low, and ``scan_en`` opens every gate.
The gates are also open during reset, so that a simulation which starts with
the reset already asserted still resets every register at a clock edge.
The delay lines and data registers keep their values while the clock is off,
and only the valid bits and counters are reset.

Assertions
----------

The RTL checks these rules at every enabled clock edge out of reset:

* No sample arrives at the window unit during the read-back (window RAM port 1)
  or during the sweep (port 0).
* At most one of the sweep, the even write and the upper read uses the even
  spectral RAM's port 0.
* At most one of the sweep and the odd write uses the odd spectral RAM's
  port 0, and no read uses port 1 of either during the sweep.
* No FFT stage drains while a point of a second half arrives.
