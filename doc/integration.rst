Sulafat-TRK integration notes
=============================

``sulafat_trk`` is one flat hard block for sky130hd, 2499.98 x 1673.76 um,
with six SRAMs inside and two clocks. The residual port and core_clk are on
the west edge, the observable port and obs_clk on the east edge, and the scan
and test pins on the south edge. Power comes in on met5 straps across the
whole block. The port behaviour is in the Sulafat-TRK interface and the
floorplan in the Sulafat-TRK floorplan.

Every figure here comes from release run r31 (release 1.4) unless it names
another run. Release 1.4 is built by run r31 from commit d26e9dc. It lowers
the clock power of release 1.3 with a clock gate for each word of the FFT's
delay lines, and its layout is made anew from synthesis, so its pins, clock
tree, timing and spare cells are its own. Release 1.3 (commit bf1f4bc, run
r25) was a new base built from the RTL, in which the settings-changed flag is
an ordinary register of the configuration unit. Before it came release 1.1
(commit 46b8ad0, run r23), which signed off, and release 1.2 (commit 72d270c,
run r24), which is release 1.1 with the flag made in metal only (Metal-only
changes, below). A later layout changes pin positions and figures, so each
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
   * - ``sulafat_trk_spares.csv``
     - The spare cells for metal-only changes: instance, cell, kind,
       cluster, origin of the cluster and location (see Metal-only changes
       below). It is generated from the routed layout.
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

core_clk and obs_clk are placed by hand at the middle of their edges, and
each scan output on the south edge below the last flip-flop of its chain
(x = 167.67 to 2,335.65 um in run r31). The other pins are placed by the flow
and move with each layout. In run r31 the residual port lies between
y = 595 and 737 um, where it lay between y = 551 and 596 um in release 1.3
(run r25) and between y = 597 and 762 um in release 1.1 (run r23). In release
1.1 all eight scan outputs stood together near the middle of the south edge.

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
chip, and the chip's levels get what the block leaves. Sign-off of release
1.4 (run r31) analyzed the block at ss (1.60 V) with the workload's activity
and the SRAMs at 3 mW (256x32) and 4 mW (512x32), with every met5 pin held at
the supply along its whole length.

.. list-table:: Static IR drop of the block at ss_100C_1v60 (sign-off, run r31)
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
     - 0.794 mV (0.050%)
     - ``u_spectral.u_ram_even.u_macro``
     - 1.950% (31.2 mV)

The block draws 74.6 mW at ss in the workload, about 47 mA (run r31). Of
that, sign-off counts 38.6 mW in the SRAMs: the limits' fixed 3 and 4 mW per
macro, an assumed input, and their typical-only Liberty power on top. The
standard cells draw 36.1 mW, against 43.5 mW in release 1.3 (run r25). The
breakdown by group and unit (``make power-groups``) is in
runs/closure_r31.rst and runs/power_r31.txt. The block's figure holds only
where the chip ties every strap along its length. A strap fed from one end
adds its own drop, and that drop counts to the chip's share.

Keep-out
--------

The LEF's obstructions are these:

.. include:: integration_pins.rst
   :start-after: .. obstructions

In run r31, as in r25 and r23, they cover the whole outline on every layer,
so the chip may route nothing over the block, met5 included. Its wires reach
the signal pins from outside the outline, on the pin's layer. On met5 the
block's own metal is exactly the 121 supply straps, so a chip strap may lie
over a block strap of the same net and width, and continue it, and nothing
else may cross the block on met5. The straps end 10.12 um inside the west edge
and 10.00 um inside the east edge. A chip strap that joins one from beside the
block crosses that margin, which the abstract obstructs although the block's
layout has no met5 there. Tools that keep to the abstract will flag it, and
the chip's DRC on the merged GDS decides.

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
     - the mean arrival of the chain's clock, and for ``scan_en`` of each
       clock
   * - scan pins, functional mode
     - 5.333 ns (core_clk), 8.0 ns (obs_clk)
     - as in shift mode, at 40% of the functional period

