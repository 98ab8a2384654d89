Sulafat-TRK reference model
===========================

The reference model (``model/trk_model.py``) computes, from a stimulus of
residual beats, every observable record, error record and response that the
design must deliver. It is written from the Sulafat-TRK interface and the
Sulafat-TRK specification (Arithmetic, Track table), not from the RTL, and the
testbench compares the design with it word for word. The case generator
(``model/gen_cases.py``) builds the stimuli, runs the model and writes the case
files of a level.

Organization
------------

The model follows the units of the design, with one function or method for
each step.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - part
     - what it does
   * - ``Tracker.run``
     - the input unit: works out the cycle in which each beat is taken, frames
       blocks and packets, flags malformed blocks, counts stray beats
   * - ``Tracker.execute``
     - the configuration unit: settings, counters and responses
   * - ``Tracker.close_block``
     - window, taper, ``fft64``, ``power``, ``leaky_sum`` and ``find_peaks``
   * - ``run_lane``
     - NCO, counter-rotation, integration and the carrier loop of one slot
   * - ``associate``
     - match, misses and deaths, merges, ageing, births and ranks
   * - ``Tracker.track_side``
     - generation snapshots, lane write-backs, association writes and track
       reads, in cycle order
   * - ``Block.record``, ``Packet.response``
     - the record and response words

The FFT is coded exactly as the index split of the specification, with
rounding only at the two twiddle multipliers, so it gives the same bits as
the pipelined FFT whatever order the hardware computes in. Everything is done
on Python integers, and numpy is used only to synthesize signals and in the
tests.

What it covers
--------------

The model is bit-exact for the contents and the order of two streams: the
observable and error records, in block order, and the responses, in packet
order. It does not model how the two streams interleave at the observable
port, the latency, ``obs_ready`` or the FIFO, so the testbench splits the
port's words by header type and checks the timing itself. It always starts
from the state after a core reset and its dropped-records counter stays at
zero.

Timing
------

Only the generation rule makes results depend on timing. The model therefore
works out the cycle at which every beat is taken, counting from the start of
the stimulus, with these rules.

* A beat is offered ``gap`` cycles after the previous beat was taken (the
  first one ``gap`` cycles after the start).
* A beat that opens a block or packet, or a stray beat, is taken no earlier
  than 33 cycles after the last beat of the previous block. Every other beat
  is taken when it is offered.
* Nothing else holds ``res_ready`` low. This is exact when ``obs_ready`` is
  high and no response waits for the FIFO.

Events on the track table then happen at fixed distances from the block's
beats.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - cycle
     - constant
   * - generation and birth-bin snapshot
     - first beat taken
     -
   * - lane write-back (dropped if the generation moved)
     - last beat + 16
     - ``LANE_WRITE``
   * - association writes status and generations
     - last beat + P - T + L
     - ``assoc_write`` of the level
   * - track read samples the table
     - packet's last beat + 1
     -

A snapshot in the same cycle as an association write still sees the old
generation. The design's exact cycles may differ from these constants, so the
generator runs every case again with the association write at 104 and 134,
``LANE_WRITE`` at 1 and 32, and with random extra stalls where the testbench
or the design may add them. It stops with an error if any record or response
changes. Every case except collide is therefore valid for any design whose
association writes between +104 and +134 and whose lanes write back within 32
cycles. Collide is valid only for an association write at exactly P + L
(+118 at L = 3, +119 at L = 4).

The stalls tried depend on the case.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stalls
     - where
   * - packet
     - up to 40 cycles before the first beat after a packet
   * - opening
     - as above, and up to 40 cycles before any first beat
   * - any
     - as above, and up to 300 cycles before any beat
   * - none
     - only the constants are varied

Levels
------

