Sulafat-TRK verification record
===============================

The block is verified at its ports against the reference model, which was
written from the specification before the RTL. The top-level testbench
(``tb/sulafat_trk_tb.sv``) was written from the interface and the
specification without reading the RTL. It replays the generated cases of the
level under test, compares every record and response bit for bit, and checks
the port rules, pacing and latency itself. The RTL's own assertions (SRAM port
use, the spectral unit's bookings, the association's order) are on in every
run.

The same testbench, model and checks serve both levels of the block:
``sulafat_trk`` with three lanes and ``sulafat_trk4`` with four. Each level
has its design file (``design.json`` and ``designs/sulafat_trk4.json``), and
everything that differs between the two is taken from there.

Top-level testbench runs
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it drives
   * - workload
     - 16 signals at full rate, 160 blocks; measures the block interval and
       latency and gives the activity for power
   * - backpressure (seeds 2 and 12)
     - random gaps in the input and ``obs_ready`` at 45%
   * - packets
     - every packet kind, good and bad, between blocks, with an uneven port
   * - malformed
     - short, long and framing faults, stray beats, then good blocks of the
       same signals with their claimed sums read back
   * - onesignal
     - one signal back to back through births, merges and deaths, then the
       rebirths case
   * - gaps
     - pauses inside blocks, then the collide case (lane write-backs,
       status writes and first beats on top of each other around the
       generation write) and status reads swept across their word's rewrite
   * - obsfull
     - the observable port held until the core refuses more, then the
       fifo_room case
   * - core_reset, obs_reset, both_resets
     - each reset alone and together in mid-record, ``obs_ready`` low and
       high, and an access in the first cycle after each reset
   * - xfer_resets
     - resets at every cycle of a transfer between the clocks from a random
       start state, at the minimum reset length

The testbench takes core_clk's period from the design file, so from release
1.5 on every run is at 12.5 ns (80 MHz). The FIFO's crossings are checked by a
testbench of their own (``make fifo-bench``, see Sulafat-TRK observable FIFO,
Crossing testbench), because the top-level runs give each synchronizer one
fixed delay. The four-state run (``make xcheck``) shows that no control output
is unknown after reset, and ``make scan-shift`` flushes a pattern through
every chain of the routed netlist.

Levels
------

