LANES = 3 through global routing
================================

With ``LANES`` set to 3 we ran the flow past placement, through the clock tree
and global routing (``make global-route``), to see whether the stage margins
of the set-up hold on this block. Three runs decided something: r04 with the
first margins, r05 with deeper soft blockages and the barred cells applied
earlier, and r06 with the margins revised from the first two.

Timing is read at each stage with ``flow/stage_timing.tcl`` at ss_100C_1v60 in
functional mode: on placement parasitics and ideal clocks after placement, on
placement parasitics and the built tree after the clock tree, and on
global-route parasitics after global routing. Register paths and port paths
are read apart, because the residual port is timed from the clock at the pin
and so takes the whole insertion delay of core_clk, which no register path
does.

.. image:: place_lanes3.png

The picture (``make picture``) is the placed design of r06. The logic fills
the band between the SRAM rows, west to east; the soft blockages keep it out
of the channel mouths. The east end of the band holds only the output side and
the FIFO's read side, so it is sparse. The outer channels stay empty: the
registers behind the SRAMs' dout1 pins were pulled into the band.

Results by stage
----------------

.. list-table:: Worst setup slack (ns), core_clk registers / ports, obs_clk registers / ports
   :header-rows: 1

   * - Stage
     - r04
     - r05
     - r06
   * - placement
     - +1.472 / +1.013, +6.800 / +6.073
     - +1.151 / +1.615, +6.955 / +6.018
     - +1.478 / +1.214, +6.935 / +6.667
   * - clock tree
     - +1.548 / -0.662, +7.047 / +7.112
     - +0.783 / -0.144, +7.493 / +6.560
     - +1.451 / -0.572, +7.207 / +7.351
   * - global route
     - +0.796 / -0.760, +6.919 / +7.014
     - +0.749 / -0.204, +7.417 / +6.509
     - +1.403 / -0.538, +7.275 / +7.228

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - r04
     - r05
     - r06
   * - cells after synthesis
     - 45,479
     - 45,479
     - 45,730
   * - core (um)
     - 2478.1 x 1653.8
     - 2478.1 x 1653.8
     - 2480.0 x 1653.8
   * - utilization after placement
     - 47.9%
     - 48.0%
     - 48.0%
   * - global placement overflow
     - 0.099
     - 0.099
     - 0.099
   * - global route, tracks over adjusted capacity
     - 390 (314 on met2)
     - 170
     - 134 (102 on met2)
   * - tightest global-route spot
     - 118%, spectral channel mouth
     - 105%, in the band
     - 106%, in the band
   * - core_clk insertion delay (ns)
     - 2.95 to 3.39
     - 2.61 to 3.05
     - 2.83 to 3.26
   * - equivalence with the RTL
     - proved
     -
     - proved

The chains are 1,111 or 1,112 flip-flops long on core_clk and 237 on obs_clk
in all three. The placed-design check passed in all three.

r04: margins as first guessed
-----------------------------

For register paths the margins held: placement met its 0.65 ns with
+1.472 ns and the tree stayed positive, and the tree met its 0.30 ns and
global routing stayed positive. The loss from the tree to global routing was
0.75 ns, though, against the 0.30 ns that the set-up allowed, so a design that
only just met the clock-tree margin would have failed at global routing.

Global routing was tightest at the mouth of the channel between the two
spectral RAMs, where the placer had packed logic below the 30 um soft
blockage. The floorplan step had also resized cells before the flow applied
its list of barred cells, so 1,066 instances of ``o21ai_0``, which the set-up
removes, reached the placed design.

r05: deeper blockages, barred cells first
-----------------------------------------

The soft blockages now cover the last 120 um of each channel between two SRAMs,
and the barred cells are applied before the floorplan step
(``flow/dont_use.tcl``). The overflow of global routing fell from 390 to 170
tracks and the tightest spot moved out of the channels into the band. No
``_0`` cell is left. The register paths lost 0.37 ns from placement to the tree
and 0.03 ns from the tree to global routing.

r06: revised margins
--------------------

From r04 and r05 the set-up now allows 0.40 ns from placement to the tree and
0.80 ns from the tree to global routing (the doc on the set-up has the table),
so placement must leave 1.20 ns and the tree 0.80 ns. The repair after the
tree now works to 0.80 ns and the repair after global routing to none, where
both used the placement margin before. With these, every stage met its margin
on register paths and the next stage stayed positive: +1.478 ns at placement
(1.20 asked), +1.451 ns after the tree (0.80 asked) and +1.403 ns after global
routing. The placed netlist is proved equal to the RTL (20 s), and the early
sign-off run on its DEF passes.

The residual port
-----------------

For the residual port the margins do not hold in any run. ``res_ready``
leaves ``u_input.ready_q`` through one buffer and has over 1 ns at placement,
but the tree adds its insertion delay to the launch and nothing to the
capture, since the port is timed from the clock at the pin. In r06, after
global routing, the launch clock arrives at 3.26 ns and the path misses by
0.538 ns. The architecture allows a mean insertion delay of about 2.6 ns for
this path, and the locked limit 3.0 ns at most; the tree built by default is
over both. The next round must build core_clk's tree for latency: a shallower
tree from the west edge, where the port registers sit, or an early branch for
the port registers.

The worst core_clk register path after global routing in r04 was in the
spectral unit's ranking, from ``u_spectral.first5`` to
``u_spectral.ranked[116]``: 46 cells, 11.43 ns of logic against a period of
13.333 ns, a third of them buffers and inverter pairs that repair put on
high fan-out nets. It meets timing; if later stages lose more, that is the
path to pipeline.

Not checked
-----------

Detailed routing, hold at the fast corner and the shift mode's timing were not
run. Synthesis warns that ``trk_lanes.sv`` (lines 256 to 258) can read past the
end of its lane arrays at LANES = 3; the warnings are in
``tools/logs/grt_lanes3.txt``.

In the runs table the placement rows give placement-stage slack on ideal
clocks, and the global-route rows give the slack and hold after global
routing with the built tree, at ss; overflow there is in tracks over the
adjusted capacity, and area counts cells, taps and SRAMs.
