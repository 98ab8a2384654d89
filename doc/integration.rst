Sulafat-TRK integration notes
=============================

``sulafat_trk`` is one flat hard block for sky130hd, 2499.98 x 1673.76 um,
with six SRAMs inside and two clocks. The residual port and core_clk are on
the west edge, the observable port and obs_clk on the east edge, and the scan
and test pins on the south edge. Power comes in on met5 straps across the
whole block. The port behaviour is in the Sulafat-TRK interface and the
floorplan in the Sulafat-TRK floorplan.

Every figure here comes from release run r36 (release 1.5) unless it names
another run. Release 1.5 is built by run r36 from commit aa4f040. It is the
block's 80 MHz grade: core_clk runs at 12.5 ns, where release 1.4 ran it at
13.333 ns, with the same RTL, outline and port budgets, and with obs_clk at
50 MHz and the scan shift at 20 MHz as before. Its layout is made anew from
synthesis, so its pins, clock tree, timing and spare cells are its own. The
residual port's input registers and ``res_ready``'s register have clock taps
of their own, the clock gates' test enables have a branch of ``scan_en`` of
their own, and hold repair stops at its margin (Sulafat-TRK floorplan,
Clocking). Release 1.4 (commit d26e9dc, run r31) was the last 75 MHz release.
A later layout changes pin positions and figures, so each one names its run,
and the pin tables are generated from the run's LEF.

Hand-off views
--------------

``make handoff`` writes the views of the final layout to
``build/LEVEL/flow/handoff/``. ``make signoff`` writes them as well, after the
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
       and the kit alone. The functional files carry core_clk at 12.5 ns.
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
(x = 200.33 to 2,331.51 um in run r36). The other pins are placed by the flow
and move with each layout. In run r36 the residual port lies between
y = 600 and 697 um, where it lay between y = 595 and 737 um in release 1.4
(run r31).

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
1.5 (run r36) analyzed the block at ss (1.60 V) with the workload's activity
at 80 MHz and the SRAMs at 3 mW (256x32) and 4 mW (512x32), with every met5
pin held at the supply along its whole length.

.. list-table:: Static IR drop of the block at ss_100C_1v60 (sign-off, run r36)
   :header-rows: 1
   :widths: 12 28 30 30

   * - rail
     - block's drop
     - worst point
     - left for the chip's levels
   * - VDD
     - 0.583 mV (0.036%)
     - ``u_window.u_ram.u_macro``
     - 1.964% (31.4 mV)
   * - VSS
     - 0.820 mV (0.051%)
     - ``u_spectral.u_ram_even.u_macro``
     - 1.949% (31.2 mV)

The block draws 79.1 mW at ss in the workload at 80 MHz, about 49 mA (run
r36). Of that, sign-off counts 39.7 mW in the SRAMs: the limits' fixed 3 and
4 mW per macro, an assumed input, and their typical-only Liberty power on
top. The standard cells draw 39.34 mW, within sign-off's goal of 39.36 mW,
which scales release 1.4's bound of 36.9 mW to 80 MHz at the same energy per
cycle. Release 1.4 drew 36.1 mW in its standard cells at 75 MHz (run r31).
``make power-groups`` gives the breakdown by group and unit. The block's
figure holds only where the chip ties every strap along its length. A strap
fed from one end adds its own drop, and that drop counts to the chip's share.

Keep-out
--------

The LEF's obstructions are these:

.. include:: integration_pins.rst
   :start-after: .. obstructions

In run r36, as in release 1.4 (run r31), they cover the whole outline on
every layer, so the chip may route nothing over the block, met5 included. Its
wires reach the signal pins from outside the outline, on the pin's layer. On
met5 the block's own metal is exactly the 121 supply straps, so a chip strap
may lie over a block strap of the same net and width, and continue it, and
nothing else may cross the block on met5. The straps end 10.12 um inside the
west edge and 10.00 um inside the east edge. A chip strap that joins one from
beside the block crosses that margin, which the abstract obstructs although
the block's layout has no met5 there. Tools that keep to the abstract will
flag it, and the chip's DRC on the merged GDS decides.