A level's design file gives its top, its RTL list, core_clk's period, its case
folder and two bench defines, ``TRK_TOP`` and ``TRK_LANES``. Sign-off passes
the defines to Verilator, and ``tools/sim.mk`` passes them to both simulators
for the level that ``DESIGN_FILE`` names (``design.json`` by default). The
testbench instantiates ```TRK_TOP`` as ``dut`` and sizes its records from
``TRK_LANES``, so it overrides no parameter and needs nothing from inside the
design. It reads its cases from ``tests/cases`` for ``sulafat_trk`` and from
``tests/cases/TOP`` for a derived level, which the same generator writes with
the same seeds (Sulafat-TRK reference model, Levels). For example::

   make -f tools/sim.mk bench-verilator DESIGN_FILE=designs/sulafat_trk4.json

A run checks the lane count as well. A record whose header gives another
word count than 1 + 3L is an error, so the bench of one level fails on the
other level's top or cases (the onesignal run fails at its first header both
ways).

.. list-table:: Function checks of each level at 12.5 ns
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``sulafat_trk``
     - ``sulafat_trk4``
   * - block interval, workload (cycles)
     - 64
     - 64
   * - largest latency, workload (cycles, at most 180)
     - 151
     - 159
   * - the twelve runs in Verilator, together (s)
     - 4.0
     - 5.4
   * - sign-off's bench check with the build (s)
     - 40
     - 49
   * - lines covered
     - 99.48% (1712 of 1721)
     - 99.48% (1712 of 1721)
   * - branches covered
     - 98.91% (728 of 736)
     - 98.91% (728 of 736)
   * - mutants caught, all modules (bar 26)
     - 27 of 30
     - 29 of 30
   * - mutants caught, control logic (bar 14)
     - 19 of 20
     - 19 of 20

The block interval, latency and run times come from sign-off's function
checks of both levels while the testbench was changed for the levels
(trials S10-V1 and S10-V2), and the coverage and mutant figures from run
r40's whole sign-off, on the RTL with the three mends and the testbench with
their tests. All passed. The run times are the simulator's own, summed over
the runs. The twelve runs also pass in both
simulators at both levels through ``tools/sim.mk``.

The latency is 8 cycles longer at L = 4 because the association's status
writes and the record both grow by 3 words (P + 3L + 2, +129 against +126),
and the three extra words leave the observable port on obs_clk.

Changes to the testbench since release 1.5
------------------------------------------

Release 1.5's testbench (commit 1382ee1) served ``sulafat_trk`` alone. Its
checks are kept whole, and only the level's identity moved into defines.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - file and line
     - change
     - reason
   * - ``tb/sulafat_trk_tb.sv``, ``localparam int LANES = 3``
     - ``LANES = `TRK_LANES``
     - the record's 1 + 3L words and the track reads follow the level, and
       sign-off forbids overriding the design's parameter from the bench
   * - ``tb/sulafat_trk_tb.sv``, ``sulafat_trk dut (``
     - ```TRK_TOP dut (``
     - each level has a top of its own name
   * - ``tb/sulafat_trk_tb.sv``, new ``TRK_STRING`` macro and ``TOP_NAME``
     - the top's name as a string
     - for the case folder and the log
   * - ``tb/sulafat_trk_tb.sv``, ``case_dir = "tests/cases/"``
     - ``tests/cases/`` for ``sulafat_trk``, else ``tests/cases/TOP/``
     - sign-off runs the bench without ``+cases``, and the base's cases are
       locked where they are
   * - ``tb/sulafat_trk_tb.sv``, after the first line of the log
     - a line with the top, L and the case folder
     - so that every log says which level ran
   * - ``tb/files.f``
     - the RTL lines are gone
     - ``tools/sim.mk`` writes the level's RTL list from its design file
       ahead of the SRAM models and the bench
   * - ``tools/sim.mk``, the bench runs
     - ``DESIGN_FILE`` gives the period, defines, RTL, case folder
       (``+cases``) and the random start state's module; builds go to
       ``build/tb/TOP``
     - one make file for both levels

With ``TRK_TOP=sulafat_trk`` and ``TRK_LANES=3`` the testbench is release
1.5's, line for line where it checks. ``make -f tools/sim.mk bench-release``
takes release 1.5's testbench, file list and make file out of commit 1382ee1
into ``build/release_bench`` and runs its twelve runs on the current RTL with
the locked cases. All twelve passed there, and with the copy of the RTL that
keeps a signal's old half after a flagged block (``RELEASE_RTL``) its
malformed run failed.

The four-state bench (``tb/sulafat_trk_xcheck_tb.sv``) and the scan shift
bench (``tb/sulafat_trk_scan_tb.sv``) instantiate ```TRK_TOP`` in the same
way. ``scripts/xcheck``, ``scripts/scan_shift.py`` and
``scripts/sync_stitch.py`` take ``--top NAME`` or ``--design FILE`` and default
to ``sulafat_trk``. The four-state run passed at both levels and failed at
both on the copy without the queue's reset. No routed netlist of
``sulafat_trk4`` exists yet, so the scan shift and the stitch check ran on
release 1.5's netlist (run r36), where both passed and their self-tests
failed as they must, and on a copy of it whose top was renamed
``sulafat_trk4``, where both passed with ``--design designs/sulafat_trk4.json``.

Room, rebirths and the FIFO write at a core reset
-------------------------------------------------

Three tests were written from the interface and the specification for three
faults of release 1.5's RTL. Each fails on the RTL before its mend and passes
after it, at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - test
     - what it drives and checks
     - on the RTL before the mend
   * - room check, every run
     - a beat outside a block or packet may be taken only while the words
       owed at the observable port, plus one more record of 1 + 3L words,
       fit the FIFO's 256 words and the read side's four-word queue; the
       owed words are counted from the ports alone
     - at L = 3 a beat was taken with 251 words owed, at L = 4 with 248
   * - ``fifo_room``, in the obsfull run
     - ``obs_ready`` low from reset, one error record (L = 3) or seven
       responses (L = 4) ahead of good blocks at full rate, then a drain in
       which every record must equal the model's
     - the core took the bank's beat with no room, and record words came out
       zero (word 3 of record 1d500001 read 00000000)
   * - ``rebirths``, in the onesignal run
     - four deaths with births of slot 0 in a row, each write-back dropped,
       then the tone stays at bin 56; the first block after the moves must
       restart its lane at 56 x 1024 and the track must be claimed from then
       on
     - the block continued the old track's carrier (word 1 of record
       1350000e read fffbffd5, expected 28fb1bb8), eight records differ
   * - ``reset_write``, in the FIFO testbench
     - the macro's ``csb0`` and ``web0`` forced 0.5 ns behind its address and
       data, a record wrapping the RAM's end held by ``obs_ready`` low, and
       a core reset 0.2 ns before the edge that writes word 3 of the next
       record; the write may land only on the free word under the write
       pointer, and the held record must leave whole
     - the macro wrote RAM word 0, and word 6 of the held record came out
       wrong

