Sulafat-TRK verification record
===============================

The block is verified at its ports against the reference model, which was
written from the specification before the RTL. The top-level testbench
(``tb/sulafat_trk_tb.sv``) was written from the interface and the
specification without reading the RTL. It replays the generated cases in ``tests/cases``,
compares every record and response bit for bit, and checks the port rules,
pacing and latency itself. The RTL's own assertions (SRAM port use, the
spectral unit's bookings, the association's order) are on in every run.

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
     - one signal back to back through births, merges and deaths
   * - gaps
     - pauses inside blocks, then the collide case (lane write-backs,
       status writes and first beats on top of each other around the
       generation write) and status reads swept across their word's rewrite
   * - obsfull
     - the observable port held until the core refuses more
   * - core_reset, obs_reset, both_resets
     - each reset alone and together in mid-record, ``obs_ready`` low and
       high, and an access in the first cycle after each reset
   * - xfer_resets
     - resets at every cycle of a transfer between the clocks from a random
       start state, at the minimum reset length

The testbench takes core_clk's period from ``design.json``, so from release
1.5 on every run is at 12.5 ns (80 MHz); the workload still measures a block
every 64 cycles and a latency of 151 cycles (release run r36). The FIFO's
crossings are checked by a testbench of their own (``make fifo-bench``, see
Sulafat-TRK observable FIFO, Crossing testbench), because the top-level runs
give each synchronizer one fixed delay. That testbench is locked with its
core clock at 75 MHz, so its runs are at 75 MHz only. The four-state run
(``make xcheck``, run at 12.5 ns at commit a2dc41f, whose RTL is release 1.5's, passed)
shows that no control output is unknown after reset, and
``make scan-shift`` flushes a pattern through every chain of the routed
netlist.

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
       RAM's assertion)
   * - ``fifo-bench-test``
     - six broken copies of the FIFO RTL, each failing on its own check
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

Mutants and coverage
--------------------

Release 1.5 changed no RTL, so its draw is release 1.4's, run at 12.5 ns.
In release run r36 the testbench caught 28 of 30 and 19 of 20 again (5
others proved equivalent and one set aside by sign-off's rule; 2 proved in
control), with 99.47% of lines and 98.90% of branches covered, and the
three survivors below are the same.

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
so no assertion was added for them. The testbench is locked for release 1.4,
so they cannot get new stimulus either. They change nothing that any port
shows, for the reasons below, so no test can catch them. The fourth survivor
of release 1.3, ``u_spectral.u_ram_even.read_a_q`` stuck at 1, is not in
release 1.4's draw; the reason given for it stands.

A first version of the change wrote each word of an unpacked array from a
clock of its own. Synthesis for the mutants' prover then kept the delay line
as a memory, which the prover cannot model, so it tried no survivor for
equivalence, and the check failed with 23 of 30. The words are packed vectors
in the release.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - why no output changes
   * - ``~we_a`` stuck at 1 in ``u_assoc.u_ram.read_a_q`` (releases 1.3 and
       1.4)
     - the status RAM's wrapper read-data register also loads while port 0
       writes, and the association takes read data only two cycles after a
       read
   * - ``u_lanes.g_lane[2].u_lane.valid_a`` never reset (releases 1.3 and
       1.4)
     - a pipeline valid that every cycle overwrites, and whose results wait
       for the block's first sample
   * - ``u_fifo.u_read_up_sync.stage1`` never reset (releases 1.3 and 1.4)
     - the synchronizer's second stage is reset, and its first stage is
       overwritten on the first clock edge
   * - ``u_spectral.u_ram_even.read_a_q`` stuck at 1 (release 1.3)
     - the wrapper's read-data register also loads while port 0 writes,
       and the spectral unit takes read data only two cycles after a read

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
- Sign-off's RTL-to-netlist check leaves 774 of 24,443 compare points (SRAM
  selects and a few multiplier bits) to 20,000 random cycles rather than a
  proof. The equivalence checker proves the placed netlist equal to the RTL in
  CI.
- Figures through an SRAM rest on its typical-only view with the set-up's
  derate, so they are estimates.
