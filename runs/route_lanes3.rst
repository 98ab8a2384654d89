LANES = 3 to GDS
================

With ``LANES`` set to 3 we took the placed design through the clock trees,
global and detailed routing, fill and GDS (``make finish``), and ran the whole
sign-off on it in both modes at the three corners. The first full run (r07)
failed on two items only, the residual port's ``res_ready`` and the slew of
the nets behind ``scan_en``. Five more layouts (r08 to r12) closed the first
and seemed to close the second. The whole sign-off of r12's layout (r13) showed
that the second was not closed, and r15 is the layout that ``make signoff``
now builds.

Timing of a routed layout is sign-off's own (``signoff run --only
slack,electrical,clocks``): extracted parasitics, 5% OCV, ss_100C_1v60 with
max RC for setup and ff_n40C_1v95 with min RC for hold. The whole flow from
the floorplan to GDS takes about five minutes on six threads, so each idea was
tried on a full layout. Detailed routing takes about 15 seconds and left no
violation in any run.

.. image:: route_lanes3.png

The picture (``make picture`` with ``PICTURE_DEF`` set to the final DEF) is
the routed layout of r12, without the supply nets.

Results
-------

.. list-table:: Routed results, sign-off timing
   :header-rows: 1

   * - Run
     - Tree
     - core_clk insertion at ss (ns)
     - res_ready slack (ns)
     - Slew misses at ss
     - Hold at ff (ns)
   * - r07
     - clkbuf_8 and clkbuf_16, one gate a unit
     - 3.16 to 3.38 (3.83 mean, extracted)
     - -1.012
     - 126
     - +0.135
   * - r08
     - cells of the library's choice, gates copied
     - 2.29 to 2.34 (2.58 mean, extracted)
     - +0.309
     - 674
     - +0.148
   * - r10
     - as r08, scan_en tree kept
     - 2.88 to 3.11 (3.56 mean, extracted)
     - -0.561
     - 47
     - +0.137
   * - r11
     - inverter trunk, gates copied
     - 2.33 to 2.40
     - +0.310
     - 33
     - +0.136
   * - r12
     - as r11, test-enable repair after global route
     - 2.01 to 2.16 (2.38 mean, extracted)
     - +0.513
     - 0 (not true, see r13)
     - +0.151
   * - r13
     - as r12, scan_en tree renamed
     - 2.01 to 2.16
     - met
     - 1,123
     - met (figures not kept)
   * - r15
     - as r13, scan_en tree repaired after global route
     - 2.01 to 2.16 (2.38 mean, extracted)
     - +0.521
     - 3
     - +0.147

The insertion delays are the tree builder's figures on placement parasitics,
and those in parentheses are sign-off's mean arrival at the registers. For r12
the clock check of the scripts (``scripts/clock_checks.py``) reads, on
extracted wires with the late derate, 7,791 clock pins from 2.308 to 2.598 ns
and the 25 residual port registers from 2.405 to 2.522 ns, against a mean of
2.445 ns.

r07: first routed layout
------------------------

The ready flip-flop ``u_input.ready_q`` is now held in a 40 x 60 um region
next to the ``res_ready`` pin (``flow/port_region.tcl``). In r06 it sat in the
middle of the band and the wire back to the pin alone cost about 1.1 ns. That
took the data path from the flip-flop's clock pin to the port from 2.4 ns to
1.1 ns.

The tree did not follow. With only ``clkbuf_8`` and ``clkbuf_16`` it reached
the registers 3.16 to 3.38 ns after the pin, and sign-off, on extracted
wires, read a mean of 3.83 ns::

    fail output_setup/func/ss_100C_1v60: -1.0118 ns (at least 0),
         u_input.ready_q$_DFF_PP0_/Q to res_ready

The worst clock path showed why. Each unit has one clock gate, and the tree
builder built a tree from the pin to the gate and then the gate's own tree
behind it, ten buffer stages of about 0.4 ns each at ss::

    0.184    0.184 ^ core_clk (in)
    0.431    0.615 ^ clkbuf_0_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    ...
    0.357    1.759 ^ clkbuf_leaf_2_core_clk/X (sky130_fd_sc_hd__clkbuf_16)
    0.378    2.137 ^ u_spectral.u_clock_gate.u_icg/GCLK (sky130_fd_sc_hd__sdlclkp_2)
    0.442    2.579 ^ clkbuf_0__000388_/X (sky130_fd_sc_hd__clkbuf_16)
    ...
    0.359    3.687 ^ clkbuf_leaf_36__000388_/X (sky130_fd_sc_hd__clkbuf_16)

The slew misses (126 pins at ss, worst 1.247 ns against 0.5 ns) were all on
the nets behind ``scan_en``: the test enables of the flip-flops and the clock
gates. Both modes hold ``scan_en`` constant, so repair never saw their slew,
and timing repair had taken the stitch step's buffer tree apart.

