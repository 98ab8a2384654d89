Sulafat-TRK integration notes
=============================

``sulafat_trk`` is one flat hard block for sky130hd, 2499.98 x 1673.76 um,
with six SRAMs inside and two clocks. The residual port and core_clk are on
the west edge, the observable port and obs_clk on the east edge, and the scan
and test pins on the south edge. Power comes in on met5 straps across the
whole block. The port behaviour is in the Sulafat-TRK interface and the
floorplan in the Sulafat-TRK floorplan.

Every figure here comes from release run r22 (commit fb231e1, release 1.0),
which signed off. A later layout changes pin positions and figures, so each
one names its run, and the pin tables are generated from the run's LEF.

Hand-off views
--------------

``make handoff`` writes the views of the final layout to
``build/flow/handoff/``. ``make signoff`` writes them as well, after the
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and use
   * - ``sulafat_trk.gds``
     - The whole layout, with the kit's cells and SRAMs merged in and the
       pin shapes drawn as metal. It is the GDS that sign-off ran DRC and
       LVS on, and the one the chip merges.
   * - ``sulafat_trk.lef``
     - The abstract for the chip's floorplan and router: outline, pins and
       obstructions (see Pins and Keep-out below).
   * - ``sulafat_trk_ss_100C_1v60.lib``, ``sulafat_trk_tt_025C_1v80.lib``,
       ``sulafat_trk_ff_n40C_1v95.lib``
     - Timing models of the functional mode, one per corner, for the
       chip's synthesis and timing (see Timing model below).
   * - ``sulafat_trk.v``
     - The routed netlist, without fill and tap cells and without supply
       ports, for flat timing and gate-level simulation.
   * - ``sulafat_trk_ss_100C_1v60.spef``, ``sulafat_trk_tt_025C_1v80.spef``,
       ``sulafat_trk_ff_n40C_1v95.spef``
     - Parasitics of the routed block, one file per corner: sign-off's own
       extraction with the kit's max, nominal and min rules.
   * - ``sulafat_trk_func_<corner>.sdc``, ``sulafat_trk_shift_<corner>.sdc``
     - The block's constraints, one file per mode and corner, since the
       SRAM derate and the reference pins of the port budgets differ by
       corner. Each stands alone, so a timer reads it with the hand-off files
       and the kit alone.
   * - ``setup/``
     - The set-up that the receiver's next blocks inherit: the set-up
       script, the cell lists, the layer RC tables with their OpenRCX fit,
       the SRAM views and derate, and the stage margins with the record of
       the run that measured them (Sulafat-TRK set-up).

Pins
----

Every signal pin lies on the outline, on met3 at the west and east edges and
on met2 at the south edge. The position in the table is the pin's centre
along its edge, from the block's lower-left corner. The flow places the pins
within their edge and range, so bus bits do not follow their bit order. A
regular run of bits is given as one range: ``obs_data[3:9]`` runs from bit 3
at the position to bit 9 at the range end, one bit each pitch.

.. include:: integration_pins.rst
   :start-after: .. signal pins
   :end-before: .. supply pins

core_clk and obs_clk are placed by hand at the middle of their edges. The
others are placed by the flow and will move with the next layout.

Power
-----

The supply pins are VDD and VSS, as horizontal met5 straps that run over the
whole block and alternate 13.6 um apart. Inside the block they feed the met4
straps, the met1 rails and the SRAMs' own rings (vccd1 and vssd1), so the
chip connects on met5 only.

.. include:: integration_pins.rst
   :start-after: .. supply pins
   :end-before: .. obstructions

The specification allows 2% static IR drop per rail. Because the drops of
the levels of a hierarchy add, the 2% is shared between the block and the
chip, and the chip's levels get what the block leaves. Sign-off analyzed the
block at ss (1.60 V) with the workload's activity and the SRAMs at 3 mW
(256x32) and 4 mW (512x32), with every met5 pin held at the supply along its
whole length.

.. list-table:: Static IR drop of the block at ss_100C_1v60 (sign-off, run r22)
   :header-rows: 1
   :widths: 12 28 30 30

   * - rail
     - block's drop
     - worst point
     - left for the chip's levels
   * - VDD
     - 0.566 mV (0.035%)
     - ``u_window.u_ram.u_macro``
     - 1.965% (31.4 mV)
   * - VSS
     - 0.795 mV (0.050%)
     - ``u_spectral.u_ram_even.u_macro``
     - 1.950% (31.2 mV)

The block draws 83.6 mW at ss in the workload, about 52 mA. The block's
figure holds only where the chip ties every strap along its length. A strap
fed from one end adds its own drop, and that drop counts to the chip's share.

Keep-out
--------

The LEF's obstructions are these:

.. include:: integration_pins.rst
   :start-after: .. obstructions

In r22 they cover the whole outline on every layer, so the chip may route
nothing over the block, met5 included. Its wires reach the signal pins from
outside the outline, on the pin's layer. On met5 the block's own metal is
exactly the 121 supply straps, so a chip strap may lie over a block strap of
the same net and width, and continue it, and nothing else may cross the block
on met5. The straps end 10.12 um inside
the west edge and 10.00 um inside the east edge. A chip strap that joins one
from beside the block crosses that margin, which the abstract obstructs
although the block's layout has no met5 there. Tools that keep to the
abstract will flag it, and the chip's DRC on the merged GDS decides.

Clocks and resets
-----------------

core_clk (75 MHz) and obs_clk (50 MHz) are asynchronous to each other, and
the block needs no phase relation between them. In scan shift both run at
20 MHz.

