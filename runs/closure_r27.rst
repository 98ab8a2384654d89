Run r27: power recovery on release 1.3, a candidate that is not signed off
=========================================================================

Release 1.4 is to take the standard cells' power on the workload at ss from
release 1.3's 43.48 mW (run r25) to 36.9 mW at most, at the same function,
outline and limits. Run r27 is ``make signoff`` in a clean clone of commit
27783e3 with an empty build folder. Its layout takes **36.38 mW** of
standard-cell power, and sign-off's goal on that figure passed, but three of
sign-off's checks failed on it: the slew at the word gates' registers, the
slew at the trunk's middle inverter, and the distance of four cells from a
tap. Release 1.3 (commit bf1f4bc, run r25) therefore stays the release, and
the order stays open. This is the record of what was done, what r27 gave, and
what is left.

.. list-table:: Run r27 against the order
   :header-rows: 1

   * - item
     - result
   * - standard cells' power, workload, ss (``make power-groups``)
     - 36.382 mW (r25: 43.480), within 36.9; sign-off's goal
       ``standard_cell_power_mw`` = ``power_mw - macro_power_mw`` 36.381 mW,
       passed; ``power_mw`` 74.943 mW (r25: 82.020)
   * - sign-off
     - SIGNOFF FAIL: electrical, clocks and placement failed (below); DRC and
       LVS were stopped by hand once these were known, so they have no
       verdict. 24 checks passed, among them bench, coverage, mutants,
       gatesim, equiv, rtl, structure, crossings, slack, power, ir, routing,
       antenna and goals (runs/signoff_r27.txt)
   * - setup, ss, func
     - +0.485 ns (``res_ready``), +0.680 ns (``res_valid`` to ``ready_q``),
       register paths +0.711 ns (r25: +0.481, +0.645, +0.755)
   * - hold, ff, both modes
     - +0.179 ns (r25: +0.177)
   * - core_clk insertion, extracted (``make clock-insertion``)
     - 2.389 to 2.806 ns, 44 ps inside the 2.85 ns aim; residual-port
       registers within 16 ps (r25: 2.524 to 2.783 ns, 49 ps)
   * - cells after synthesis, cell area
     - 42,691 (r25 45,473); 623,550 um2 (r25 655,584)
   * - wire
     - 2,747,500 um (r25 3,040,929)

The three failures
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - check
     - finding
     - cause
   * - clocks, slew at tt
     - 283.8 ps at ``u_fft.u_stage1.line_re[267]``'s clock pin, against
       150 ps; all 2,292 word-gated registers over
     - one ``clkbuf_16`` behind each word gate drives the word's 34 to 48
       registers, which lie across their stage's whole region (about
       200 x 200 um), since the placer groups the delay line by bit
   * - electrical, slew at ss
     - 0.576 ns at ``clock_trunk_middle/A`` and 0.572 ns at
       ``clock_trunk_branch_0/A``, against 0.5 ns
     - the branch inverters of the FFT's and the window's gates stand beside
       their registers on the root inverter's net, which then runs 1,630 um
   * - placement, taps
     - four cells 18.9 um from a tap, against 15 um, at x = 32 um, y = 631 um
     - some rows at the west edge (y = 601 to 634 um) have their first tap
       about 50 um in; the residual port's ready register and its neighbours
       stand there

Trials after r27 went after the three causes (sign-off's placement,
electrical and clocks checks on trial S7-19's layout):

- Taps: the tap cells at those row ends were in place after the floorplan
  and moved at the global-route stage, because the spare-cell step unlocked
  every locked cell after legalizing the spares, the floorplan's locked taps
  among them (and the ECO stage did the same). Both now unlock only the cells
  they locked. The tap check passed on S7-19. A row-end blockage tried before
  the cause was found (S7-17, S7-18) is not committed.
- Root slew: each branch inverter now stands on the root's way to the middle,
  level with its gate, so the root's net gains only a short stub. The slew
  check passed on S7-19. A second root inverter on the port's net for the
  branches slowed every gate by 0.3 ns (S7-17).
- Word registers' slew: slices of at most 12 registers, each with a
  ``clkbuf_16``, and the word gate sized up among them, took the slew under
  150 ps (the clocks check passed on S7-19), but the latest pin rose to
  3.047 ns extracted, over the 3.0 ns limit, and setup fell to +0.144 ns
  (S7-19; S7-18 with ``clkbuf_8`` was no better). The slices are not
  committed.
- Trial S7-21 kept the word gates alone on the FFT's gate net, with a
  ``clkbuf_16`` tap for its 816 other registers and the slices under each
  word gate: the builder brought the word gates 1.02 ns ahead of the last
  register, and the latest register at the tree step was 2.975 ns, no better
  than the slices alone. Not committed.
- Trial S7-20 is commit 164b1e0's flow (the tap and root fixes, one buffer
  for each word) in the development build: placement and electrical pass,
  clocks fails on the word registers' slew (288.7 ps at tt); standard cells
  36.416 mW, ``power_mw`` 74.978 mW; core_clk pins 2.535 to 2.810 ns,
  residual-port registers within 17 ps; setup +0.421 ns and hold +0.160 ns at
  the ECO stage.