The block is built at two lane counts: ``sulafat_trk`` with L = 3 and
``sulafat_trk4`` with L = 4. The model and the generator take L from the
level's design file (``design.json`` or ``designs/sulafat_trk4.json``), whose
bench defines ``TRK_LANES``, and the case folder from the bench's data folder
(``tests/cases`` and ``tests/cases/sulafat_trk4``). Everything that L moves is
worked out from it in ``Level``: the record of 1 + 3L words, the L ranked
peaks and slots, and the association's cycles below. The peaks are ranked at
P = T + 115 at both levels, and the cycles that follow are:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - cycle after the last beat T
     - formula
     - L = 3
     - L = 4
   * - model's association write (``assoc_write``)
     - P + L
     - +118
     - +119
   * - first beat of a block that sees a birth (``first_use``)
     - P + L + 1
     - +119
     - +120
   * - generation and birth-bin flip-flops written
     - P + L + 2
     - +120
     - +121
   * - status words written
     - P + L + 3 to P + 3L + 2
     - +121 to +126
     - +122 to +129
   * - status word 0 of slot 1 written, read by the gaps case
     - P + L + 4
     - +122
     - +123
   * - record's last word in the FIFO (``record_done``)
     - P + 3L + 2
     - +126
     - +129

Case files
----------

Each case has three files, each starting with a comment line that says it is
generated, then one hexadecimal word per line for ``$readmemh``. The first
word is the number of words that follow.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - file
     - words
   * - ``NAME.stim``
     - one 40-bit word per beat: [39:24] idle cycles before the beat is
       offered, [23] ``res_packet``, [22] ``res_last``, [21] ``res_first``,
       [20] zero, [19:16] ``res_signal``, [15:8] ``res_i``, [7:0] ``res_q``
   * - ``NAME.rec``
     - the observable and error records (types 0x1 and 0x2), in block order
   * - ``NAME.rsp``
     - the responses (types 0x3 and 0x4), in packet order

A gap of zero offers the beat in the cycle after the previous transfer.

Signals
~~~~~~~

Every signal is a sum of a few rays plus noise. A ray is a complex tone with
an amplitude, a Doppler position in FFT bins (1024 NCO units per bin), a drift
in bins per block and a start phase, and it may start and stop at given
blocks. Sample n of a signal (counted over its own blocks) is

.. math::

   x[n] = \sum_{\text{rays}} A \, e^{j(\phi + 2\pi (b\,n + d\,n^2/64)/64)}
          + \sigma (g_I + j g_Q)

with the Gaussian noise g drawn from numpy's ``default_rng`` seeded by (case
seed, signal, block), so a block does not depend on the ones before it. I and
Q are rounded and clipped to 8 bits. Ordinary signals have two or three rays
at least six bins apart, within 0.2 bin of a bin centre, with amplitudes
from 28 up to 110 divided by the ray count, drifts up to 0.02 bin per block
and a noise of 3 LSB.

Cases
~~~~~

Every case starts from reset settings. Both levels use the same generator
and seeds. The figures below are for ``sulafat_trk`` and the default seed,
2026, with each case's generator seeded by (seed, CRC-32 of its name).