The rebirths case adds an idle of 150 cycles before its tail, so that the
fourth move's association has written the generation before the tail's first
snapshot. Without it the tail's first block was taken before that write, its
write-back landed, and the next block restarted correctly, so the old RTL
passed. With the delay left at zero the FIFO run fails on its own check that
the late chip select took effect.

The model takes generations as counts without a bound, so it follows the
specification's rule for a reborn slot, and carrier word 1 keeps the count
modulo 8. Every existing case of both levels comes out of the generator
byte-identical. ``fifo-bench-test`` has a seventh broken copy,
``address_reset``, whose RAM address is cleared with the pointer, and the
``reset_write`` run catches it.

The settings-changed flag
-------------------------

The flag (index 0x07, Sulafat-TRK interface, Settings and counters) came in
release 1.2 as a metal-only change, whose RTL, model, cases and testbench were
patches on release 1.1 (commit 66b9caf holds them). From release 1.3 they are
part of the source, with the same behaviour.

The testbench adds two cases to the packets run, with a core reset before
each. ``settings_flag`` reads the flag 32 times, each against its expected
value: after a write, after a write of the value already stored, after bad
packets of every kind, after a write to 0x07 and to a counter, after clear
counters, after a write that follows the clear, and around blocks, stray beats
and track reads. It reads the bad-packet counter before and after a read of
0x07, which must not count. ``settings_flag_post`` starts with a read that
must return 0 after the core reset. The workload run reads the flag at its
end. A run fails when any read of the flag is missing or answered wrongly. The
testbench was written from the interface without reading the RTL.

On release 1.1's RTL the packets and workload runs of this testbench fail,
with the error response to the read of 0x07 and the bad-packet count it adds.
That was run once by hand in a scratch copy during release 1.2, and is not a
make target.

Checks seen to fail
-------------------

