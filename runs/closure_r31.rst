Run r31: power recovery, release 1.4
====================================

Release 1.4 takes the standard cells' power on the workload at ss from
release 1.3's 43.48 mW (run r25) to 36.9 mW at most, at the same function,
outline and limits. Run r31 is ``make signoff`` in a clean clone of commit
d26e9dc with an empty build folder (61 minutes). It ended with SIGNOFF
PASS (29 checks), the project checks passed 24 of 24, and the hand-off
views were checked against the sign-off. Its standard cells take
**36.084 mW** on the workload. The release commit adds to d26e9dc only the
figures that r31 recorded (runs/signoff.csv), the run table's checksums and
documents: commit 2cd2bb3, release 1.4. Run r32 is ``make signoff`` in a
second clean clone of 2cd2bb3 with an empty build folder (64 minutes), with
``signoff run --release`` beside it once the layout was built and ``make
layout-digest`` after it. Run r27 and the trials up to it are recorded in
runs/closure_r27.rst, with the analysis of where release 1.3's power went.

.. list-table:: The release bars (run r32)
   :header-rows: 1

   * - bar
     - result
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks; project checks 24 of 24; hand-off views
       checked
   * - tree after ``make signoff``
     - clean: runs/signoff.csv and runs/stage_margins.rst written again with
       the committed content
   * - ``make layout-digest``
     - DEF 6ff71034..., netlist af027c12..., GDS 77486aef..., as in the run
       table for r31
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks, the comparison with the recorded figures
       (record, 19 of 19) among them

.. list-table:: Run r31 against release 1.4's targets
   :header-rows: 1

   * - item
     - result
   * - standard cells' power, workload, ss (``make power-groups``)
     - 36.084 mW (r25: 43.480), within 36.9; sign-off's goal
       ``standard_cell_power_mw`` = ``power_mw - macro_power_mw``
       36.083 mW, passed; ``power_mw`` 74.643 mW (r25: 82.020)
   * - sign-off
     - SIGNOFF PASS, 29 checks (runs/signoff_r31.txt)
   * - setup, ss, func
     - +0.657 ns (``res_ready``); residual inputs +0.666 ns;
       register paths +0.873 ns (r25: +0.481, +0.645, +0.755)
   * - hold, ff, both modes
     - +0.171 ns (r25: +0.177)
   * - shift setup, ss
     - +5.835 ns (r25: +5.993)
   * - ``scan_en`` at the pin's clock edge, hold at ff
     - +0.428 ns, at least 0.05 (r25: +0.445)
   * - core_clk insertion, extracted (``make clock-insertion``)
     - 2.249 to 2.574 ns, within the 2.85 ns aim; residual-port registers
       within 16 ps (r25: 2.524 to 2.783 ns, 49 ps)
   * - clock slew at tt, clock skew, port skew
     - 135.8 ps (limit 150; r25 109 ps), 0.238 ns, 0.148 ns
       (r25: 0.237, 0.086)
   * - IR drop
     - 0.050 (0.79 mV) on VSS, 0.035 on VDD% (r25: 0.050%)
   * - project checks
     - 24 of 24; spare reach 990 cells in 66 clusters, all free; the farthest logic cell 200 um from a free spare of its farthest kind
   * - cells after synthesis, cell area, utilization after routing
     - 42,691 (r25: 45,473); 623,846 um2 (r25: 655,584); 48.9%
       (r25: 49.65%); 42,020 cells against the 80,000 ceiling
   * - wire
     - 2,771,316 um (r25: 3,040,929)

Power by group and unit
-----------------------