core_rst_n and obs_rst_n are active low and may be asserted at any time
without a clock. Each must stay low for at least 4 cycles of each clock, with
both clocks running, so that the other domain sees it. The block releases each
reset through its own synchronizer, so the resets need no timing at the
boundary beyond that length. After core_rst_n rises, ``res_ready`` stays low
for the 512-cycle RAM sweep.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - port
     - budget
     - reference
   * - residual inputs and ``res_ready``
     - 8.7 ns in and out
     - core_clk at the block's pin. The bank launches from deep logic and
       acts on ``res_ready`` in the same cycle, so the block keeps only
       4.6 ns from its clock pin. ``res_ready`` depends on ``res_valid`` and
       ``res_last`` through two gates into its flip-flop.
   * - observable port
     - 9 ns in and out
     - the mean arrival of obs_clk at the block's port registers
   * - scan and test pins, shift mode
     - 20 ns in and out
     - the mean arrival of the chain's clock
   * - scan pins, functional mode
     - 5.333 ns (core_clk), 8.0 ns (obs_clk)
     - as in shift mode, at 40% of the functional period

The budgets assume a ``sky130_fd_sc_hd__buf_2`` driving each input and 20 fF
on each output. For hold, the residual, observable and scan ports have a
minimum delay of 0 ns.

Because the observable port counts from the mean arrival inside the block,
the chip's registers on that port should see obs_clk when the block's port
registers do (0.923 ns after the pin at ss, run r22). A difference comes out
of the 9 ns.

Clock insertion delay
---------------------

The specification limits core_clk's insertion delay to 3.0 ns at ss, so that
the correlator bank can balance against it. The figures below are arrivals of
the rising edge after the clock pin, on the extracted layout.

.. list-table:: Clock arrival in the func mode (run r22, ns)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - core_clk
     - obs_clk
   * - clock sinks (flip-flops and SRAM clock pins)
     - 7,794
     - 238
   * - earliest, ss
     - 2.528
     - 0.852
   * - latest, ss (core_clk limit 3.0)
     - 2.788
     - 0.962
   * - mean over every sink, ss
     - 2.725
     - 0.955
   * - latest without the OCV derate, ss
     - 2.655
     - 0.916
   * - mean at the port registers, ss
     - 2.637
     - 0.923
   * - mean at the port registers, tt
     - 1.480
     - 0.531
   * - mean at the port registers, ff
     - 1.004
     - 0.364

The first five rows come from the project's insertion check on the r22
layout (``make project-checks``), with the 5% late OCV derate except in the
row that leaves it out. The port-register means are sign-off's own figures of
r22, over the registers of the residual port on core_clk and of the
observable port on obs_clk. The latest arrival at tt and ff was not measured. The
residual port's registers lie within 2.677 to 2.748 ns at ss.

Timing model
------------

The Liberty views model the functional mode at the three sign-off corners.
Sign-off timed both modes at each corner with extracted parasitics of the
same corner.

.. list-table:: Corners (sign-off, run r22, func mode)
   :header-rows: 1
   :widths: 22 18 30 15 15

   * - corner
     - extraction
     - use
     - setup slack (ns)
     - hold slack (ns)
   * - ss_100C_1v60
     - max
     - setup, IR drop, power
     - +0.430
     - +0.616
   * - tt_025C_1v80
     - nom
     - clock slew
     - +2.171
     - +0.279
   * - ff_n40C_1v95
     - min
     - hold
     - +2.857
     - +0.160

The shift mode has no view. It signed off with setup +2.946 ns at ss and hold
+0.160 ns at ff, and the chip times it on the netlist with the shift mode's
stand-alone SDC.

Each view is written from its corner's stand-alone SDC and sign-off's own
extraction of that corner, with the clocks propagated, so its arcs include
the block's clock tree. ``make handoff`` then times the ports from the
hand-off files alone (netlist, SPEF and SDC of ss, with the kit's cell views)
and compares the slacks of ``res_ready``, the residual inputs and the
observable port with sign-off's, within 5 ps, and the ss view's ``res_ready``
and residual-input arcs with the flat figures under the view's own
constraints, also within 5 ps. On the layout of r22 the flat figures agreed
within 0.2 ps in both modes and the view within 0.8 ps. The views that r20
handed off were older: they had ideal clocks and the flow's own single-corner SPEF, and
put ``res_ready`` 0.97 ns after core_clk where sign-off times it at 3.97 ns.

The kit's SRAMs have a typical view only, which the set-up scales to each
corner with a derate (late 2.00 at ss, early 0.59 at ff, Sulafat-TRK set-up,
section SRAM derate). Every figure that rests on a path into or out of an
SRAM is therefore an estimate. The port arcs are not among them, because no
port path passes through an SRAM. The residual inputs end at flip-flops of
the input unit, ``res_ready`` leaves from one, and the observable port is
served by the FIFO's four output registers. The estimates are the block's
internal paths through its six SRAMs, among them the worst obs_clk path (the
FIFO RAM read into its wrapper register, +7.28 ns at ss in sign-off r22), a
view's minimum period wherever such a path sets it, and the power and IR
drop, for which the SRAMs are counted at the 3 mW and 4 mW of the
specification.

Test
----

``scan_en`` and ``test_mode`` are both low in functional operation. In shift
mode both are high. There are eight chains: ``scan_in[0]`` to ``scan_in[6]``
and the matching outputs on core_clk, ``scan_in[7]`` and ``scan_out[7]`` on
obs_clk. The SRAMs are deselected while ``scan_en`` is high, so shifting never
writes them, and every clock gate is open. With ``test_mode`` high the reset
synchronizers pass the port resets straight through.