Everything else passed: DRC (3,166 s), LVS, routing, antennas, the grid,
power (80.0 mW) and IR drop (0.05%, 0.8 mV), equivalence, crossings and the
testbench on the netlist.

r08 to r12: the tree and the test nets
--------------------------------------

r08 copies each unit's clock gate down to the clusters of its registers, so
that one balanced tree serves gated and free registers alike, and lets the tree builder choose its cells. Insertion fell to
2.29 to 2.34 ns and ``res_ready`` passed by 0.309 ns.

r09 left ``scan_en`` and ``test_mode`` free in the flow's constraints, so that
repair would see their nets. Timing repair then took the scan_en tree for a
data path it could not close (-6.573 ns at the tree), and we dropped the idea.
In r10 the stitch step builds the tree with ``buf_4`` at the flip-flops and
``buf_16`` above them, six loads at most, and marks it dont_touch. Slew misses
fell from 674 to 47 pins. The new placement gave a tree of buffers again
(2.88 to 3.11 ns) and ``res_ready`` failed once more by 0.561 ns.

The runs with low insertion had built the trunk of inverters, whose stage
delay at ss is about 0.2 ns against 0.4 ns for a buffer. r11 gives the tree
builder inverters (``clkinv`` and ``inv``, 2 to 16) with ``buf_6`` to
``buf_12`` only, and insertion was 2.33 to 2.40 ns on the placement of r10.
The same list gave 2.19 to 2.25 ns on the placement of r08, so it does not
depend on one draw. r12 repairs the nets behind the two test pins once more
after global routing, with their case analysis lifted
(``flow/post_global_route.tcl``), and raises the slew and load margins of
repair from 20% to 40%, since extracted wire capacitance is 20 to 30% over
the estimates. Every slew limit was then met.

r13 and r15: the scan_en tree
-----------------------------

The whole sign-off of r12's layout stopped in the netlist checks (rtl,
structure, equivalence and crossings): the stitch step had given each buffer
of the scan_en tree and its output net the same name, which the netlist reader
refuses. With the nets renamed (r13, otherwise the same layout) the netlist
checks passed, and the slew check read 1,123 pins over the limit at ss, worst
1.424 ns at the test enable of ``u_input.ready_q``. The earlier runs had not
seen these nets at all, so their slew figures for them (r10 to r12) were not
true. The tree had been built for the flip-flops' places before the final
global placement, which then moved them away from their groups, and
dont_touch kept the tree from repair.

r15 frees the tree in the repair after global routing, with the case analysis
of the test pins lifted, so that the whole scan_en network is repaired on
global-route parasitics. That repair found 564 slew violations and inserted
388 buffers. Three pins stay over the limit at ss, all on one net behind the
test pins (0.551 ns against 0.5 ns), on which the antenna repair after
detailed routing hung a gate with an open output once the slew repair was
done. Repairing the slew once more after that antenna repair, or an ECO that
upsizes the net's driver, should clear it. Both are left for the next round.

.. list-table:: Before and after, sign-off at ss_100C_1v60 in functional mode
   :header-rows: 1

   * - Figure
     - r07
     - r15
   * - core_clk setup slack (ns)
     - -1.012 (res_ready)
     - +0.521 (res_ready)
   * - core_clk setup slack, register paths (ns)
     - not in the report
     - +0.910
   * - obs_clk setup slack (ns)
     - +7.014
     - +6.769
   * - hold slack at ff_n40C_1v95 (ns)
     - +0.135
     - +0.147
   * - mean core_clk arrival (ns)
     - 3.83
     - 2.38
   * - clock skew (ns)
     - 0.323
     - 0.225
   * - pins over the slew limit
     - 126
     - 3
   * - global-route overflow (tracks over adjusted capacity)
     - 66
     - 195
   * - router violations
     - 0
     - 0

The overflow of r15 is on tracks over the adjusted capacity of global routing,
and detailed routing resolved it with no violation.

Not checked
-----------

The whole sign-off of r15 ran from ``make signoff``, with its record in
``runs/signoff.csv`` and its report lines in ``runs/signoff_lanes3.txt``. It
passed 28 checks and failed electrical alone, on the three pins. The pending
list was written while it ran, so its verdict is FAIL and ``make signoff``
stopped before the project's own checks. With the list in place the two items
read OPEN (``--only electrical``), so the next whole run should end OPEN. r13
was stopped after its netlist and slew checks, since its layout had to change.
r08 to r12 were judged on slack, electrical and clocks alone, and their slew
figures for the scan_en nets are not true (see r13). No ECO was run, and the
three pins of r15 stand in the pending list. The SRAM timing in every figure
rests on their typical-only views and is an estimate.

In the runs table the routed rows give sign-off's setup slack at ss_100C_1v60
and hold slack at ff_n40C_1v95, in functional mode, and r09 the slack of the
flow after the tree. Overflow is in tracks over the adjusted capacity of global
routing, DRC counts the router's violations, and area is the router's design
area (cells, taps and SRAMs).