``make power-groups`` reads the layout with sign-off's extraction at ss and
the activity of sign-off's gate-level run of the locked workload, pin by pin
(runs/power_r31.txt; r25's table is runs/power_r25.txt). The SRAMs are
counted at the limits' fixed 3 and 4 mW per macro, an assumed input, and the
same in both columns.

.. list-table:: Workload power at ss_100C_1v60 (mW)
   :header-rows: 1

   * - group or unit
     - r25 (release 1.3)
     - r31 (release 1.4)
   * - clock network
     - 10.54
     - 7.805
   * - registers
     - 15.71
     - 12.047
   * - combinational logic
     - 16.82
     - 15.848
   * - leakage
     - 0.42
     - 0.385
   * - **standard cells**
     - **43.48**
     - **36.084**
   * - SRAMs (fixed, assumed)
     - 20.00
     - 20.00
   * - FFT (its clock tree; its registers)
     - 17.35 (3.91; 7.43)
     - 11.659 (2.097; 3.640)
   * - spectral unit
     - 12.20
     - 12.186
   * - tracker lanes
     - 8.60
     - 8.313
   * - window unit
     - 4.77
     - 4.774
   * - association unit
     - 4.59
     - 4.523
   * - clock tree ahead of the gates
     - 2.04
     - 1.920
   * - repair and port buffers
     - 8.85
     - 7.642

Unit totals include their SRAMs at the fixed figures. The 63 word gates open
on 1/DEPTH of their stage's points: 3.1% of cycles for stage 1's 32 words,
99.2% for stage 6's one word (gate table in runs/power_r31.txt). The gates'
enable rates are the pulses on their GCLK pins in sign-off's gate-level run,
which has no cell delays, so glitch power is left out. No SRAM's clock is
gated, so there is no macro saving to report. Sign-off's own ``power_mw``
counts the SRAMs at 38.56 mW, the limits' fixed 20 mW and their
typical-only Liberty power (18.56 mW).

Changes and their savings
-------------------------

Each figure is the standard cells' workload power at ss from ``make
power-groups`` or from sign-off's goal on a full layout. The trials ran the
flow of the time in the development build.

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - run
     - change
     - cells (mW)
     - measured saving
   * - r25
     - release 1.3
     - 43.48
     -
   * - S7-7
     - a clock gate for each word of the FFT's delay lines (RTL, commit
       89db721, citing runs/power_r25.txt); placement keeps none of its own
       buffering; the word registers behind a buffer, balanced by the tree
       builder; obs_clk's tree no longer made later
     - 37.35
     - 6.13: FFT registers 7.43 to 3.49 mW, FFT tree 3.91 to 2.03 mW,
       repair and port buffers 8.74 to 8.16 mW
   * - S7-11
     - repair margins on slew and load 40% to 20%; trunk branches for the FFT
       and the window; no skew on purpose
     - 37.45
     - none in all
   * - S7-12
     - the builder's trees of inverters alone
     - 36.47
     - 0.97 (clock network)
   * - r27
     - synthesis aim 1.10 to 0.90 ns; pads weighed again on extracted wires
       in the ECO stage
     - 36.38
     - 0.09
   * - S8-3
     - each word's registers in two halves behind a buffer each, the word
       nets weighted in placement; trunk middle and branch inverters
       ``clkinv_8`` (for the clock slew, below)
     - 35.77
     - 0.65 against S7-20 (36.42), the same flow without these changes
   * - r31
     - synchronizer stages weighted and kept out of repair; test_mode
       buffered before the spare plan; route correlation as below
     - 36.084
     - 0.32 more against S8-3: these changes were not made for power, and
       the difference is of the size of a placement's own variation

Release 1.4 saves 7.40 mW of standard-cell power against release 1.3
(17.0%). The largest part is the FFT's registers and their tree, and
the rest is the rebuffering that timing-driven placement used to keep.

The word registers' clock slew
------------------------------

Run r27 and trial S7-20 failed sign-off's clock slew at tt on all 2,292
word-gated registers (up to 289 ps against 150). Read on S7-20's extracted
layout, the slew at each word buffer's output was within 3 ps of the worst
slew at its registers, from 161 to 288 ps, and it grew with the spread of the
word's registers (half-perimeter 303 to 544 um). The buffer's load made it,
not the wire's resistance. At ss the FFT's unit gate put out its clock at
1.137 ns, the builder's tree brought the word gates' clock pins to 1.86 to
1.95 ns and the word buffers' inputs to 2.20 to 2.34 ns, and the word
registers came at 2.66 to 2.83 ns. In S7-19's slices the word gate drove
three or four buffers spread across the word, which took 0.59 ns from the
gate's clock pin to the buffers' inputs against 0.35 ns with one buffer beside
the gate, and that is where its later registers came from.

Two changes answer it. Each word's registers are cut into two halves across
the wider side of their box, each half behind a ``clkbuf_16`` beside the gate,
so that the gate still drives a short net and each buffer half the load. The
nets behind second-level gates also carry a placement weight
(``WORD_CLOCK_WEIGHT``, flow/net_weights.tcl) in both global placements, so
that a word's registers lie closer together. In a global placement alone,
without timing, weights of 4, 8, 16 and 32 took the words' mean half-perimeter
from 359 um to 274, 212, 118 and 90 um, and the signal nets' total
half-perimeter rose by 0.1%, 3.2%, 9.3% and 12.5%.

