Release 1.6 base: the shared changes on sulafat_trk
===================================================

Release 1.6 adds the four-lane level ``sulafat_trk4`` (runs/derivative_r38.rst).
Every change that both levels share was made and judged on the base first,
since the base closed at 12.5 ns in release 1.5 with little in hand. This
record covers those changes, the trace of the ECO stage's hold figures that
led to the largest of them, and the base's sign-off beside release 1.5's run
r36. The trials of this record are S10-B3 and S10-B5 (the base in the
development build) and the placements at densities 0.40 and 0.44.

The ECO stage's hold against sign-off
-------------------------------------

In r36 the ECO stage repaired hold 0.06 ns past the flow's 0.15 ns margin,
because its own timing read hold at ff up to 0.05 ns above sign-off's. That
allowance added 643 of the block's 771 hold cells. We compared the two on
r36's final database (``6_final.odb``) at every end under 0.3 ns in either
reading, in both modes, and switched one item of the ECO stage's set-up to
sign-off's at a time. Sign-off's own figures are its ``sta.tsv`` at ff, and a
session of OpenSTA in sign-off's set-up reproduced them to 0.0000 ns at every
end.

Items found equal in both: the ff cell library, the 5% derates, the 0.05 ns
hold uncertainty, propagated clocks with the pessimism credit, the case
analysis on ``test_mode`` and ``scan_en``, the extraction rules files, the cut
resistances and the coupling threshold, and the SRAM timing tables (the
flow's SRAM views differ from the kit's only by the 0.04 ns slew limit).

Items that differed:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - item
     - ECO stage in r36
     - sign-off
   * - extraction
     - the place-and-route tool's own ``extract_parasitics``, in the session
     - OpenRCX in openroad, on a DEF of the layout
   * - modes and corners
     - both modes and both corners in one session
     - one mode and one corner a session
   * - reference register of the port budgets (``at_mean_arrival``)
     - chosen over all four scenes
     - chosen at the session's corner
   * - SRAM derate role at ff
     - the slow role
     - the fast role

.. list-table:: ECO stage minus sign-off, hold at ff (ns), ends under 0.3 ns
   :header-rows: 1

   * - set-up
     - ends
     - mean
     - largest above
     - largest below
     - ends off by over 0.01
     - ``res_ready``, shift
   * - the ECO stage of r36
     - 16,600
     - +0.0048
     - +0.0495
     - -0.0499
     - 1,759
     - -0.0499
   * - r36's set-up, sign-off's SPEF at ff
     - 16,529
     - -0.0001
     - +0.0003
     - -0.0606
     - 13
     - -0.0606
   * - one mode a corner, own extraction
     - 16,600
     - +0.0048
     - +0.0495
     - -0.0825
     - 1,703
     - -0.0501
   * - OpenRCX and one mode a corner (the fix)
     - 16,531
     - -0.0001
     - +0.0003
     - -0.0762
     - 79
     - -0.0762

The cause is the extraction. The tool's own extractor read 431.4 pF in all at
the min rules against OpenRCX's 413.2 pF, 17% more on the median net, but the
clock nets came out about 20% lighter. On ``clknet_2_0_0__00388_``, under the
spectral unit's gate, it read 0.244 pF against 0.284 pF, so the stage delay
was 0.111 ns against 0.124 ns. The spectral unit's tree then arrived early,
which put capture ends behind it up to 0.050 ns above sign-off
(``u_spectral.context_bank[1][72]``) and launch ends up to 0.034 ns below
(``u_input.smp_q[5]``). OpenRCX run on the ECO stage's own DEF gives a SPEF
equal to sign-off's below its header. The SRAM derate role moved no end under
0.6 ns.

After the fix no end reads more than 0.0003 ns above sign-off. The 79 ends
that stay more than 0.01 ns off all read lower than sign-off, for two reasons
inside the tool's timer:

- Outputs timed from a reference register (67 ends). For hold at such an
  output the tool takes the late arrival at the reference register less the
  pessimism credit, where OpenSTA takes the early arrival. At ``res_ready`` in
  the shift mode that is 0.9766 - 0.0167 ns against 0.8837 ns, so the stage
  reads 0.076 ns low. At ``obs_data`` and ``obs_last`` it is 0.018 ns. With
  the reference chosen at ff alone, the choice of register costs nothing.
- ``o22ai_1`` rising outputs (12 ends, 0.013 to 0.032 ns low). At ``_63787_``,
  A1 falling to Y rising with a 0.045 ns input slew and 2.2 fF of load, the
  tool gives 0.060 ns and OpenSTA 0.092 ns.

Both residuals err on the safe side, and on r36 the fix left only 0.0003 ns
above sign-off, so at first the ECO stage repaired hold to the margin plus
0.001 ns. On ``sulafat_trk4`` (trial S10-D5) that left one end at +0.1495 ns
in sign-off: the functional path from ``scan_in[0]`` into the FFT, an input
timed from a reference register, which the stage had read at +0.153 ns or
more. The stage now repairs to the margin plus 0.01 ns, which r38 showed was
not the cause: the stage resolves the reference register once, before its
clock rebalance takes trunk pads out, and so timed that end from a register
0.013 ns later than the one sign-off takes on the final layout
(runs/derivative_r38.rst). On the base the rebalance takes no pad out.
We kept one mode a corner although, with the tool's own extraction, it alone
left the lowest end lower (-0.0825 against -0.0499 ns), and with OpenRCX it
leaves 79 ends off where sign-off's SPEF in r36's set-up left 13. With both
corners in one session the reference register is picked over both corners,
and the close agreement that this gave at ``obs_data`` would depend on the
layout, which could leave the stage reading above sign-off.

The fixed stage run on r36's routed database (``5_2_route_pre_eco.odb``):

.. list-table::
   :header-rows: 1

   * -
     - r36's ECO stage
     - fixed ECO stage
   * - ends under the repair margin
     - 691 (at 0.21 ns)
     - 19 (at 0.15 ns)
   * - hold cells added
     - 643
     - 13 (``clkbuf_1``)
   * - slew buffers added
     - 75
     - 5
   * - trunk pads taken out by the rebalance
     - 6
     - 0
   * - nets routed again
     - 1,438
     - 36
   * - ECO stage's own figures: setup at ss, hold at ff, ``res_ready``'s shift hold
     - +0.117, +0.174, +0.038 ns
     - +0.139, +0.153, +0.027 ns

The rebalance now takes out no pad, because on OpenRCX's heavier clock wires
the latest register of the unpadded tree reads 2.796 ns, against 2.700 ns on
the tool's own. The tree therefore keeps release 1.5's pads as the tree step
placed them.

The shared changes and the base
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - change
     - why
     - effect on the base
   * - the ECO stage's extraction by OpenRCX, one mode a corner, and its
       hold repair to the margin plus 0.01 ns
     - the trace above
     - ECO hold cells 643 to 13; the only stage that changes
   * - the trunk: far gates beyond the middle share one branch inverter at
       the end of the root's way
     - ``sulafat_trk4``'s four lane gates took the root's net to 1.9 mm and
       0.746 ns of slew at ss (trial S10-D1)
     - none: the base has no gate beyond the middle; the tree is
       byte-identical to r36's (trial S10-B5)
   * - repeaters on the nets of ``scan_en``'s branch whose loads spread over
       1,000 um
     - one such net in ``sulafat_trk4`` took 0.505 ns at ss (S10-D3)
     - none: every net of the base's branch spreads less; byte-identical
       through global route (S10-B5)
   * - stage margins from ``sulafat_trk4``'s first layout (doc/setup.rst)
     - its check found five rows over
     - none: no margin that the repair uses changed
   * - the level in every path and name (``LEVEL``), the period from the
       level's design file, placement density by level
     - the second level
     - the base's netlist, floorplan, placement, tree, global route and
       detailed route are byte-identical to r36's (S10-B3, S10-B5)
   * - ``scan_en``'s figures count the SRAM chip selects
     - the order asked for their settle figure
     - a check only