The budgets assume a ``sky130_fd_sc_hd__buf_2`` driving each input and 20 fF
on each output. For hold, the residual, observable and scan ports have a
minimum delay of 0 ns.

Because the observable port counts from the mean arrival inside the block,
the chip's registers on that port should see obs_clk when the block's port
registers do (1.002 ns after the pin at ss in run r31). A difference comes
out of the 9 ns.

Clock insertion delay
---------------------

The specification limits core_clk's insertion delay to 3.0 ns at ss, so that
the correlator bank can balance against it. The figures below are arrivals of
the rising edge after the clock pin, on the extracted layout.

.. list-table:: Clock arrival in the func mode (run r31, ns)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - core_clk
     - obs_clk
   * - clock sinks (flip-flops and SRAM clock pins)
     - 7,795
     - 238
   * - earliest, ss
     - 2.249
     - 1.006
   * - latest, ss (core_clk limit 3.0)
     - 2.574
     - 1.060
   * - mean over every sink, ss
     - 2.497
     - 1.051
   * - latest without the OCV derate, ss
     - 2.451
     - 1.009
   * - mean arrival at the registers (sign-off), ss
     - 2.392
     - 1.002
   * - mean arrival at the registers (sign-off), tt
     - 1.330
     - 0.584
   * - mean arrival at the registers (sign-off), ff
     - 0.901
     - 0.406

The first five rows come from the project's insertion check on the layout of
run r31 (``make project-checks``), with the 5% late OCV derate except in the
row that leaves it out. The last three are sign-off's own mean arrival, from
which the port budgets count. The latest arrival at tt and ff was not
measured. The 25 registers of the residual port lie within 2.466 to 2.482 ns
at ss, a spread of 16 ps.

The top of the core_clk tree is built by the flow itself, with the unit clock
gates together at the middle of the block (Sulafat-TRK floorplan, Clocking).
In release 1.4 the FFT's and the window's gates stand among their registers
on branch inverters of their own, which are ``clkinv_8`` like the middle
inverter. Behind the FFT's gate each of the 63 words of its delay lines has a
clock gate with two ``clkbuf_16`` beside it.
In release 1.3 (run r25) the core_clk pins lay between 2.524 and 2.783 ns at
ss and obs_clk's between 1.321 and 1.398 ns. In release 1.1 (run r23) the
core_clk pins lay between 2.530 and 2.785 ns and obs_clk's between 0.855 and
0.967 ns. Release 1.2 (run r24) added the flag register as one more core_clk
sink, with the latest pin at 2.786 ns.

Residual inputs and hold
------------------------