.. list-table:: Trials (flow to the finished layout, then sign-off's clocks, electrical, placement and power checks)
   :header-rows: 1
   :widths: 10 40 22 28

   * - trial
     - change
     - word registers' slew at tt
     - other findings
   * - S8-1
     - weight 16, one buffer a word
     - not read
     - slew at the middle inverter's input 0.502 ns at ss (limit 0.5)
   * - S8-2
     - weight 24, one buffer a word
     - 158.4 ps, 94 pins over
     - the same slew 0.543 ns; ``power_mw`` 75.98 (S7-20: 74.98)
   * - S8-5
     - weight 1, two buffers a word, middle and branch inverters
       ``clkinv_8``
     - 175.7 ps, 156 pins over
     - ``power_mw`` 75.02
   * - S8-4
     - weight 8, otherwise as S8-5
     - under 150 ps (passed)
     - ``power_mw`` 75.40
   * - S8-3
     - weight 4, otherwise as S8-5
     - 131.0 ps
     - ``power_mw`` 74.32; standard cells 35.77 mW; core_clk pins 2.464 to
       2.740 ns

The lightest weight that met the slew was taken, since heavier weights
lengthen the delay-line bits' data nets, which switch on every FFT cycle.
``power_mw`` was 1.1 mW higher with weight 8 and 1.7 mW higher with weight 24
than with weight 4. S8-5, with no weight, was also 0.7 mW higher than S8-3,
so between neighbouring weights a placement's own variation is of the same
size as the weight's cost.

The trunk's root net failed sign-off's slew at ss again in S8-1 and S8-2,
where the placement had moved the middle. The root inverter drives about
1.2 mm of wire to the middle and the two branch inverters, and as
``clkinv_16`` those three took 0.115 pF of the net's 0.35 pF (0.038 pF an
input). They drive only gates beside them, so they are now ``clkinv_8``, and
the root net is off sign-off's list of worst slews.

Runs r28 and r29
----------------

Run r28 was ``make signoff`` in a clean clone of 79869d7 (the changes of
S8-3). It ended with SIGNOFF PASS (29 checks, standard cells 35.765 mW), but
three project checks failed:

- ``make sync-stitch``: the core reset synchronizer's two stages were placed
  1.8 mm apart, and setup repair at placement put an inverter pair between
  them. Each first stage's net now carries a placement weight of 16, and the
  scan stitch marks it dont_touch.
- ``make spare-reach``: test_mode's buffer tree, built only at global route,
  ran up the empty channel east of the SRAMs, and three of its buffers lay 300
  to 320 um from any spare. test_mode's net is now repaired at the tree step
  too, before the spare cells are planned.