In trial S10-B3 (the base in the development build with the fixed ECO stage
at 0.001 ns; sign-off's timing, power and goal checks only) setup at ss was +0.138 ns
(``res_ready``), hold at ff +0.153 ns in the functional mode and +0.105 ns at
``res_ready`` in the shift mode, and the standard cells took 39.283 mW.

The base's sign-off in run r38
------------------------------

Run r38 is ``make signoff`` in a clean clone of commit 738fcc8 with an empty
build folder, both levels side by side (67 minutes). For the base it ended
with SIGNOFF PASS (29 checks), the project checks passed 26 of 26, and the
hand-off was written and checked against sign-off. The base's netlist,
floorplan, placement, tree, global route and detailed route are
byte-identical to r36's; only the ECO stage differs. Excerpt:
runs/signoff_r38_sulafat_trk.txt.

.. image:: route_r38_sulafat_trk.png
   :width: 600

.. list-table:: Worst slack by class (ns), functional mode unless named: r36 and r38 at 12.5 ns
   :header-rows: 1
   :widths: 46 27 27

   * - class
     - r36
     - r38
   * - residual inputs, setup at ss
     - +0.849
     - +0.846 (``res_valid``)
   * - residual inputs, hold at ff
     - +0.194
     - +0.200 (``res_signal[0]``)
   * - ``res_ready``, setup at ss (sign-off)
     - +0.138
     - +0.138
   * - ``res_ready``, shift-mode hold at ff (sign-off)
     - +0.124
     - +0.105
   * - register paths into the FFT
     - +0.735
     - +0.764
   * - into the spectral unit
     - +1.219
     - +1.219
   * - into the tracker lanes
     - +0.892
     - +0.892
   * - into the association unit
     - +1.693
     - +1.832
   * - into the output unit
     - +1.403
     - +1.408
   * - into the input, configuration and window units
     - +0.898, +1.945, +1.394
     - +0.905, +2.095, +1.395
   * - SRAM read data, SRAM write side
     - +3.055, +1.109
     - +3.055, +1.118
   * - observable input and outputs, setup
     - +7.206, +9.097
     - +7.206, +9.098
   * - crossings and reset ports, to their bounds
     - +10.632, +10.575
     - +10.632, +10.578
   * - shift mode, setup at ss (sign-off)
     - +5.436
     - +5.438
   * - hold at ff, functional mode (sign-off)
     - +0.172
     - +0.161

The rows are the class script (``make class-timing`` on the routed layout
with the checks' OpenRCX extraction) except those marked sign-off. On r38
the script reads ``res_ready``'s setup at +0.145 ns against sign-off's
+0.138 ns. The worst register path is now in the FFT
(``u_fft.u_stage2.out_re[2]`` to ``u_fft.u_multiply1.re_cos_low[26]``,
+0.765 ns in sign-off).

``res_ready``'s shift-mode hold fell from +0.124 to +0.105 ns. The ECO stage
no longer takes the trunk's pads out (above), so the tree keeps the pads
that the tree step placed, and core_clk's mean arrival, from which that hold
counts, is later against ``res_ready``'s register (0.520 ns before the mean
at ss, against 0.458 ns in r36). The hold stays under the flow's 0.15 ns
margin and over sign-off's bar, as the order allows for this end.

.. list-table:: Hold cells by step, and on the 200 worst setup paths (``make hold-cells``)
   :header-rows: 1

   * - run
     - placement
     - tree
     - global route
     - ECO
     - stamped by another step
     - in all
     - on the 200 worst setup paths
   * - r36
     - 0
     - 113
     - 12
     - 643
     - 3
     - 771
     - 34
   * - r38
     - 0
     - 113
     - 12
     - 24
     - 3
     - 152
     - 34

The 34 cells on the worst setup paths are the tree step's, on the residual
inputs' paths (setup +0.85 to +1.52 ns), in both runs
(runs/hold_cells_r38_sulafat_trk.txt).

.. list-table:: Workload power at ss (mW, ``make power-groups``), SRAMs at the limits' fixed figures
   :header-rows: 1

   * - group
     - r36
     - r38
   * - clock network
     - 8.834
     - 8.842
   * - registers
     - 12.841
     - 12.837
   * - logic
     - 17.280
     - 17.221
   * - leakage
     - 0.387
     - 0.384
   * - standard cells, against 39.36
     - 39.342
     - 39.284 (sign-off's goal 39.283)

The tree on three placements (extracted, ``make clock-insertion``):

.. list-table::
   :header-rows: 1

   * - placement
     - core_clk pins at ss
     - inside 3.0 ns
     - residual input registers
     - ``res_ready``'s register from the mean
   * - r38 (density 0.42)
     - 1.619 to 2.811 ns
     - 0.189 ns
     - within 38 ps
     - -0.520 ns
   * - S10-B-P40 (0.40)
     - 1.716 to 2.696 ns
     - 0.304 ns
     - within 42 ps
     - -0.580 ns
   * - S10-B-P44 (0.44)
     - 1.651 to 2.545 ns
     - 0.455 ns
     - within 25 ps
     - -0.370 ns
   * - r36 (0.42)
     - 1.619 to 2.700 ns
     - 0.300 ns
     - within 38 ps
     - -0.458 ns

On S10-B-P40 the ECO stage's own reading of ``res_ready``'s shift-mode hold
was +0.004 ns, and on S10-B-P44 +0.087 ns; that stage reads this end about
0.076 ns under sign-off (above), and sign-off was not run on those
placements.

Other figures of r38: clock slew 120.6 ps at tt; ``scan_en``'s hold at the
clock pin's edge +0.433 ns; layer C within 4.6% of OpenRCX (met2 at max),
R within 1.0%; global-route delay within +1.3% of extracted on the mean
(-1.5% to +3.5%); stage margins met in every class and both modes
(runs/stage_margins_sulafat_trk.rst); spares 1,020 in 68 clusters, the
farthest logic cell 195 um from a free spare; IR drop 0.051%; cell area
624,906 um2, utilization 48.9%; 42,052 cells at sign-off.

``scan_en`` and the SRAM chip selects
-------------------------------------

``make port-figures`` now also times ``scan_en`` to the 12 chip selects of
the six SRAMs. From the clock edge at the clock pin, at ss, in r38:

.. list-table:: scan_en settle before the clock edge at the clock pin (ns, ss)
   :header-rows: 1

   * - pins
     - sulafat_trk
     - sulafat_trk4
   * - core_clk flip-flops
     - 5.131
     - 4.200
   * - core_clk clock gates
     - 3.528
     - 4.132
   * - SRAM chip selects on core_clk (11)
     - 6.719 (``u_fifo.u_ram``, ``csb0``)
     - 5.014 (``u_spectral.u_ram_odd``, ``csb1``)
   * - obs_clk flip-flops
     - 5.463
     - 4.261
   * - the FIFO RAM's chip select on obs_clk
     - 8.347
     - 6.359

The chip selects set the block's figure: ``scan_en`` must settle 6.719 ns
before a core_clk edge and 8.347 ns before an obs_clk edge on the base. That
leaves 5.78 ns of the 12.5 ns period and 11.65 ns of obs_clk's 20 ns, so the
net was not built on purpose.
Their hold at the pin's edge is +1.055 ns or more on the base.

What stays open on the base
---------------------------

- ``res_ready``'s shift-mode hold at ff, +0.105 ns in r38, under the flow's
  margin and over sign-off's bar.
- The latest core_clk register at 2.811 ns, 0.189 ns inside 3.0 ns, where r36
  had 0.300 ns.
- Release 1.6 is not made: the four-lane level misses its bars
  (runs/derivative_r38.rst). In the second clean clone of a4ffe7f (run r39)
  ``make signoff`` left the tree clean, the base again passed sign-off and
  its project checks, and both levels' checksums equalled r38's.
