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
more. The stage now repairs to the margin plus 0.01 ns.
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