- ``make route-correlation``: the ECO stage's hold repair put a buffer on
  ``res_ready``'s path, which then differed from the global-route estimate by
  -32.9%. Paths through a cell added or resized after global route (the ECO
  stage's journal) are now left out and counted, and more than 10% of the
  endpoints left out fails the check. On r28 four endpoints were left out,
  and the rest differed by -0.7% to +4.3%. The check's self-test still fails
  at three times the capacitance.

Run r29, a clean clone of 9ef90ef with these three changes, ended with SIGNOFF
PASS and project checks 24 of 24 (standard cells 36.105 mW), but the tree
step's test-pin repair had also resized ``scan_en``'s tree, which then reached
the first scan flip-flops 0.5 ns earlier. ``scan_en``'s hold at the pin's
clock edge fell from +0.433 ns (r28) to +0.050 ns at ff, on the check's bound.
The tree step now repairs test_mode's net alone (commit d26e9dc), and r31 is
that commit.

Clock tree
----------

Every unit gate hangs on the trunk: the root inverter at the pin, and the
middle inverter among the sinks, or, for the FFT's and the window's gates,
whose registers lie over 600 um from the middle, a branch inverter on the
root's way level with the gate. The FFT's 63 word gates hang on its unit
gate's net, each at the middle of its word's registers with two
``clkbuf_16`` beside it. The builder is not given the nets behind the word
gates and balances each word's branch against the rest of the FFT's tree
(gate copies allowed, none made). The pad script follows gates, a pad on the
residual tap that takes ``res_ready`` under 0.55 ns on placement parasitics
is taken out, and the ECO stage weighs the pads again on its first extraction
(in r31 it took out the ungated tap's one pad, whose tree came out at 2.580 ns against the latest unpadded tree). The stage table of the latest pin is in runs/clock_stages_r31.txt:

.. code-block:: text

   path to u_fft.u_stage1.line_re[427]$_DFF_P_/CLK, arrival 2.574 ns
     stage                                        cell              x_um    y_um cell_ns wire_ns fanout len_um arrival_ns
     core_clk                                     port                 0     837   0.000   0.222      1     14      0.222
     clock_trunk_root                             inv_16              16     839   0.255   0.032      3   1198      0.509
     clock_trunk_branch_1                         clkinv_8           443     866   0.152   0.004      1    139      0.665
     u_fft.u_clock_gate.u_icg                     sdlclkp_4          444    1002   0.404   0.001      1      3      1.070
     clkbuf_0__00395_                             inv_12             444    1005   0.115   0.003      1    105      1.188
     clkbuf_1_0_0__00395_                         clkinv_16          361     975   0.203   0.009      5    530      1.400
     clkbuf_2_0__f__00395_                        inv_12             166     937   0.164   0.004      2    183      1.567
     clkbuf_leaf_0__00395_                        inv_16             166     834   0.216   0.011     14    335      1.795
     u_fft.u_stage1.g_word[25].u_clock_gate.u_icg sdlclkp_4          277     796   0.416   0.001      2     11      2.211
     clock_word_buffer90334                       clkbuf_16          278     798   0.347   0.016     17    312      2.574

.. list-table:: The tree on three placements (extracted, ``make clock-insertion``; slew from sign-off's clocks check)
   :header-rows: 1

   * - placement
     - core_clk pins (ns)
     - residual-port spread
     - word registers' slew at tt
     - setup at the ECO stage
   * - r31, density 0.42
     - 2.249 to 2.574
     - 16 ps
     - 135.8 ps
     - +0.599 ns
   * - P40, density 0.40
     - 2.321 to 2.613
     - 21 ps
     - 137.0 ps
     - +0.396 ns
   * - P44, density 0.44
     - 2.437 to 2.654
     - 16 ps
     - 137.6 ps
     - +0.601 ns

Every latest pin is more than 150 ps inside the 3.0 ns limit, and the
residual-port registers lie within 50 ps of each other on all three. P40 and
P44 are d26e9dc's flow at placement densities of 0.40 and 0.44, run in the
development build.

Hold cells by step (scripts/repair_counts.py; runs/repairs_r25.txt,
runs/repairs_r27.txt, runs/repairs_r31.txt):

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - tree
     - global route
     - ECO stage
     - in all
   * - r25
     - 0
     - 116
     - 32
     - 676
     - 824
   * - r27
     - 0
     - 121
     - 78
     - 909
     - 1,108
   * - r31
     - 0
     - 103
     - 44
     - 461
     - 608

The ECO stage's count follows from its hold repair, which pads every end that
meets the 0.15 ns margin narrowly on the extracted wires. In r27 the stage had
taken two pads out, which moved two trees 0.2 ns earlier, before it added 909.

Margins and other checks of r31
-------------------------------

- Worst paths: runs/worst_paths_r31.txt, five setup and five hold paths in each
  mode. The reset ports' bound (``set_max_delay 13.333 -ignore_clock_latency
  -from`` the reset ports, with no ``-to``) makes every pin that their nets
  reach and that drives nothing an endpoint, an antenna diode's input among
  them. No register captures there, so the list leaves such paths out and
  says how many.
- Layout picture: runs/route_r31.png; congestion at the first global route:
  runs/congestion_r31.png (70 gcell edges over the adjusted capacity at the first global route, by 79 tracks in all; the finished route has no violation).
- Route correlation: 200 worst endpoints at global route; two were left out, since their extracted path runs through a cell added after global route, and the other 396 paths differ by -1.1% to +3.7%, mean +1.2%.
- Layer RC against OpenRCX: R within 1.0%, C within 3.1% (met3 +3.0% and met4 -3.1% at the max corner).
- Scan shift through the eight chains: seven chains of 1,110 to 1,123 flip-flops on core_clk and one of 237 on obs_clk, every one shifted through without a mismatch.
- Synchronizer stitch: 23 of 23 stages feed their next stage alone.
- Stage margins: met at every stage in both modes (runs/stage_margins.rst).
- Mutants 28 of 30 and 19 of 20; coverage 99.47% of lines and 98.90% of branches;
  equiv, rtl, crossings in both modes and gatesim passed. The four-state check
  after reset passed on the RTL of release 1.4 (``make xcheck``).
- The netlist fills 44.5% of the outline fixed at RTL freeze; the outline
  goals passed.

What is left
------------

- The word registers' clock slew at tt is 135.8 ps in r31 and 137.0 and
  137.6 ps at densities 0.40 and 0.44, so it keeps 12 to 14 ps against
  sign-off's 150 ps, and it rests on the words' placement weight.
- The farthest logic cell lies 200 um from a free spare of its farthest kind
  in r31, on the 200 um bound of the spare plan.
- On the placement at density 0.40 the ECO stage's hold buffer on
  ``res_ready``'s path left +0.396 ns of setup there.
- ``scan_en`` must settle 10.357 ns before the core_clk edge at ss in r31
  (r25: 7.266 ns), because placement's and the tree step's setup repairs put
  a chain of 19 buffers and inverters ahead of the FFT's gate, which now
  stands at the west end. A scan capture at the functional period stays
  untimed, and the integration notes give the figures.
- ``flow/eco.tcl`` still routes nets over their antenna rule again on met4
  with ``set_net_routing``, a command of the place-and-route tool's own,
  outside tools/.