The residual inputs are timed against core_clk at the block's pin with a
minimum input delay of 0 ns. The correlator bank may therefore change them
right at the clock edge at the pin, while the input unit's port registers see
that edge about 0.9 ns later at ff. Hold repair made up the difference with
delay cells between each pin and its register, in most cases three
``dlygate4sd3_1`` and one to three smaller cells. They add 2.6 to 4.8 ns to
the paths into the data registers at ss, and the worst residual input keeps
+0.666 ns (``res_q[7]`` into ``u_input.port_q[7]``, sign-off's timing), just
above the block's worst setup slack (+0.657 ns on ``res_ready``).

The table gives the cells on the worst path into each port register, timed on
the database of run r31 with sign-off's extraction of each corner. The last
column is the hold slack that the path would have without the cells, taken as
its slack less the cells' delay at ff. The 24 inputs have 110 delay cells
between them. ``res_valid`` and ``res_last`` share the three behind the gate
in front of ``u_input.ready_q`` (a ``clkdlybuf4s50_1`` and two
``dlygate4sd3_1``), and each has cells of its own ahead of that gate.

.. list-table:: Delay cells on the residual inputs (func mode, run r31, ns)
   :header-rows: 1
   :widths: 20 26 9 10 9 9 17

   * - inputs and register
     - delay cells on each path
     - delay at ss
     - setup slack at ss
     - delay at ff
     - hold slack at ff
     - hold slack at ff without the cells
   * - ``res_i``, ``res_q`` (16 inputs)
     - 4 ``dlygate4sd3_1`` (3 inputs), 3 ``dlygate4sd3_1`` with 1 to 3 of
       ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``clkdlybuf4s25_1``,
       ``clkdlybuf4s50_1`` and ``clkbuf_1`` (11 inputs), or 2
       ``dlygate4sd3_1`` with 2 ``buf_1`` or 2 ``clkdlybuf4s50_1`` (2 inputs)
     - 2.94 to 4.79
     - +0.665 to +1.295
     - 0.87 to 1.43
     - +0.448 to +0.575
     - -0.857 to -0.351
   * - ``res_signal`` (4 inputs)
     - 3 ``dlygate4sd3_1``, or 2 with one ``clkbuf_1`` (``res_signal[2]``)
     - 2.60 to 3.61
     - +1.169 to +1.385
     - 0.77 to 1.04
     - +0.397 to +0.461
     - -0.577 to -0.372
   * - ``res_valid`` into ``port_valid``
     - 3 ``dlygate4sd3_1``, 1 ``clkdlybuf4s25_2``, 1 ``dlygate4sd1_1``
     - 4.615
     - +0.845
     - 1.336
     - +0.485
     - -0.851
   * - ``res_valid`` into ``ready_q``
     - the three shared cells, with 1 ``dlygate4sd1_1`` ahead of them on the
       path of the setup figures
     - 3.484
     - +0.734
     - 0.934
     - +0.520
     - -0.414
   * - ``res_first``
     - 2 ``dlygate4sd3_1``, 1 ``clkbuf_1``
     - 2.746
     - +1.324
     - 0.786
     - +0.406
     - -0.380
   * - ``res_last`` into ``port_last``
     - 3 ``dlygate4sd3_1``, 1 ``dlygate4sd1_1``, 1 ``clkdlybuf4s25_1``
     - 4.600
     - +0.836
     - 1.339
     - +0.497
     - -0.842
   * - ``res_last`` into ``ready_q``
     - 1 ``clkbuf_1`` and the three shared cells
     - 3.311
     - +0.825
     - 1.007
     - +0.526
     - -0.480
   * - ``res_packet``
     - 2 ``dlygate4sd3_1``, 1 ``clkbuf_1``
     - 2.579
     - +1.296
     - 0.745
     - +0.444
     - -0.301

The 0 ns minimum asks nothing of the bank's hold timing. Its outputs may
change at the very edge at the pin, and the block absorbs its own clock
insertion at ff (0.901 ns on average), its hold time and the 0.05 ns
uncertainty. Without the cells every residual input would miss hold at ff, by
up to 0.857 ns (``res_i[2]``).

A larger minimum input delay, agreed with the bank, means that the bank's
outputs keep their old value for at least that long after the clock edge at
the block's pin, and that time no longer has to come from delay cells. The
next table estimates how many cells could go, longest first, while every hold
path at ff keeps the hold repair's margin of 0.15 ns, and what the residual
inputs would gain in setup slack at ss. These are estimates derived from the
timing of run r31, not a re-run. Each path's slack is moved by the delay of
the cells taken out, whereas a new hold repair would place and size its cells
anew, and removing a cell also changes the load and slew of its neighbours.

.. list-table:: Estimate for a larger minimum input delay on the residual inputs (from run r31, ns)
   :header-rows: 1
   :widths: 22 26 30 22

   * - minimum input delay
     - delay cells that can go (of 110)
     - worst setup slack of the residual inputs at ss
     - gain at ss
   * - 0 (as constrained)
     - 32
     - +1.169
     - +0.504
   * - 0.5
     - 62
     - +3.070
     - +2.405
   * - 1.0
     - 104
     - +3.875
     - +3.210
   * - 1.5
     - 110
     - +3.875
     - +3.210

Even at 0 ns more than a quarter of the cells are more than the margin needs,
because the routed paths keep +0.397 to +0.575 ns of hold slack at ff. From
1.01 ns on (0.857 ns and the margin) every cell can go. From 1.0 ns on, the
worst residual path is ``res_packet`` into ``u_input.port_packet`` at
+3.88 ns, with its cells gone. The block's worst setup slack would not gain
at all, however. It is set by ``res_ready`` (+0.657 ns), whose budget the
minimum input delay does not touch.

``make port-figures`` writes these figures and those of the next section to
``port_figures.txt`` in the checks' build folder, with one timing session for
each corner (``CHECK_ODB`` and ``PORT_SPEF_DIR`` name the layout and its
extraction). On run r31 its slacks agree with sign-off's for the same paths
within 3 ps. OpenROAD on the routed netlist of r22 gave the same figures
within 3 ps.

scan_en timing
--------------

``scan_en`` drives the SCE pin of every scan flip-flop and the test enable
(SCE) of every clock gate (``sdlclkp``). Its tree starts at the south pin with
a delay cell (``scan_en_delay``, a ``dlygate4sd3_1``), followed by six levels
of buffers, built as ``buf_16`` above ``buf_4`` leaves. The clock-tree stage
repairs the ``test_mode`` net alone and leaves this tree as it was built,
because a repair there brings ``scan_en`` to the nearest flip-flops earlier
and takes away the hold margin at the clock pin's edge (see below). The
repair after global routing then resizes the tree and adds buffers to it.

The functional mode holds ``scan_en`` at 0. The shift mode times it as a port,
like the other test pins. It may change up to 20 ns after a clock edge and at
the earliest right at it, counted from the mean arrival of the clock at its
registers. It is timed against core_clk and against obs_clk, since it reaches
registers of both.

.. list-table:: scan_en in the shift mode, sign-off slack (run r31, ns)
   :header-rows: 1
   :widths: 20 9 12 12 47

   * - pins
     - count
     - setup at ss
     - hold at ff
     - worst hold pin
   * - core_clk flip-flops
     - 7,784
     - +22.192
     - +0.764
     - ``u_spectral.candidate_b5[21]``
   * - core_clk clock gates
     - 74
     - +16.734
     - +2.037
     - ``u_input.u_clock_gate.u_icg``
   * - obs_clk flip-flops
     - 237
     - +21.609
     - +1.510
     - ``u_fifo.u_ram.rdata_b[18]``

The 74 clock gates are the 11 unit gates and the FFT's 63 word gates.
``scan_en`` also reaches the chip selects of the SRAMs (12 pins). Its worst
setup slack there is +19.421 ns (``csb1`` of the spectral unit's odd RAM),
and the chip selects' hold slack at ff is +0.527 ns or more, whatever the
start point.

Because these budgets count from the mean clock arrival, they do not describe
a tester that changes ``scan_en`` at the clock edge at the block's pin. For
that case ``make port-figures`` times ``scan_en`` from the clock edge at the
clock pin (input delay 0), with the 5% OCV derates and without the clock
uncertainty, and compares each arrival with the clock at the same pin's
flip-flop or clock gate, at the same corner and with that pin's setup or hold
time. The check fails when the hold margin at ff is below 0.05 ns at any
pin. The hold margin is the earliest arrival of ``scan_en`` at the SCE pin,
less the latest arrival of the clock at the same cell's clock pin, less the
cell's hold time. Release 1.1's tree, which started at its root buffer, kept
only 0.042 ns (run r23), and the check fails on release 1.2's layout and
extraction with that figure (run r24). The delay cell at the root of the tree
was added for this.

.. list-table:: scan_en from the clock edge at the clock pin, setup at ss_100C_1v60 (run r31, ns)
   :header-rows: 1
   :widths: 17 8 29 10 9 9 10

   * - pins
     - count
     - worst pin
     - scan_en there
     - clock there
     - setup time
     - settle before the edge
   * - core_clk flip-flops
     - 7,784
     - ``u_input.port_valid``
     - 6.665
     - 2.277
     - 0.509
     - 4.897
   * - core_clk clock gates
     - 74
     - ``u_fft.u_clock_gate.u_icg``
     - 10.631
     - 0.604
     - 0.331
     - 10.357
   * - obs_clk flip-flops
     - 237
     - ``u_fifo.u_write_up_sync.q``
     - 5.848
     - 0.952
     - 0.584
     - 5.480

.. list-table:: scan_en from the clock edge at the clock pin, hold at ff_n40C_1v95 (run r31, ns)
   :header-rows: 1
   :widths: 17 8 29 10 9 9 10

   * - pins
     - count
     - worst pin
     - scan_en there
     - clock there
     - hold time
     - hold margin
   * - core_clk flip-flops
     - 7,784
     - ``u_spectral.candidate_b5[21]``
     - 1.363
     - 0.983
     - -0.048
     - +0.428
   * - core_clk clock gates
     - 74
     - ``u_input.u_clock_gate.u_icg``
     - 2.125
     - 0.533
     - -0.109
     - +1.701
   * - obs_clk flip-flops
     - 237
     - ``u_fifo.u_ram.rdata_b[18]``
     - 1.507
     - 0.426
     - -0.094
     - +1.174

So ``scan_en`` must settle 10.357 ns before the core_clk edge at the core_clk
pin, and 5.480 ns before the obs_clk edge at the obs_clk pin. It may change
at the edge itself, and then reaches every pin at least 0.428 ns after that
pin's own edge at ff. The core_clk figure is set by the FFT's unit clock
gate, whose ``SCE`` is reached through an inverter and a chain of 19 buffers
and inverters that the setup repairs of placement and of the clock-tree stage
added. The scan flip-flops on core_clk need only 4.897 ns. In release 1.3
(run r25) it had to settle 7.266 ns and 5.436 ns before the edges and kept
0.445 ns, and in release 1.1 (run r23) it had to settle 7.965 ns and 5.025 ns
before them.

A scan capture at the functional period is not timed by either mode. The
functional mode holds ``scan_en`` at 0, and the shift mode runs both clocks at
50 ns. At the functional core_clk period of 13.333 ns the figures above leave
``scan_en`` 2.976 ns after an edge to change, and the chip's test logic has to
be timed to them by hand.

The hand-off's Liberty views model the functional mode only, so they give no
arc for ``scan_en``. The chip times it from the figures here, or on the
netlist with the shift mode's stand-alone SDC.

Timing model
------------

The Liberty views model the functional mode at the three sign-off corners.
Sign-off timed both modes at each corner with extracted parasitics of the
same corner.

.. list-table:: Corners (sign-off's timing, run r31, func mode)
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
     - +0.657
     - +0.658
   * - tt_025C_1v80
     - nom
     - clock slew
     - +2.270
     - +0.310
   * - ff_n40C_1v95
     - min
     - hold
     - +2.908
     - +0.171

The shift mode has no view. Sign-off's timing gives it setup +5.834 ns at ss
and hold +0.171 ns at ff, and the chip times it on the netlist with the shift
mode's stand-alone SDC. Release 1.3 (run r25) signed off with setup +0.481 ns
and hold +0.177 ns in the func mode, and release 1.1 (run r23) with setup
+0.432 ns and hold +0.034 ns.

Each view is written from its corner's stand-alone SDC and sign-off's own
extraction of that corner, with the clocks propagated, so its arcs include
the block's clock tree. ``make handoff`` then times the ports from the
hand-off files alone, setup at ss and hold at ff in both modes, each from the
netlist with that corner's SPEF and stand-alone SDC and the kit's cell views
of that corner. Every session loads one corner only, because a session with
several corners loaded mixes their delays. Four figures are compared with
sign-off's timing of the same mode and corner: ``res_ready``, the worst
residual input, ``obs_ready`` and the worst observable output. The
``res_ready`` and residual-input arcs of the ss view (setup) and of the ff
view (hold, with the early delay of ``res_ready``) are compared with the flat
figures under the view's own constraints. Every figure must agree within
5 ps. ``make handoff-views-test`` shows that the check fails with the ff cell
views for setup, the ss cell views for hold, the flow's SPEF, the ff view for
setup and the ss view for hold. On the layout of run r31 the flat figures
agreed with sign-off within 0.3 ps for setup and 0.1 ps for hold, in both
modes, and the views with the flat figures within 2.6 ps (ss) and 0.9 ps
(ff).

.. list-table:: Port hold slack at ff_n40C_1v95 from the hand-off files (ns, run r31)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - func
     - shift
   * - ``res_ready``
     - +1.1309
     - +0.2748
   * - worst residual input
     - +0.3966
     - +1.2527
   * - ``obs_ready``
     - +0.2781
     - +0.2781
   * - worst observable output
     - +0.2547
     - +0.2547

The views that r20 handed off were older: they had ideal clocks and the
flow's own single-corner SPEF, and put ``res_ready`` 0.97 ns after core_clk
where sign-off times it at 3.97 ns.

The kit's SRAMs have a typical view only, which the set-up scales to each
corner with a derate (late 2.00 at ss, early 0.59 at ff, Sulafat-TRK set-up,
section SRAM derate). Every figure that rests on a path into or out of an
SRAM is therefore an estimate. The port arcs are not among them, because no
port path passes through an SRAM. The residual inputs end at flip-flops of
the input unit, ``res_ready`` leaves from one, and the observable port is
served by the FIFO's four output registers. The estimates are the block's
internal paths through its six SRAMs, among them the FIFO RAM's read into
its wrapper register on obs_clk (+6.75 ns at ss in run r31), a view's minimum
period wherever such a path sets it, and the power and IR drop, for which the
SRAMs are counted at the 3 mW and 4 mW of the specification.

Test
----

``scan_en`` and ``test_mode`` are both low in functional operation. In shift
mode both are high. There are eight chains: ``scan_in[0]`` to ``scan_in[6]``
and the matching outputs on core_clk, ``scan_in[7]`` and ``scan_out[7]`` on
obs_clk. The SRAMs are deselected while ``scan_en`` is high, so shifting never
writes them, and every clock gate is open. With ``test_mode`` high the reset
synchronizers pass the port resets straight through. The longest chain holds
1,123 flip-flops (chain 6 in run r31), so a full load takes 1,123 shift
cycles. The length of each chain is in the Sulafat-TRK floorplan, section
Scan chains.

Metal-only changes
------------------

Release 1.4 carries 990 spare cells in 66 clusters (run r31), all of them
free, so that a late change can be made in metal alone once the chip's base
masks are made (the floorplan document's Spare cells section gives the mix and
the reasons, and ``sulafat_trk_spares.csv`` lists them). The clusters follow
the reach and the spread of the logic, with 37 on the band grid and 29 outside
it in run r31. Release 1.3 carried 1,065 in 71 clusters, and release 1.1 990
in 66. The procedure below is the one that
made release 1.2, the settings-changed flag (index 0x07 of the interface's
settings table) on release 1.1's routed layout, in release run r24. Commit
66b9caf is the worked example: it holds the change's folder
``eco/settings_changed/``, its make targets (``eco/eco.mk``), its sign-off
configuration and ``runs/eco_settings_changed_r24.rst`` with the figures, and
``make finish eco-all`` at that commit rebuilds release 1.2. From release 1.3
the flag is part of the RTL, and the change's files have left the build. The
general scripts stay in ``scripts/`` for the next change:
``cone_transplant.py``, ``spare_change.py`` (reach on a changed layout),
``scan_shift_change.py``, ``spare_map_used.py`` and ``layout_digest.py``.

A change lived in ``eco/NAME/``:

* patches of the RTL, the model and its case generator, and the testbench
  (``rtl.patch``, ``model.patch``, ``tb.patch``), which make applied to a copy
  of the project in ``build/eco/NAME/project``, where it also wrote the
  cases again;
* the spares that the change used (``spares.csv``: spare, kind, cluster, cone
  and function) and every connection it made (``connections.csv``:
  instance, pin and net), the scripts that made them on the routed database,
  and the change's settings (``change.mk``);
* its own sign-off configuration, ``signoff/sulafat_trk_NAME.toml``, which
  included the same limits file and added a ``[frozen]`` table against
  the base layout and the change's own goals.

For the flag the frozen table was::

    [frozen]
    start = "build/flow/final/sulafat_trk.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
    layers = ["via3", "met4", "via4", "met5"]
    except = ["spare_c17_sdfrtp_0"]

``base_layers`` holds every cell, fill included, in its place, which is the
metal-only rule itself. ``clock_tree`` allows one new sink, the flag register.
``layers`` lists every layer that must come out exactly as released, so the
change cost the masks of li1 (the pads of new contacts), mcon, met1, via,
met2, via2 and met3. The goals bounded the frozen figures: no cell added,
removed, resized or moved, and at most the change's 24 nets routed again.

The steps, as ``make eco-all`` ran them after the base's sign-off:

#. Apply the patches to the copy, run the model's tests and the patched
   testbench in both simulators.
#. Synthesize the patched RTL with the base's set-up and script. It came
   out different throughout (45,473 cells against 45,846), so
   ``scripts/cone_transplant.py`` compared every register, clock-gate, macro
   and output endpoint of the two netlists by random-vector signatures, found
   that only the configuration unit's endpoints changed, and took their whole
   fan-in cones from the new netlist into the base's, sweeping the gates
   left without loads. The equivalence checker proved the result equal to
   the patched RTL, and it was the change's ``synth`` for sign-off.
#. Map the new gates onto spares, each gate on a spare of one cluster (c17
   for the flag), from the nets of the base's routed netlist that carry the
   decode's terms (found by their functions), and check the patched netlist
   by simulation before routing. Taps on weak drivers (``a21oi_1``,
   ``o21ai_0``) broke the 0.5 ns slew limit at 50 um and were replaced by
   taps on stronger nets or behind a spare buffer or delay cell.
#. ``connect.tcl`` read the base's routed database and made every connection
   of the list. A net that lost a pin had its wiring destroyed, since that
   wiring still reached the pin; a net that only gained pins kept it. No cell
   was created, sized or moved.
#. ``hold_nets.py`` wrote a scratch copy in which every other net's wiring is
   special wiring, shape for shape, because the router moves neighbours and
   clock trunks of regular nets. A net that kept its wiring was held the same
   way, and its new pins went to a branch net with the net's driver.
   ``route.tcl`` routed the change's nets and branches on met1 and met2 only,
   and ``splice.py`` put their wiring into the patched DEF, failing if a kept
   net lost any of its old wires or a route used another layer.
#. The spliced DEF became the flow's filled database of a flow variant named
   after the change, whose final report and GDS merge ran as for the base.
   ``make layout-digest`` recorded its checksums.
#. Sign-off of the change, then the project's checks on the changed layout,
   the change's own path timing, the port figures and the hand-off, whose
   spare map marked the used spares.

In release 1.2 the flag register was the spare ``sdfrtp_2`` of c17, on the
ungated core_clk, clocked from the leaf net ``clknet_leaf_62_core_clk`` and
joined to chain 3 between ``u_config.resp_data[12]`` and
``u_output.record_ctx[58]``. From release 1.3 it is an ordinary register of
the scan chains, on chain 5 in run r25 and on chain 4 in run r31.

A change that needs more than the nearby spares, or any new cell, is not a
metal-only change and takes a new placement, which moves the clock tree.