Where the power went in r25
---------------------------

The order named three large items. From r25's instance table
(``make power-groups``, runs/power_r25.txt):

- **The FFT's delay lines**: confirmed. 2,292 of the FFT's 3,108 registers
  are delay-line words, and they took 4.94 mW, clocked on every cycle that
  the FFT's gate was open (88.0%) though each word is written once in 1 to 32
  points.
- **Repair and port buffers, 8.74 mW**: corrected. The 824 hold buffers took
  0.054 mW. The group was 15,288 ``rebuffer`` cells (8.08 mW), 18,299 of which
  timing-driven global placement had inserted and kept (+16% of cell area,
  GPL-0107), and 2,883 ``load_slew`` cells (0.70 mW).
- **Clock tree ahead of the gates, 2.04 mW, and obs_clk's arrival**: the
  row holds the trunk, the pads, the ungated and residual taps' trees and
  obs_clk's tree. obs_clk's mean arrival rose from 0.977 ns (r23) to
  1.415 ns (r25, the stage-table script on both layouts) because the tree
  builder built its tree up to 390 ps later than it could (CTS-0957: "paths
  into a later tree would miss hold"), with five levels where r23 had three.
  With that balance turned off (``-no_tree_balance``) r27's mean is
  0.901 ns.

No SRAM's clock is gated, so there is no macro saving to report.

Changes and their savings
-------------------------

Each figure is the standard cells' workload power at ss from sign-off's power
check and ``make power-groups`` on a full layout. The trials ran the flow of
the time in the development build; r27 is the clean build of commit 27783e3,
whose layout S7-14 had already given to the digit. S7-20 is described below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 26

   * - run
     - change
     - cells (mW)
     - measured saving
   * - r25
     - release 1.3
     - 43.48
     -
   * - S7-7
     - a clock gate for each word of the FFT's delay lines (RTL); placement
       keeps none of its own buffering; the word gates' registers behind a
       buffer, balanced by the tree builder; obs_clk's tree no longer made
       later
     - 37.35
     - 6.13 in all: FFT registers 7.43 to 3.49 mW, FFT tree 3.91 to
       2.03 mW, repair and port buffers 8.74 to 8.16 mW
   * - S7-11
     - repair margins on slew and load 40% to 20%; trunk branches for the FFT
       and the window; no skew on purpose; residual pad floor
     - 37.45
     - none in all (buffers 12,945 to 7,897 at repair_design, but stronger
       ones and more remapping later)
   * - S7-12
     - the tree built of inverters alone
     - 36.47
     - 0.97 (clock network 8.65 to 7.97 mW in sign-off's groups)
   * - S7-13, S7-14, r27
     - synthesis aim 1.10 to 0.90 ns (the word gates put a second gate in the
       synthesis estimate of the tree); the pre-tree latency model of S7-7 to
       S7-12 dropped; pads weighed again on extracted wires in the ECO stage
     - 36.38
     - 0.09

By group, r25 against r27 (runs/power_r25.txt, runs/power_r27.txt): clock
network 10.54 to 8.28 mW, registers 15.71 to 12.06 mW, logic 16.82 to
15.67 mW, leakage 0.42 to 0.38 mW. By unit: FFT 17.35 to 11.60 mW (its
registers 7.43 to 3.63, its tree 3.91 to 2.34), spectral 12.20 to 12.24,
lanes 8.60 to 8.35, window 4.77 to 4.81, association 4.59 to 4.53; the clock
tree ahead of the gates 2.04 to 1.98 mW; repair and port buffers 8.85 to
7.81 mW. The 63 word gates open on 1/DEPTH of their stage's points: 3.1% of
cycles for stage 1's 32 words (runs/power_r27.txt, gate table).

The activity of every gate and of the new logic is that of sign-off's
gate-level run of the locked workload on r27's netlist (no cell delays, so no
glitch power), read pin by pin; the gates' enable rates in the table are the
pulses on their GCLK pins in that run.

Clock tree
----------

The FFT's unit gate and the window's get a branch inverter on the root's net
beside their registers (the FFT's registers came latest of all from the
middle, 2.84 ns in S7-10). The 63 word gates hang on the FFT's unit-gate net;
each drives one ``clkbuf_16`` among its registers, and the builder, not given
the nets behind them, balances each branch against the rest of the FFT's
tree (under ``-clone_clock_gates``, which copied no gate). The pad script
follows gates, and a pad on the residual tap that takes ``res_ready`` under
0.55 ns on placement parasitics is taken out. The ECO stage weighs the pads
again on its first extraction: in r27 it took out the input unit's pad
(2.810 ns) and the configuration unit's (2.885 ns), against the latest
unpadded tree at 2.803 ns (runs/clock_stages_r27.txt; the stage table of the
latest pin is there).

The way there (trials at the tree step, placement parasitics unless marked):

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - trial
     - tree
     - latest register
   * - S7-2
     - word gates' nets given to the builder
     - 3.415 ns
   * - S7-3
     - word gates beside the FFT's gate, with a tap for its other registers
     - 4.133 ns
   * - S7-4
     - word gates sized up to drive their registers alone
     - 3.345 ns; gate delay about 1.0 ns
   * - S7-5
     - gate copies allowed, nets not given: the builder brought the word
       gates 1.27 ns ahead
     - slew 1.1 ns at the registers
   * - S7-7
     - a ``clkbuf_16`` behind each word gate
     - 2.754 ns; 2.816 ns extracted
   * - S7-8
     - ``-max_skew 0``
     - 3.057 ns
   * - S7-10
     - no skew on purpose
     - 3.019 ns extracted (residual tap padded over the rest)
   * - S7-11
     - trunk branches, residual pad floor
     - 2.766 ns extracted
   * - r27
     - as committed
     - 2.806 ns extracted

A box for the residual port's registers beside their pins (S7-9) gave them a
spread of 1 ps, but their inputs then needed hold chains of five delay cells,
and setup on ``res_i[6]`` fell to +0.21 ns; it was dropped.

The tree on three placements (extracted, ``make clock-insertion``):

.. list-table::
   :header-rows: 1

   * - placement
     - core_clk pins (ns)
     - residual-port spread
     - pads taken out by the ECO stage
     - setup at the ECO stage
   * - r27, density 0.42
     - 2.389 to 2.806
     - 16 ps
     - 2
     - +0.495 ns
   * - P40, density 0.40
     - 2.509 to 2.729
     - 27 ps
     - 5
     - +0.518 ns
   * - P44, density 0.44
     - 2.505 to 2.870
     - 24 ps
     - 3
     - +0.198 ns (``res_i[4]``)

P44 misses the 2.85 ns aim by 20 ps (its latest pin behind the spectral
unit's gate, which has no pad), and its residual input ``res_i[4]`` keeps
+0.198 ns of setup. The trees of r27 and P40 meet the aim.

The pads were weighed on placement parasitics only in r25; with the ECO
stage's second look they are weighed on the extraction that the insertion
check reads, and only the unpadded trees remain as placed.

Hold cells by step (scripts/repair_counts.py, runs/repairs_r25.txt and
runs/repairs_r27.txt): r25 added 0 at placement, 116 at the tree, 32 at global
route and 676 in the ECO stage (824); r27 added 0, 121, 78 and 909 (1,108).
The ECO stage's count follows from its hold repair: in r25 one endpoint missed
the 0.15 ns margin by 1 ps on the extracted wires, and the repair also padded
every end that met the margin narrowly, to +0.178 ns at the worst. In r27 the
stage added 909 after it had taken two pads out, which moved two trees 0.2 ns
earlier; that this caused the rise was not traced. The hold cells took 0.05 mW in r25. Hold at placement
is repaired to misses only; the stage now says so itself.

Other checks and figures of r27
-------------------------------

- Layout picture: runs/route_r27.png (``make picture`` on r27's DEF);
  congestion at the first global route: runs/congestion_r27.png.
- Worst paths: runs/worst_paths_r27.txt. The shift-mode list of r25 showed a
  setup check ending at ``ANTENNA_15/DIODE``: the reset ports' bound
  (``set_max_delay 13.333 -ignore_clock_latency -from`` the reset ports, with
  no ``-to``, in the common constraints) makes every pin that their nets
  reach and that drives nothing an endpoint, a diode's input among them. No
  register captures there, so the list now leaves such paths out and says
  how many.
- Route correlation: mean +1.2%, -0.6% to +2.9% (r25: +1.6%, -0.3% to
  +5.0%).
- Mutants 28 of 30 and 19 of 20; coverage 99.47% of lines and 98.90% of
  branches; equiv, rtl, crossings in both modes and gatesim passed in r27.
  The four-state check after reset passed on the new RTL (``make xcheck``).
  The scan shift through every chain is a project check, which r27 did not
  reach.
- Stage margins: met at every stage in both modes on S7-14's layout (the
  same as r27's).
- IR drop and the outline goals passed in r27. The netlist fills 44.5% of
  the outline fixed at RTL freeze; the outline checks now fail only on a
  netlist over the 45% it was sized for.

What is left for release 1.4
----------------------------

- The word registers' clock slew at tt: each word's registers need a tree of
  their own within 150 ps without making the FFT's registers later than the
  2.85 ns aim. Slices under each word gate do the first and not the second
  (S7-19), and a tap apart for the FFT's other registers did not help
  (S7-21). Next to try: each word's registers placed together, so that one
  buffer reaches them within the slew, or the delay line arranged so that a
  word's bits stand side by side. The word gates' nets are signal nets in
  global placement, and still a word's 34 registers spread over 240 x 172 um
  there (word 2 of stage 1, S7-20's placement): the bit's data nets pull
  harder.
- P44's latest pin (2.870 ns) and its residual-input setup (+0.198 ns).
- Then the release bars: ``make signoff`` in a clean clone, the release
  commit, a second clean clone with ``make signoff``, ``make layout-digest``
  and ``signoff run --release``.