Clocks and resets
-----------------

core_clk (80 MHz, 12.5 ns) and obs_clk (50 MHz) are asynchronous to each
other, and the block needs no phase relation between them. In scan shift
both run at 20 MHz. Inside the block every path into the first stage of a
synchronizer, and every path from a reset pin to its synchronizer, is
bounded at one core_clk period (12.5 ns) and has no hold check.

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
       acts on ``res_ready`` in the same cycle, so at 12.5 ns the block keeps
       only 3.8 ns from its clock pin, 3.4 ns after the 0.4 ns setup
       uncertainty. ``res_ready`` depends on ``res_valid`` and ``res_last``
       through two gates into its flip-flop.
   * - observable port
     - 9 ns in and out
     - the mean arrival of obs_clk at the block's port registers
   * - scan and test pins, shift mode
     - 20 ns in and out
     - the mean arrival of the chain's clock, and for ``scan_en`` of each
       clock
   * - scan pins, functional mode
     - 5.0 ns (core_clk), 8.0 ns (obs_clk)
     - as in shift mode, at 40% of the functional period

The budgets assume a ``sky130_fd_sc_hd__buf_2`` driving each input and 20 fF
on each output. For hold, the residual, observable and scan ports have a
minimum delay of 0 ns.

Because the observable port counts from the mean arrival inside the block,
the chip's registers on that port should see obs_clk when the block's port
registers do (0.934 ns after the pin at ss in run r36). A difference comes
out of the 9 ns.

Residual port at 80 MHz
-----------------------

The correlator bank keeps its side of the residual port as at 75 MHz. Its
outputs are valid at the block's pins at most 8.7 ns after the core_clk edge
at the pin, and its logic takes 8.7 ns from the ``res_ready`` pin to its own
registers, so ``res_ready`` must reach its pin 8.7 ns before the next edge.
At 12.5 ns the block then has 3.8 ns at each end of the port, where it had
4.633 ns at 13.333 ns. The bank may change its outputs at the edge itself
(minimum delay 0 ns). These are the block's figures at its pins in run r36,
from sign-off's timing:

