First placement at LANES = 4
============================

The first complete RTL went through synthesis, floorplan, scan and placement
(``make place``, 8 threads) in about three minutes. Timing is read on the
placed database at ss_100C_1v60 in functional mode, with scan flip-flops,
clock gates, 5% OCV, the SRAM derate and 0.4 ns setup uncertainty, on
placement parasitics and ideal clocks.

The layout picture is in the record of the LANES = 3 run, whose floorplan
differs only in size.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - core_clk worst setup slack
     - +1.041 ns
     - no worse than -0.67 ns
   * - obs_clk worst setup slack
     - +6.532 ns
     - no worse than -1.0 ns
   * - total negative slack
     - 0
     -
   * - worst hold slack (ideal clocks)
     - +0.303 ns
     -
   * - global placement overflow
     - 0.098
     -
   * - cells after placement
     - 107,149 (38,151 of them taps)
     -
   * - utilization (cells, taps and SRAMs over the core)
     - 48.3%
     - 45% planned
   * - scan chains
     - 7 x 1,258 on core_clk, 237 on obs_clk
     - 8
   * - placed-design check
     - 91 passed, 0 failed
     -

The timing target of this round is met on both clocks, with no timing fix.

Worst paths
-----------

The worst core_clk path is a lane's accumulator, from
``u_lanes.g_lane[1].u_lane.first_c`` to ``u_lanes.g_lane[1].u_lane.sum_q[20]``:
28 cells, of which seven full adders in series (0.75 to 0.94 ns each at ss)
and the rest carry logic and buffers that repair put on the fan-out of
``first_c``::

    0.614   u_lanes.g_lane[1].u_lane.first_c$_DFF_PP0_/Q (sdfrtp_1)
    1.752   rebuffer5682/X (buf_6)               fan-out 16
    3.089   _048299_/COUT (fa_2)
    6.448   _056558_/COUT (fa_2)
    8.727   _074514_/COUT (fa_1)
   11.213   u_lanes.g_lane[1].u_lane.sum_q[20]$_DFFE_PP0P_/D (sdfrtp_2)
            1.041   slack (MET)

The worst obs_clk path runs from the port ``obs_ready`` to
``u_fifo.u_read.entry_data[1][7]`` (+6.532 ns). The residual port has 2.25 ns
left on ``res_ready`` and 2.90 ns on ``res_valid``, before the clock tree.
Those margins have to cover the insertion delay of core_clk, so the
tree must keep its mean latency under about 2.2 ns at ss.

Second run, discarded
---------------------

The RTL changed while the first run was read, so we ran the flow again (r03).
It came out at +1.660 ns on core_clk, but its placed DEF held 9,043 scan
flip-flops where the new netlist had 8,985: the flow had placed the old
netlist again in the new outline. The Makefile hands the netlist to the flow
as a file that make must take as old, so that the flow does not synthesize
again, and make then also kept the flow's database of the old netlist. The
Makefile now removes that database, and every later stage, whenever a new
netlist or new constraints arrive. The figures of r03 are kept in the runs
table only as a warning; the equivalence run made at the same time compared
the old netlist with the new RTL and is discarded too.

Stage margins
-------------

Synthesis missed its margin (1.33 ns) by 0.21 ns, on the ``res_ready`` port
path that its estimate charges with a clock tree. Without the margin its
estimate was +1.12 ns. At placement the worst slack is +1.041 ns against a
placement margin of 0.65 ns, so synthesis to placement lost 0.08 ns, well under
the 0.68 ns that the set-up allows for it. The placed design meets its margin.
The later margins (clock tree, global route) are not yet measured.

What failed or was not checked
------------------------------

The equivalence check of the placed netlist against the RTL failed. It found a
difference at the write data of the carrier RAM (``din0[23]``) and pointed at
the data input of ``u_input.block_ctx[5]`` (the log lines are in
``tools/logs/place_lanes4.txt``). The synthesized netlist, before any layout
step, failed at the same register and at the enables of the clock gates in
``u_input`` and ``u_config``, so the difference came from synthesis of that
RTL and not from scan or placement. That version of ``trk_input.sv`` used
three signals ahead of their declaration, which we took for the likely cause
and reported. The input unit was rewritten soon after, and the placed netlist
of the LANES = 3 run (r04) is proved equal to its RTL in 20 s.

Clock trees, hold at the fast corner, routing, and the shift mode's timing
were not run at this stage.