.. list-table::
   :header-rows: 1
   :widths: 17 47 8 8 10 10

   * - case
     - traffic
     - stalls
     - beats
     - records (words)
     - responses
   * - workload
     - 16 signals with two or three rays, 10 blocks each, in a fixed
       interleaved order with no gaps, then a read of the claimed power of
       every slot
     - any
     - 5216
     - 160 (1600)
     - 48
   * - packets
     - setting writes and reads, track reads, bad packets of every kind,
       stray beats and a counter clear, between rounds of 4 signals, then 26
       rounds of 3 scripted signals with the claimed powers read after each
     - opening
     - 3983
     - 106 (1060)
     - 295
   * - malformed
     - short, long, repeated-first, signal-change and packet-beat blocks,
       stray beats, then good blocks of the same signals with their claimed
       sums read after the first
     - opening
     - 571
     - 19 (127)
     - 11
   * - onesignal
     - one signal back to back (gate 0, leak shift 1, frequency gain shift 4)
       with 5 births, 2 merges and a death, then track reads of every slot
     - packet
     - 798
     - 24 (240)
     - 15
   * - gaps
     - pauses of 60 to 200 cycles inside blocks of one signal among 5 others,
       one signal back to back with idle cycles in every block, and 13 track
       reads of an idle slot's status word around its rewrite
     - none
     - 1658
     - 51 (510)
     - 13
   * - collide
     - 91 points of three blocks of one signal (settings as in onesignal)
       placed around the association's write, track reads after every tenth
     - packet
     - 8958
     - 273 (2730)
     - 111
   * - backpressure
     - 8 signals, 10 rounds, reads every second round
     - any
     - 2570
     - 80 (800)
     - 5
   * - obsfull
     - 8 signals, then reads, a setting write and a round of single tones
     - any
     - 1300
     - 40 (400)
     - 10
   * - core_reset, obs_reset, both_resets, xfer_resets
     - 6 signals, 6 rounds, reads every second round
     - any
     - 1158
     - 36 (360)
     - 3
   * - the ``_post`` cases
     - reads of settings and counters, 3 rounds of 4 signals, a counter read
     - opening
     - 404
     - 12 (120)
     - 10

The ``_post`` cases expect the state fresh from reset in both domains (cleared
RAMs, reset settings and counters). A reset case and its ``_post`` case use
different signals.

At L = 4 the beats are the same except in the cases whose reads and points
depend on L. Every record has 13 words, the reads of every slot cover four
slots, and collide has 105 points (10,406 beats) because its ranges of x
follow the status writes. Packets has 10 more rounds at the end, of signal
15 alone, so that a slot above 1 claims the strongest peak (4,549 beats, 116
records, 418 responses). The generator prints these sizes.

In onesignal the settings make the lanes swing across bins, so that a slot is
born, merged away or dies every few blocks while the next two blocks of the
signal are already in flight. Their lane write-backs to the changed slot are
dropped, and the track reads at the end show the carrier words that remain.
The generator tries seeds until this happens.

A damaged old half seldom shows in the records, because the peaks keep their
bins, so malformed reads back the claimed sums (status word 1) of each signal
right after its first good block. At the end of gaps a signal with one ray
sends 13 blocks, each followed by a track read of slot 1's status word 0 whose
read cycle moves from +116 to +128 after the block's last beat, across the
association's write of that word at +122 (at L = 4 from +117 to +129 across
+123). The slot stays idle and its word
zero, so the answer does not depend on which comes first, while the design
must still hold the read off the written word.

In collide each point has blocks A, B and C of one signal. B is taken 33
cycles after A's last beat and stretched by idle cycles so that its own last
beat comes x cycles before A's generation write at A's last beat + 120, for
every x from 12 to 33. B's lane write-back (+19 to +24 after its own last
beat) therefore falls before, during or after A's status writes (+121 to
+126). For x up to 18 it also comes after the generation write, so B's
writes to the slots that A changed are dropped. C is first taken 110 to 126
cycles after A's last beat. The points with x from 12 to 23 are repeated three
times and those with C at 118 and 119 eight times, and the generator tries
seeds until at least four of each kind follow a change at A. The
case sits on the association's write on purpose, so its records change when
the association write moves by one cycle, and only ``LANE_WRITE`` and the
stalls after packets are varied for it.

These figures are for L = 3. The ranges follow the level: x runs from the
largest value at which B's write-back starts after A's last status write up
to 33, the repeated x run up to the last at which B's write-back ends during
A's status writes, and C runs from 8 cycles before the first use to 8 after
it. At L = 4 that gives x from 10 to 33, repeated x from 10 to 25, the
generation write at +121 and C from 111 to 127, repeated at 119 and 120.