Each check that the project wrote is run on a bad input as well, and must
fail there:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - target
     - bad input
   * - ``bench-bad-inputs``
     - an RTL copy that keeps a signal's old half after a flagged block (the
       malformed run fails on a claimed sum), and one whose status reads
       ignore a write of the same word (the gaps run stops on the status
       RAM's assertion), at each level
   * - ``bench-release`` in ``tools/sim.mk``
     - the first of those copies, and a commit that does not exist
   * - ``fifo-bench-test``
     - seven broken copies of the FIFO RTL, each failing on its own check
   * - ``xcheck-test``
     - a copy with one reset of the output queue removed
   * - ``check-placed-test``, ``flow-checks-test``
     - a placed DEF with one SRAM turned, and constraints with an exception
       that matches nothing
   * - the ``-test`` target of each project check
     - one flip-flop's scan enable tied off, constraints with a late clock
       pin or a clock slew limit, a tenth of the rows removed, ``res_ready``
       moved to the north edge, a set-up capacitance 10% low, a global-route
       estimate at three times the capacitance, and a clock-tree stage 1 ns
       worse

The FIFO testbench at 12.5 ns
-----------------------------

The crossing testbench takes core_clk's period from the design file
(``+period_ns``, which ``tools/sim.mk`` adds to every run) and fails when none
is given. The settle window defaults to one core_clk period, and the notice
window after an observable reset is 4.5 periods (60 ns at 75 MHz, 56.25 ns at
80 MHz). Its three runs pass at 12.5 ns in both simulators, with the same
counts (``fifo-bench-all`` in trial S10-V1):

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - run
     - window
     - mixed samples, stalled records
     - resets with the flag late and the pointer early at O1
   * - ``random``, seed 1
     - 12.5 ns
     - 468
     - 147 of 240
   * - ``late_flag``, seed 2
     - 12.5 ns
     - 458
     - 147 of 240
   * - ``short_window``, seed 3
     - 5 ns
     - 190
     - 57 of 240

The six broken copies still fail. The copy that loads ``write_gray`` at every
word must now show both of its checks, the publication at a record's last word
and the fetch of an unfinished record. The publication check stops the run
after 20 errors, and at 12.5 ns seed 1 writes only short records before then,
so the port never meets a record in progress. That copy therefore runs with
seed 4, where both checks fail.

Mutants and coverage
--------------------

The draw follows the RTL's text, so the three mends drew again at both
levels (run r40, figures in the table under Levels). At ``sulafat_trk`` the
testbench caught 27 of 30 and 19 of 20, and the four survivors are those of
release 1.3's draw, each explained below: the three of release 1.5 and
``u_spectral.u_ram_even.read_a_q`` stuck at 1. None lies in the mended RTL.
On release 1.5's RTL (trials S10-V1 and S10-V2 and run r38) it had caught 28
of 30 and 19 of 20, 5 and 2 others proved equivalent, one set aside by
sign-off's rule, and the same three survivors.
At ``sulafat_trk4`` sign-off drew 30 and 20 again, since the top's text
differs, and 7 and 1 others proved equivalent.

The first run of ``sulafat_trk4`` (trial S10-V0), on
the cases as the base's generator wrote them for four lanes, caught 27 of 30.
Two of its survivors lie in the association and need a fourth slot: ``claim_power`` of slot 2 when it claims
the first peak stuck at zero, and ``better_next[11]`` stuck at 0, the order of
slots 2 and 3 for the first peak. Neither is reached while the strongest peak
stays on slot 0 or 1, which is where the random rays put it. The packets case
of ``sulafat_trk4`` now ends with 10 rounds of a signal whose ray in slot 2
becomes the strongest with slot 3 inside the gate (Sulafat-TRK reference
model, Cases), and the packets run catches both. ``sulafat_trk``'s cases did
not change.

The three survivors of release 1.5 cannot be reached from the ports, so their
arguments stand. Two of them are in the draw of ``sulafat_trk4`` as well and
survive there.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - survivor
     - levels
     - why no output changes
   * - ``~we_a`` stuck at 1 in ``u_assoc.u_ram.read_a_q``
     - both
     - the status RAM's read-data register then also loads after each write
       on port 0. A read's word is in the register one edge after the read,
       and the association takes it at the next edge, before a later load can
       replace it, so what a write leaves there is never taken.
   * - ``u_lanes.g_lane[2].u_lane.valid_a`` never reset
     - base draw only
     - a pipeline valid that every edge loads from ``in_valid``, which the
       reset clears, and the lane's clock gate is open during a reset. It is
       zero after the reset's first edge, and a reset lasts at least four
       cycles. What it loads before then waits for the block's first sample.
   * - ``u_fifo.u_read_up_sync.stage1`` never reset
     - both
     - the first stage then follows ``read_up`` through a core reset, so
       after the release the write side sees a read side that is still up one
       cycle early. Its handshake ends one cycle sooner, well inside the
       512-cycle sweep, and ``res_ready`` stays low until the sweep is over.

Release 1.5 changed no RTL, so its draw is release 1.4's, run at 12.5 ns.
In release run r36 the testbench caught 28 of 30 and 19 of 20 again (5
others proved equivalent and one set aside by sign-off's rule; 2 proved in
control), with 99.47% of lines and 98.90% of branches covered, and the
three survivors above are the same.

Sign-off draws 30 mutants over all modules and 20 in control logic, and the
draw follows the RTL's text, so release 1.4's change (a clock gate for each
word of the FFT's delay lines) drew again. The testbench and its cases are
those of release 1.3, unchanged. In release run r31 (release 1.4), as in
run r27 before it, the testbench caught 28 of 30 and 19 of 20 (bars 26 and
14), with 99.47% of lines and 98.90% of branches covered. Sign-off proved five others of the new draw
equivalent and set one aside by its rule. On release 1.3's RTL (run r25) it
caught 27 of 30 and 19 of 20 with four survivors, the same as on release 1.1's
RTL in run r20 and on release 1.2's patched copy in run r24.

The three survivors of release 1.4 lie in files that the change did not
touch, and each survived release 1.3's draw too; none lies in the changed RTL,
so no assertion was added for them. They change nothing that any port shows,
for the reasons above. The fourth survivor of release 1.3,
``u_spectral.u_ram_even.read_a_q`` stuck at 1, is not in release 1.4's draw.
The wrapper's read-data register then also loads while port 0 writes, and the
spectral unit takes read data only two cycles after a read.

A first version of the change wrote each word of an unpacked array from a
clock of its own. Synthesis for the mutants' prover then kept the delay line
as a memory, which the prover cannot model, so it tried no survivor for
equivalence, and the check failed with 23 of 30. The words are packed vectors
in the release.

The uncovered lines are ``default`` arms of complete case statements, the
saturation of a lock and a miss count at their maximum, the dropped-record
counter at 0xFFFF, a record start in the cycle that one begins, and the reset
synchronizer's test-mode bypass.

Known weaknesses
----------------

- The SRAM models read 3 ns after the falling edge and give no defined value
  for a word written and read in the same cycle. The design never does that
  (an assertion on each track RAM says so), but nothing in simulation would
  show what the macro returns if it did.
- The top-level testbench gives each synchronizer one fixed delay. Mixed
  samples of the Gray pointers are shown only by the FIFO's own testbench
  (``make fifo-bench``, in both simulators).
- The obsfull run's own check, that the FIFO fills before the core refuses
  more, counts 256 owed words as full. A design may hold 260 (the RAM and
  the read side's queue); the committed case stops at 252 (L = 3) because a
  packet comes first, so the check has not been met at its bound.
- The model's lane write-back cycles (``Level.lane_writes``, +19+2r+w) are
  right at L = 4 only; the RTL writes at T+11+2L+2r+w. The collide case's
  sweep of offsets is built on the model's figure, so at L = 3 and 5 it is
  placed two cycles off the write-backs it means to cover. The model's test
  asserts the model's figure, and the case still crosses the generation
  write on both sides.
- The model lets the next block start 33 cycles after a one-beat block's
  beat, where the input unit counts the pause from the block's last fill
  sample (Sulafat-TRK control units). The rebirths case works round it with
  an explicit idle.
- Sign-off's RTL-to-netlist check leaves 774 of 24,443 compare points (SRAM
  selects and a few multiplier bits) to 20,000 random cycles rather than a
  proof. The equivalence checker proves the placed netlist equal to the RTL in
  CI.
- Figures through an SRAM rest on its typical-only view with the set-up's
  derate, so they are estimates.