.. list-table:: Residual port at its pins (sign-off, run r36, ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - pins
     - setup at ss, func
     - hold at ff, func
     - hold at ff, shift
   * - residual inputs (24)
     - +0.849 (``res_valid``)
     - +0.194 (``res_signal[0]``)
     - +1.078 (``res_signal[0]``)
   * - ``res_ready``
     - +0.138
     - +1.007
     - +0.124

Each input's own figures are in the table of Residual inputs and hold. Two of
the block's clock taps serve this port alone, and both put their registers off
the mean arrival of core_clk on purpose. The 24 input registers
(``u_input.port_*``) sit on a tap without pads, so they are clocked about
0.9 ns before the mean (1.619 to 1.657 ns at ss, Clock insertion delay below).
Every input is timed from the clock at the pin with a 0 ns minimum, so at ff
its data must take longer to reach the register than the clock does. An early
clock leaves less of that hold to delay cells, and each delay cell costs about
three times its ff delay in setup at ss.

``res_ready``'s register (``u_input.ready_q``) has the other tap. Its setup
at ss counts from the clock at the pin, but in the shift mode its hold at ff
counts from the mean clock arrival, so its clock must come late enough for
that hold and early enough for that setup. It is clocked 0.458 ns before the
mean at ss. Its shift-mode hold of +0.124 ns is under the flow's hold margin
of 0.15 ns and over sign-off's bar of 0 ns. It is the one endpoint that may
stand below the margin, because a later clock or a delay cell on its data
path, either of which would add that hold, takes as much or more from its
+0.138 ns of setup at ss. Sign-off's configuration lists both groups of
registers as timing offsets, with these reasons, so its port-skew check does
not hold them to the mean.

Clock insertion delay
---------------------

The specification limits core_clk's insertion delay to 3.0 ns at ss, so that
the correlator bank can balance against it. The figures below are arrivals of
the rising edge after the clock pin, on the extracted layout.

.. list-table:: Clock arrival in the func mode (run r36, ns)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - core_clk
     - obs_clk
   * - clock sinks (flip-flops and SRAM clock pins)
     - 7,795
     - 238
   * - earliest, ss
     - 1.619
     - 0.956
   * - latest, ss (core_clk limit 3.0)
     - 2.700
     - 0.977
   * - mean over every sink, ss
     - 2.571
     - 0.966
   * - latest without the OCV derate, ss
     - 2.572
     - 0.931
   * - mean arrival at the registers (sign-off), ss
     - 2.472
     - 0.934
   * - mean arrival at the registers (sign-off), tt
     - 1.375
     - 0.544
   * - mean arrival at the registers (sign-off), ff
     - 0.930
     - 0.379

The first five rows come from the project's insertion check on the layout of
run r36 (``make clock-insertion``), with the 5% late OCV derate except in the
row that leaves it out. The last three are sign-off's own mean arrival, from
which the port budgets count. The latest arrival at tt and ff was not
measured. The earliest core_clk sinks are the 24 input registers of the
residual port, which lie within 1.619 to 1.657 ns at ss, a spread of 38 ps
(the check fails over 50 ps). ``res_ready``'s register is at 2.112 ns,
0.458 ns before the mean.

The top of the core_clk tree is built by the flow itself, with the unit clock
gates and three taps together at the middle of the block (Sulafat-TRK
floorplan, Clocking). The FFT's and the window's gates stand among their
registers on branch inverters of their own, which are ``clkinv_8`` like the
middle inverter. Behind the FFT's gate each of the 63 words of its delay
lines has a clock gate with two ``clkbuf_16`` beside it. Of the three taps,
one serves the ungated registers, one the residual port's input registers
and one ``u_input.ready_q`` alone. In release 1.4 (run r31) the core_clk
pins lay between 2.249 and 2.574 ns at ss, with all 25 registers of the
residual port on one tap within 16 ps.

Residual inputs and hold
------------------------

The residual inputs are timed against core_clk at the block's pin with a
minimum input delay of 0 ns. The correlator bank may therefore change them
right at the clock edge at the pin, while the input unit's port registers see
that edge about 0.63 ns later at ff. Hold repair made up the difference with
one to three delay cells between each pin and its register, mostly
``dlygate4sd3_1`` and ``clkdlybuf4s50_1``. They add 1.19 to 2.58 ns to the
paths at ss, and the worst residual input keeps +0.849 ns of setup
(``res_valid`` into ``u_input.ready_q``), well above the block's worst setup
slack (+0.138 ns on ``res_ready``).

The table gives the cells on the worst path into each port register, timed on
the layout of run r36 with sign-off's extraction of each corner. The last
column is the hold slack that the path would have without the cells, taken as
its slack less the cells' delay at ff. Each input ends at the port register
of its own name (``res_i[0]`` at ``u_input.port_i[0]``), and ``res_valid``
and ``res_last`` also at ``u_input.ready_q``. The 24 inputs have 48 delay
cells between them. ``res_valid`` and ``res_last`` share the three behind the
gate in front of ``u_input.ready_q``.

.. list-table:: Delay cells on the residual inputs (func mode, run r36, ns)
   :header-rows: 1
   :widths: 22 28 9 10 9 9 13

   * - input and register
     - delay cells on the path
     - delay at ss
     - setup slack at ss
     - delay at ff
     - hold slack at ff
     - hold slack at ff without the cells
   * - ``res_i[0]``
     - 2 ``dlygate4sd3_1``, 1 ``clkbuf_1``
     - 2.581
     - +1.296
     - 0.766
     - +0.238
     - -0.528
   * - ``res_i[1]``
     - 1 ``dlygate4sd3_1``
     - 1.189
     - +1.484
     - 0.357
     - +0.227
     - -0.130
   * - ``res_i[2]``
     - 1 ``dlygate4sd3_1``, 1 ``dlygate4sd2_1``
     - 1.660
     - +1.432
     - 0.514
     - +0.225
     - -0.289
   * - ``res_i[3]``
     - 1 ``dlygate4sd3_1``
     - 1.199
     - +1.468
     - 0.359
     - +0.232
     - -0.127
   * - ``res_i[4]``
     - 2 ``dlygate4sd3_1``
     - 2.406
     - +1.386
     - 0.726
     - +0.218
     - -0.508
   * - ``res_i[5]``
     - 2 ``dlygate4sd3_1``
     - 2.405
     - +1.386
     - 0.725
     - +0.217
     - -0.508
   * - ``res_i[6]``
     - 2 ``clkdlybuf4s50_1``
     - 1.517
     - +1.805
     - 0.528
     - +0.224
     - -0.304
   * - ``res_i[7]``
     - 2 ``clkdlybuf4s50_1``
     - 1.527
     - +1.822
     - 0.536
     - +0.216
     - -0.320
   * - ``res_q[0]``
     - 2 ``clkdlybuf4s50_1``
     - 1.510
     - +1.826
     - 0.527
     - +0.218
     - -0.309
   * - ``res_q[1]``
     - 2 ``dlygate4sd3_1``
     - 2.408
     - +1.391
     - 0.726
     - +0.215
     - -0.511
   * - ``res_q[2]``
     - 2 ``dlygate4sd3_1``
     - 2.393
     - +1.429
     - 0.713
     - +0.204
     - -0.509
   * - ``res_q[3]``
     - 2 ``dlygate4sd3_1``
     - 2.405
     - +1.386
     - 0.725
     - +0.219
     - -0.506
   * - ``res_q[4]``
     - 2 ``dlygate4sd3_1``
     - 2.405
     - +1.396
     - 0.725
     - +0.212
     - -0.513
   * - ``res_q[5]``
     - 1 ``dlygate4sd3_1``
     - 1.196
     - +1.421
     - 0.359
     - +0.236
     - -0.122
   * - ``res_q[6]``
     - 1 ``dlygate4sd3_1``
     - 1.189
     - +1.523
     - 0.357
     - +0.206
     - -0.151
   * - ``res_q[7]``
     - 2 ``dlygate4sd3_1``
     - 2.409
     - +1.391
     - 0.726
     - +0.215
     - -0.511
   * - ``res_signal[0]``
     - 1 ``dlygate4sd3_1``, 1 ``dlygate4sd1_1``
     - 1.711
     - +1.485
     - 0.476
     - +0.194
     - -0.282
   * - ``res_signal[1]``
     - 2 ``clkdlybuf4s50_1``
     - 1.522
     - +1.747
     - 0.531
     - +0.248
     - -0.282
   * - ``res_signal[2]``
     - 2 ``clkdlybuf4s50_1``
     - 1.507
     - +1.847
     - 0.526
     - +0.206
     - -0.320
   * - ``res_signal[3]``
     - 2 ``clkdlybuf4s50_1``
     - 1.513
     - +1.805
     - 0.527
     - +0.217
     - -0.310
   * - ``res_valid`` into ``port_valid``
     - 2 ``dlygate4sd3_1``
     - 2.385
     - +1.256
     - 0.710
     - +0.219
     - -0.491
   * - ``res_valid`` into ``ready_q``
     - the three shared cells, 2 ``dlygate4sd3_1``, 1 ``clkbuf_1``
     - 2.554
     - +0.849
     - 0.762
     - +0.274
     - -0.488
   * - ``res_first``
     - 2 ``clkdlybuf4s50_1``
     - 1.546
     - +1.824
     - 0.542
     - +0.218
     - -0.324
   * - ``res_last`` into ``port_last``
     - 2 ``dlygate4sd3_1``, 1 ``clkbuf_1``
     - 2.580
     - +1.426
     - 0.765
     - +0.202
     - -0.563
   * - ``res_last`` into ``ready_q``
     - the three shared cells, 2 ``dlygate4sd3_1``, 1 ``clkbuf_1``
     - 2.554
     - +0.866
     - 0.762
     - +0.285
     - -0.477
   * - ``res_packet``
     - 1 ``dlygate4sd3_1``
     - 1.195
     - +1.499
     - 0.358
     - +0.213
     - -0.145

The 0 ns minimum asks nothing of the bank's hold timing. Its outputs may
change at the very edge at the pin, and the block absorbs its own clock
insertion at ff, its hold time and the 0.05 ns uncertainty. Without the cells
every residual input would miss hold at ff, by up to 0.563 ns (``res_last``
into ``u_input.port_last``).

A larger minimum input delay, agreed with the bank, means that the bank's
outputs keep their old value for at least that long after the clock edge at
the block's pin, and that time no longer has to come from delay cells. The
next table estimates how many cells could go, longest first, while every hold
path at ff keeps the hold repair's margin of 0.15 ns, and what the residual
inputs would gain in setup slack at ss. These are estimates derived from the
timing of run r36, not a re-run. Each path's slack is moved by the delay of
the cells taken out, whereas a new hold repair would place and size its cells
anew, and removing a cell also changes the load and slew of its neighbours.

.. list-table:: Estimate for a larger minimum input delay on the residual inputs (from run r36, ns)
   :header-rows: 1
   :widths: 22 26 30 22

   * - minimum input delay
     - delay cells that can go (of 48)
     - worst setup slack of the residual inputs at ss
     - gain at ss
   * - 0 (as constrained)
     - 3
     - +1.038
     - +0.189
   * - 0.5
     - 31
     - +2.209
     - +1.360
   * - 1.0
     - 48
     - +2.618
     - +1.769
   * - 1.5
     - 48
     - +2.618
     - +1.769

Even at 0 ns three cells are more than the margin needs. From 0.713 ns on
(0.563 ns and the margin) every cell can go, and the worst residual path is
then ``res_q[5]`` into ``u_input.port_q[5]`` at +2.618 ns. The block's worst
setup slack would not gain at all, however. It is set by ``res_ready``
(+0.138 ns), whose budget the minimum input delay does not touch.

``make port-figures`` writes these figures and those of the next section to
``port_figures.txt`` in the checks' build folder, with one timing session for
each corner (``CHECK_ODB`` and ``PORT_SPEF_DIR`` name the layout and its
extraction). On the layout of run r36 its slacks agree with sign-off's for
the same paths within 2 ps.

scan_en timing
--------------

``scan_en`` drives the SCE pin of every scan flip-flop and the test enable
(SCE) of every clock gate (``sdlclkp``). The flip-flops' tree starts at the
south pin with a delay cell (``scan_en_delay``, a ``dlygate4sd3_1``),
followed by six levels of buffers, built as ``buf_16`` above ``buf_4``
leaves. The clock-tree stage repairs the ``test_mode`` net alone and leaves
this tree as it was built, because a repair there brings ``scan_en`` to the
nearest flip-flops earlier and takes away the hold margin at the clock pin's
edge (see below). The repair after global routing then resizes the tree and
adds buffers to it. The 74 clock gates have a branch of their own, built at
the clock-tree step and kept from repair. It starts at the pin with a
``clkdlybuf4s50_2`` and carries ``scan_en`` on ``buf_16`` repeaters to
``buf_8`` leaves beside the gates (Sulafat-TRK floorplan, Clocking).

The functional mode holds ``scan_en`` at 0. The shift mode times it as a port,
like the other test pins. It may change up to 20 ns after a clock edge and at
the earliest right at it, counted from the mean arrival of the clock at its
registers. It is timed against core_clk and against obs_clk, since it reaches
registers of both.

.. list-table:: scan_en in the shift mode, sign-off slack (run r36, ns)
   :header-rows: 1
   :widths: 20 9 12 12 47

   * - pins
     - count
     - setup at ss
     - hold at ff
     - worst hold pin
   * - core_clk flip-flops
     - 7,784
     - +21.607
     - +0.701
     - ``u_spectral.count2[4]``
   * - core_clk clock gates
     - 74
     - +23.476
     - +0.803
     - ``u_fft.u_stage1.g_word[23].u_clock_gate.u_icg``
   * - obs_clk flip-flops
     - 237
     - +21.572
     - +1.441
     - ``u_fifo.u_read.entry_data[3][14]``

The 74 clock gates are the 11 unit gates and the FFT's 63 word gates.
``scan_en`` also reaches the chip selects of the SRAMs (12 pins). Its worst
setup slack there is +18.685 ns (``csb1`` of the FIFO RAM), and the chip
selects' hold slack at ff is +0.548 ns or more, whatever the start point.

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
extraction with that figure (run r24). The delay cell ahead of each tree was
added for this.

.. list-table:: scan_en from the clock edge at the clock pin, setup at ss_100C_1v60 (run r36, ns)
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
     - ``u_input.port_last``
     - 6.377
     - 1.514
     - 0.534
     - 5.397
   * - core_clk clock gates
     - 74
     - ``u_fft.u_clock_gate.u_icg``
     - 3.688
     - 0.602
     - 0.442
     - 3.529
   * - obs_clk flip-flops
     - 237
     - ``u_fifo.u_read.entry_last[0]``
     - 5.742
     - 0.895
     - 0.585
     - 5.432

.. list-table:: scan_en from the clock edge at the clock pin, hold at ff_n40C_1v95 (run r36, ns)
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
     - ``u_spectral.count2[4]``
     - 1.356
     - 1.061
     - -0.096
     - +0.391
   * - core_clk clock gates
     - 74
     - ``u_fft.u_stage1.g_word[23].u_clock_gate.u_icg``
     - 1.159
     - 0.707
     - -0.041
     - +0.493
   * - obs_clk flip-flops
     - 237
     - ``u_fifo.u_read.entry_data[3][14]``
     - 1.433
     - 0.398
     - -0.095
     - +1.130

So ``scan_en`` must settle 5.397 ns before the core_clk edge at the core_clk
pin, and 5.432 ns before the obs_clk edge at the obs_clk pin. It may change
at the edge itself, and then reaches every pin at least 0.391 ns after that
pin's own edge at ff. The core_clk figure is now set by the scan flip-flops,
at an input register of the residual port (``u_input.port_last``), whose
clock comes early. The clock gates need only 3.529 ns on their own branch.
In release 1.4 (run r31) the FFT's gate had needed 10.357 ns, behind a chain
of 19 cells that repair had added on the old net.

A scan capture at the functional period is not timed by either mode. The
functional mode holds ``scan_en`` at 0, and the shift mode runs both clocks at
50 ns. At the functional core_clk period of 12.5 ns the figures above leave
``scan_en`` 7.103 ns after a core_clk edge to change (12.5 ns less 5.397 ns),
and at obs_clk's 20 ns they leave 14.568 ns. The chip's test logic has to be
timed to them by hand.

The hand-off's Liberty views model the functional mode only, so they give no
arc for ``scan_en``. The chip times it from the figures here, or on the
netlist with the shift mode's stand-alone SDC.

Timing model
------------

The Liberty views model the functional mode at the three sign-off corners,
with core_clk at 12.5 ns. Sign-off timed both modes at each corner with
extracted parasitics of the same corner.

.. list-table:: Corners (sign-off's timing, run r36, func mode)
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
     - +0.138
     - +0.641
   * - tt_025C_1v80
     - nom
     - clock slew
     - +1.648
     - +0.314
   * - ff_n40C_1v95
     - min
     - hold
     - +2.231
     - +0.172

The worst setup path at every corner is ``res_ready``. The worst register
path at ss keeps +0.737 ns (into the FFT's second multiplier). The shift
mode has no view. Sign-off's timing gives it setup +5.435 ns at ss (the
reset bound from ``core_rst_n`` to the spectral unit's clock gate) and hold
+0.124 ns at ff (``res_ready``), and the chip times it on the netlist with
the shift mode's stand-alone SDC. Release 1.4 (run r31) signed off at
13.333 ns with setup +0.657 ns and hold +0.171 ns in the func mode.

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
setup and the ss view for hold. On the layout of run r36 the flat figures
agreed with sign-off within 0.1 ps for setup and for hold, in both modes,
and the views with the flat figures within 0.7 ps (ss) and 0.6 ps (ff).

.. list-table:: Port hold slack at ff_n40C_1v95 from the hand-off files (ns, run r36)
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - func
     - shift
   * - ``res_ready``
     - +1.0075
     - +0.1238
   * - worst residual input
     - +0.1943
     - +1.0780
   * - ``obs_ready``
     - +0.2394
     - +0.2394
   * - worst observable output
     - +0.2578
     - +0.2578

The kit's SRAMs have a typical view only, which the set-up scales to each
corner with a derate (late 2.00 at ss, early 0.59 at ff, Sulafat-TRK set-up,
section SRAM derate). Every figure that rests on a path into or out of an
SRAM is therefore an estimate. The port arcs are not among them, because no
port path passes through an SRAM. The residual inputs end at flip-flops of
the input unit, ``res_ready`` leaves from one, and the observable port is
served by the FIFO's four output registers. The estimates are the block's
internal paths through its six SRAMs, among them the FIFO RAM's read into
its wrapper register on obs_clk (+7.10 ns at ss in run r36), a view's
minimum period wherever such a path sets it, and the power and IR drop, for
which the SRAMs are counted at the 3 mW and 4 mW of the specification.

The four-lane level, sulafat_trk4
---------------------------------

``sulafat_trk4`` is the block at ``LANES`` = 4, for soundings with more rays
than three lanes resolve. Its ports, edges, clocks, resets, modes, scan
chains and SRAMs are the base's, by name, and so are its port budgets. It is
not released: in run r38 its standard cells took 42.628 mW against their
42.5 mW bound, and one scan input's hold at ff stood at +0.149 ns against the
flow's 0.15 ns (runs/derivative_r38.rst). Every figure below is run r38's.

.. list-table:: What differs from sulafat_trk (run r38)
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - sulafat_trk
     - sulafat_trk4
   * - record (1 + 3L words)
     - 10 words
     - 13 words
   * - largest records in the FIFO
     - 25
     - 19
   * - association's match, peak by peak (P+1 to P+L)
     - T+116 to T+118
     - T+116 to T+119
   * - status words written (P+L+3 to P+3L+2), last word into the FIFO
     - T+121 to T+126
     - T+122 to T+129
   * - block latency, workload run (at most 180)
     - 151 cycles
     - 159 cycles
   * - die
     - 2499.98 x 1673.76 um
     - 2530.80 x 1695.52 um
   * - residual port pins, west edge (y)
     - 600.1 to 696.7 um
     - 964.6 to 1164.5 um
   * - observable port pins, east edge (y)
     - 1095.1 to 1142.7 um
     - 1116.9 to 1164.5 um
   * - scan outputs, south edge (x)
     - 200.33 to 2,331.51 um
     - 375.59 to 2,383.03 um
   * - residual inputs: setup at ss, hold at ff
     - +0.846, +0.200 ns
     - +0.723, +0.217 ns
   * - ``res_ready``: setup at ss, shift-mode hold at ff
     - +0.138, +0.105 ns
     - +0.199, +0.124 ns
   * - core_clk at its registers, ss
     - 1.619 to 2.811 ns
     - 1.765 to 2.658 ns
   * - ``scan_en`` settle before a core_clk / obs_clk edge
     - 6.719 / 8.347 ns
     - 5.014 / 6.359 ns
   * - ``scan_en`` hold at the clock pin's edge, ff
     - +0.433 ns
     - +0.415 ns
   * - standard cells' power, workload at ss (SRAMs at the limits' figures)
     - 39.283 mW (bound 39.36)
     - 42.628 mW (bound 42.5)

The cycles follow the formulas of the Sulafat-TRK control section with
L = 4. The residual figures are sign-off's for ``res_ready`` and the class
script's for the inputs. The pins of sulafat_trk4 are in
doc/integration_pins_trk4.rst, generated from its LEF of run r38. Its
hand-off is written by ``make handoff LEVEL=sulafat_trk4`` into
``build/sulafat_trk4/flow/handoff/``.

In both levels the SRAM chip selects set ``scan_en``'s settle figure. They
take ``scan_en`` through a gate of each SRAM wrapper, on a net that the tree
step's repair buffers, and were not built on purpose, since the figure leaves
5.78 ns of the 12.5 ns period on the base. The flip-flops and clock gates
need less (the table of scan_en timing above gives the base's r36 figures
without the chip selects).

Parts run at 75 MHz
-------------------

A chip that runs core_clk at 75 MHz (13.333 ns) takes the same layout, with
the residual port's budgets still at 8.7 ns, which leaves the block 4.633 ns
at each end of the port. S9-6 at 13.333 ns is release 1.5's layout (trial S9-6's build, whose
layout digest is run r36's) timed with core_clk at 13.333 ns, in both modes
at the three corners and with sign-off's extraction. Only sign-off's slack and
clock checks were run at that period, and both passed.

.. list-table:: Worst slack at 13.333 ns against 12.5 ns (sign-off's timing, ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - mode, corner and check
     - S9-6 at 13.333 ns
     - run r36 at 12.5 ns
     - difference
   * - func, ss_100C_1v60, setup
     - +0.971
     - +0.138
     - +0.833
   * - func, tt_025C_1v80, setup
     - +2.481
     - +1.648
     - +0.833
   * - func, ff_n40C_1v95, setup
     - +3.064
     - +2.231
     - +0.833
   * - func, ss_100C_1v60, hold
     - +0.641
     - +0.641
     - 0
   * - func, tt_025C_1v80, hold
     - +0.314
     - +0.314
     - 0
   * - func, ff_n40C_1v95, hold
     - +0.172
     - +0.172
     - 0
   * - shift, ss_100C_1v60, setup
     - +6.268
     - +5.435
     - +0.833
   * - shift, ff_n40C_1v95, hold
     - +0.124
     - +0.124
     - 0

Every worst setup path gains the whole 0.833 ns between the two periods.
In the func mode it is ``res_ready`` at every corner, whose budget counts
from the edge at the pin, and in the shift mode it is the reset bound of one
core_clk period. Hold does not change, so ``res_ready``'s shift-mode hold
stays at +0.124 ns. At 75 MHz the block keeps +0.971 ns of setup at ss,
where release 1.4 kept +0.657 ns (run r31). The power and IR drop figures
above were analyzed at 80 MHz only. The hand-off's SDC files carry 12.5 ns,
and no view was written or checked at 13.333 ns.

Test
----

``scan_en`` and ``test_mode`` are both low in functional operation. In shift
mode both are high. There are eight chains: ``scan_in[0]`` to ``scan_in[6]``
and the matching outputs on core_clk, ``scan_in[7]`` and ``scan_out[7]`` on
obs_clk. The SRAMs are deselected while ``scan_en`` is high, so shifting never
writes them, and every clock gate is open. With ``test_mode`` high the reset
synchronizers pass the port resets straight through. The longest chain holds
1,123 flip-flops (chain 6 in run r36), so a full load takes 1,123 shift
cycles. The length of each chain is in the Sulafat-TRK floorplan, section
Scan chains.

Metal-only changes
------------------

Release 1.5 carries 1,020 spare cells in 68 clusters (run r36), all of them
free, so that a late change can be made in metal alone once the chip's base
masks are made (the floorplan document's Spare cells section gives the mix and
the reasons, and ``sulafat_trk_spares.csv`` lists them). The clusters follow
the reach and the spread of the logic, with 37 on the band grid and 31 outside
it in run r36. Release 1.4 carried 990 in 66 clusters (run r31). The procedure
below is the one that made release 1.2, the settings-changed flag (index 0x07
of the interface's settings table) on release 1.1's routed layout, in release
run r24. Commit 66b9caf is the worked example: it holds the change's folder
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
the scan chains, on chain 4 in run r36.

A change that needs more than the nearby spares, or any new cell, is not a
metal-only change and takes a new placement, which moves the clock tree.