The scripted rounds at the end of packets set up association cases that
random rays seldom reach, with the gate at 7 and a zero leak shift so that a
peak is gone one window after its ray. In signal 12 the ray in slot 1 is
stronger than the one in slot 0, so slot 0 claims the second peak. Slots 1
and 2 later die, and a new ray is born in slot 1 on the bin of dead slot 2,
which keeps its higher lock count. In signal 13 the second peak is within the
gate of slots 1 and 2. In signal 14 a stronger ray appears 4 bins above a weak
one, takes over its slot, and the weak ray is born again in a free slot and
merged away in the next block, over and over. The first beat of a round and
the first beat after the 62 idle cycles are taken in the cycle they are
offered, and the lane results of signal 12 arrive a few cycles before the
peaks of signal 14. Claimed powers are exact spectral sums, so their reads
here and at the end of workload show even a one-bit error of the FFT.

At L = 4 the random rays almost never leave the strongest peak on slot 2 or
3, because births take the lowest free slot in rank order. The 10 rounds of
signal 15 at the end of packets therefore fill all four slots with rays at
bins 5, 50, 30 and 34, and from its fifth block the ray in slot 2 is the
strongest. Slot 2 then claims the first peak while slot 3, 4 bins away, is a
candidate too, and its claimed power is read back after each round. The
rounds are added for L = 4 only, so the cases of ``sulafat_trk`` stay as
they were.

Release 1.2 adds two cases, in the change's copy only (``eco/settings_changed``),
and the workload there ends with a read of the settings-changed flag (5218
beats and 49 responses):

.. list-table::
   :header-rows: 1
   :widths: 17 47 8 8 10 10

   * - case
     - traffic
     - stalls
     - beats
     - records (words)
     - responses
   * - settings_flag
     - reads of the settings-changed flag after writes, a write of the stored
       value, bad packets, writes to 0x07 and to a counter, clear counters
       and blocks, each with its expected answer typed into the generator
     - opening
     - 388
     - 8 (80)
     - 66
   * - settings_flag_post
     - after a core reset, reads of the flag (0), the gate and the bad-packet
       counter at their reset values, two blocks, a write of the stored peak
       threshold and a second read of the flag (1)
     - opening
     - 74
     - 2 (20)
     - 5

Regenerating
------------

The case files are committed and must be regenerated whenever the model or
the generator changes::

   python3 model/gen_cases.py              # every case of sulafat_trk
   python3 model/gen_cases.py --design designs/sulafat_trk4.json
   python3 model/gen_cases.py gaps packets # some cases
   python3 model/gen_cases.py --seed 7 --out build/model/cases

The generator prints the size of every case. The first line of a derived
level's files names its ``--design`` option. The model's own tests, which also
check that the committed case files of both levels are current, run with::

   python3 -m pytest -q model

Every test whose outcome depends on L runs once for each level.

To add a case, write a function of the generator's random numbers and the
level that returns a ``Stimulus`` and its stall kind, and add it to
``CASES``. ``Stimulus`` has helpers for blocks (with
gaps, length and per-beat flag changes), packets (with changed flags or a
single beat), stray beats and idle time.

Checks beside the testbench
---------------------------

The taper, the twiddles and the rotation table are typed into the RTL as
constants. ``model/test_tables.py`` reads them from the RTL and compares every
entry with the formulas of the specification (Arithmetic), including every
twiddle exponent that the index split reaches::

   python3 -m pytest model/test_tables.py

The four-state simulation (``make xcheck``, which runs ``scripts/xcheck``)
starts the design with every register and RAM word unknown, asserts both
resets before the first clock edge and releases them together, and then runs
the traffic of ``core_reset_post`` with the beat fields unknown whenever no
beat is offered. It fails if ``res_ready``, ``obs_valid`` or ``obs_last`` is
unknown at any falling clock edge after the resets were asserted, if
``obs_data`` is unknown while ``obs_valid`` is high, if an assertion fails, or
if the number of words that arrive differs from the case. ``make xcheck-test``
runs it on a copy of the FIFO read side whose queue flags have no reset, where
it must fail. ``scripts/xcheck --top sulafat_trk4`` (or ``--design``) runs
either at the derived level, with that level's case.
