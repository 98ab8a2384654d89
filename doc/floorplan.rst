Sulafat-TRK floorplan
=====================

Sulafat-TRK is one flat block with six SRAMs, two clocks and about 45,500
cells at ``LANES`` = 3 (45,473 after synthesis for release 1.3, 8,021 of them
registers). Data flows from the residual port on the west edge to
the observable port on the east edge, and the floorplan follows it: the logic
sits in a central band, west to east, between a row of SRAMs along the south
edge and a row along the north edge. The SRAMs block met1 to met4 and met5
carries power only, so no signal crosses a SRAM; every signal that reaches one
comes through a channel.

The floorplan is written by ``flow/floorplan.py`` from the synthesized
netlist. It finds each SRAM by its master and its hierarchy (``u_window``,
``u_spectral`` with ``even`` or ``odd``, ``u_assoc``, ``u_lanes``,
``u_fifo``), sizes the core, places the rows and writes the Tcl that the flow
runs (``macros.tcl``, ``pins.tcl``) with the outline (``floorplan.mk``).

Outline
-------

The core is sized at 45% utilization, counting standard cells and SRAMs over
the core area as sign-off does, at an aspect of 3:2, wider than tall. Flip-flops
are counted at the area of their scan twins, because the scan step swaps them
in after the floorplan. Until RTL freeze the outline followed each new
netlist. Since then the script holds the frozen core (``FROZEN_CORE``, 2479.98 x
1653.76 um inside a 10 um margin) and reports the utilization of each netlist
in it, 44.9% to 45.0% for the netlists after the freeze.

.. list-table:: Outline from the netlist at LANES = 3 (runs r06 to r15)
   :header-rows: 1

   * - Item
     - Figure
   * - standard cells (scan twins counted)
     - 513,068 um2
   * - SRAMs (four 256x32, two 512x32)
     - 1,331,927 um2
   * - core
     - 2480.0 x 1653.8 um
   * - utilization planned
     - 45.0%
   * - die
     - 2500.0 x 1673.8 um (core plus 10 um)
   * - utilization after placement (taps, buffers and repair included)
     - 48.0%
   * - utilization after routing (sign-off's figure, run r15)
     - 48.6%

If the rows of SRAMs with their channels were wider than the core, the script
would widen the core at 3:2 and say so (``widened`` in ``floorplan.json``);
at 46,000 cells they fit.

SRAM rows
---------

The bottom edge of each SRAM carries most of its pins (din0, dout0, wmask0,
clk0, the low bits of addr0 and the high bits of addr1), so it faces the band.
The south row is therefore mirrored (MX) and the north row is upright (R0).
The top edge (dout1, clk1, addr1[0]) then faces the core edge, the left edge
carries the rest of addr0 with csb0 and web0, and the right edge csb1 and the
middle bits of addr1.

.. list-table::
   :header-rows: 1

   * - RAM
     - Instance
     - Row
     - Orientation
     - Lower left (um)
   * - window
     - ``u_window.u_ram.u_macro``
     - south, west end
     - MX
     - 69.92, 72.50
   * - spectral even
     - ``u_spectral.u_ram_even.u_macro``
     - south
     - MX
     - 609.50, 74.16
   * - spectral odd
     - ``u_spectral.u_ram_odd.u_macro``
     - south
     - MX
     - 1352.86, 74.16
   * - track status
     - ``u_assoc.u_ram.u_macro``
     - north, middle
     - R0
     - 740.14, 1204.10
   * - track carrier
     - ``u_lanes.u_ram.u_macro``
     - north, middle
     - R0
     - 1279.72, 1204.10
   * - FIFO
     - ``u_fifo.u_ram.u_macro``
     - north, east end
     - R0
     - 1949.94, 1204.10

Because every edge of a SRAM has pins, each keeps a channel of 60 um with rows
on every side, the side towards the core edge and the east side of the FIFO
included, and 60 um between neighbours. The signals of the outer edge (dout1,
addr1[0]) are registered in that channel and reach the band through the gaps.
Each top edge is placed 0.8 um above a multiple of 6.9 um, where routing over
SRAMs came through on this kit; the placer then snaps the pins to the track
grid, which moves the edges up by 0.4 to 0.6 um. No SRAM is flush with the
core edge, because no strip of rows beside one is under 14 um (the distance
that still takes a tap).

The track RAMs sit either side of the middle of the core, next to the
association and the lanes, which are their only users. The band between the
rows is 593 um high (y from 551 to 1144 um) and holds, west to east, input and
configuration, window, FFT, spectral, association, lanes and output.

Keep-outs
---------

Each SRAM has a halo of 4 um in which no row is kept. Soft blockages cover the
last 120 um of each channel between two SRAMs where it opens into the band, so
that global placement does not pack logic into the channels, which the global
router has to cross. With 30 um the placer packed logic just below them and
global routing was tightest there (run r04). A second soft blockage covers the
mouth itself, 100 um into the band and 60 um past each side of the channel,
since the wires that leave a channel turn along the band right there. Without
it, and with the logic packed up to the SRAM edges at a placement density of
0.50, global routing of r20 overflowed at those mouths and below the track
RAMs' pin edges (runs/closure_r21_r22.rst). Placement now aims at a density of
0.42 and ends at 5% density overflow, which spreads the logic into the east
third of the band. The detailed placer may still use the blocked rows.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west, facing the band
     - ``core_clk`` at the middle of the edge, ``core_rst_n``, ``res_valid``,
       ``res_ready``, ``res_i[7:0]``, ``res_q[7:0]``, ``res_signal[3:0]``,
       ``res_first``, ``res_last``, ``res_packet``
     - met3
   * - east, facing the band
     - ``obs_clk`` at the middle of the edge, ``obs_rst_n``, ``obs_valid``,
       ``obs_data[31:0]``, ``obs_last``, ``obs_ready``
     - met3
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - met2

The clock pins and the scan outputs are placed by hand, the other pins by the
flow within their edge and range, after the scan chains are stitched. The scan
inputs land near the starts of their chains. Each scan output is placed on the
south edge straight below the last flip-flop of its chain, which is found
through the output buffer that the stitch step puts between them
(``flow/floorplan.py``). The pin then draws that buffer to the chain's end.
The stitch step never ends a chain on a port register, which would be pulled
to its own port once the pins are placed, or on a synchronizer flip-flop. The
later placement steps still move the last flip-flop, by 4 to 128 um along the
edge in run r25.

.. list-table:: Scan pins on the south edge (run r25)
   :header-rows: 1

   * - Chain
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Last flip-flop
     - Its place, x and y (um)
   * - 0
     - 59.11
     - 208.61
     - ``u_window.u_ram.rdata_b[1]``
     - 269.6, 492.3
   * - 1
     - 227.47
     - 443.21
     - ``u_window.request2_taper[5]``
     - 414.0, 503.2
   * - 2
     - 487.83
     - 849.39
     - ``u_spectral.im_low1[14]``
     - 783.4, 503.2
   * - 3
     - 923.91
     - 1,172.31
     - ``u_spectral.u_ram_even.rdata_b[22]``
     - 1,105.4, 49.0
   * - 4
     - 1,262.47
     - 1,470.85
     - ``u_input.smp_i[5]``
     - 1,466.9, 527.7
   * - 5
     - 1,474.07
     - 1,632.31
     - ``u_lanes.delay_q[10]``
     - 1,597.6, 500.5
   * - 6
     - 1,684.75
     - 2,107.49
     - ``u_fifo.u_read_gray_sync.gray_out[6]``
     - 2,092.1, 1,069.0
   * - 7
     - 2,093.23
     - 2,425.81
     - ``u_fifo.u_read.returning``
     - 2,297.7, 1,126.1

``scan_en`` is at x = 1,033.39 um and ``test_mode`` at x = 2,087.71 um. Chains 0
to 5 end just above the south SRAM row or in its channel. Chain 6 ends among
the FIFO's core_clk registers, and chain 7 (obs_clk) lies wholly in the
north-east, so their outputs still have long wires.

Up to release 1.1 all eight scan outputs stood together at the middle of the
south edge (x = 1,247 to 1,253 um in r20 and r22), because the stitch step
creates each output buffer without a place and the pin placer saw no pull
towards the chain's end. Placing the pins at the ends was tried then and
dropped, since it changed the global placement and the reset path of the shift
mode (``core_rst_n`` to the window RAM's clock gate, bounded at one core_clk
period, then 13.3 ns) missed by 1.16 ns. The flow repaired the functional mode only and never saw that path
(runs/closure_r23.rst). Every stage that sizes cells now repairs setup and then
hold in both modes, and in run r25 the shift mode's worst setup path is that
reset bound, at +5.993 ns (``core_rst_n`` to the window unit's clock gate,
sign-off's timing at ss).

Power grid
----------

The grid is ``flow/pdn.tcl``. Standard cells get met1 rails along every row,
met4 straps of 1.6 um at a pitch of 27.14 um and met5 straps of 1.6 um at a
pitch of 27.2 um. The met5 straps are the block's power pins (VDD and VSS), so
the top connects on met5. The SRAMs' own rings (vccd1 and vssd1, on met3 and
met4 inside the macro) are tied to VDD and VSS, and a macro grid joins the
ring's met4 sides to the met5 straps that cross each SRAM. Signals stay on met1
to met4.

Sign-off feeds each rail over its met5 pins and analyzes the drop at the power
of the testbench's workload, at ss with the SRAMs at 3 mW (256x32) and 4 mW
(512x32). The routed layout of release 1.3 (run r25) draws 82.0 mW and drops
0.79 mV (0.05%) on VSS, against the 2% that the specification allows
(release 1.1, run r23: 83.6 mW and 0.80 mV).

Clocking
--------

``core_clk`` enters at the middle of the west edge and ``obs_clk`` at the
middle of the east edge. ``obs_clk`` serves only the read side of the FIFO and
the output, at the east end of the band and in the FIFO's channel, and its
tree is the builder's own. Each core_clk unit and lane has its own clock gate
(``sdlclkp`` behind ``trk_clock_gate``), the lane unit a second one for its
carrier bits, and behind the FFT's gate each word of its delay lines has one
more, 75 gates in all at ``LANES`` = 3 (76 in ``sulafat_trk4``). Every gate's test enable is
``scan_en``. Until the trees are built, timing uses ideal clocks. After the
tree, the constraints are read again (``flow/post_cts.tcl``), so that the port
budgets count from the mean clock arrival, and the timing is repaired once
more.

The residual port is timed from the clock at the pin. At 12.5 ns its 8.7 ns
budgets leave 3.8 ns from the clock root to the pin, and 3.4 ns after the
0.4 ns setup uncertainty, so every nanosecond of insertion delay ahead of
``res_ready``'s register comes off what its data path may take. The ready
flip-flop ``u_input.ready_q`` is therefore held in a region of 40 x 60 um at
the west edge, level with the ``res_ready`` pin (``flow/port_region.tcl``,
before global placement).

Trunk
~~~~~

We build the top of the core_clk tree ourselves before the tree builder runs
(``flow/clock_trunk.tcl``). Two inverters keep the clock's sense at the gates:
the root beside the pin, and the middle inverter at the centroid of all
core_clk sinks, gated ones included. The unit gates without a branch and the
three taps stand around the middle inverter, so its net stays short and every gate without
pads sees the clock at the same time whatever the placement.

.. list-table:: core_clk trunk
   :header-rows: 1

   * - Stage
     - Cell
     - Place
     - Drives
   * - root
     - ``inv_16``
     - beside the core_clk pin
     - one net along the band to the middle and branch inverters
   * - middle
     - ``clkinv_8``
     - centroid of all core_clk sinks
     - the unit gates without a branch, and the three taps
   * - branch
     - ``clkinv_8``
     - on the root's way to the middle, level with its gate; for gates
       beyond the middle, one shared inverter at the end of the way
     - a unit gate whose registers lie over 600 um from the middle (the
       FFT's and the window's; in ``sulafat_trk4`` also the four lane gates,
       which lie beyond the middle and share their inverter), placed at the
       middle of its registers
   * - unit gates
     - ``sdlclkp_4``
     - beside the middle inverter, or on a branch
     - the builder's tree of their registers, and the FFT's word gates
   * - word gates
     - ``sdlclkp``
     - middle of their word's registers
     - two ``clkbuf_16`` beside the gate, one for each half of the word
   * - ungated tap
     - ``clkbuf_16``
     - beside the middle inverter
     - the builder's tree of the ungated registers and of the clock pins of
       the track-status, track-carrier and FIFO RAMs
   * - residual tap
     - ``clkbuf_16``
     - beside the middle inverter
     - the builder's tree of the residual port's 24 input registers
   * - ready tap
     - ``clkbuf_16``
     - beside the middle inverter
     - ``u_input.ready_q`` alone

The builder gets only the nets below the unit gates and the taps, with
``obs_clk``, and leaves the trunk alone. The trunk cells are dont_touch,
because the flow's inverter repair otherwise copies the middle inverter out
to each gate. The nets behind the word gates are not given to the builder,
which then balances each word's branch, gate and buffers included, against
the rest of the FFT's tree. The builder's trees are built of inverters alone.

The builder balances each tree below a gate or tap on its own, so a small or
compact tree comes out earlier than the FFT's, whose registers span the west
third of the band. ``flow/clock_balance.tcl``, at the start of the post-tree
step, therefore puts ``clkbuf_2`` pads (about 0.18 ns each) between the middle
net and each early gate or tap until its latest register is within one pad of
the latest register of the clock. A pad that would make its tree the latest
is taken out again. The pads are judged on placement parasitics. In the ECO
stage, on the extracted wires, a padded gate or tap whose latest register
comes out over the latest unpadded one loses pads until it no longer does
(``flow/clock_rebalance.tcl``). The two taps of the residual port follow
rules of their own.

Residual port
~~~~~~~~~~~~~

The two ends of the residual port want the clock at opposite times, which is
why each has its own tap.

Each input is timed from the clock root with a minimum input delay of 0 ns.
At ff its data must therefore take longer to reach the input register than
the clock does, and the delay cells that make up the difference cost about
three times their ff delay at ss, where the input has little time to give.
The residual tap gets no pad, so its 24 registers (``u_input.port_*``) are
clocked early, and fewer delay cells are needed. Sign-off's configuration
lists them under ``[[timing.offset]]`` with that reason. Their paths into the
core are timed in both modes like any other. ``make clock-insertion`` reports
them apart from the rest and fails when they spread over 50 ps.

``res_ready`` is the other way round. Its setup at ss counts from the clock
root, but in the shift mode its hold at ff counts from the mean clock
arrival, so a ``ready_q`` clocked far ahead of the mean misses that hold. A
hold buffer on its data path would cost about three times its ff delay in
setup at ss, so the hold is taken from the clock instead, and ``ready_q`` is
clocked as late as its setup allows. The ready tap takes pads while ``res_ready``'s setup on
placement parasitics stays over 0.10 ns, and the pad that takes it under is
taken out again. In the ECO stage the ready tap loses pads, last first, only
while the extracted setup is negative, and it is not weighed against the
latest unpadded tree. ``ready_q`` is also listed under ``[[timing.offset]]``,
and ``make clock-insertion`` reports its arrival against the mean.

The data side of ``res_ready`` is kept short (``flow/post_detail_place.tcl``).
``ready_q`` drives only the port buffer beside the pin, and its loads inside
the block hang from a buffer of their own (``ready_inside_buffer``). Repair
keeps off the port buffer and the nets on either side of it. After the
placement repairs ``ready_q`` is set to ``sdfrtp_1``, the drive with the least
clock-to-output into that light load.

Clock gates' test enables
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis drives the gates' test enables from ``scan_en`` through two
inverters, which hang as one load on a leaf of the stitched ``scan_en`` tree
(Scan chains, below). Nothing times that net in the functional mode, and the
shift mode leaves it a lot of slack, so repair had buffered it for its load
alone, into a chain of 19 cells ahead of the FFT's gate in run r31. At the tree
step, once the gates stand where the trunk put them, ``flow/scan_enable.tcl``
takes the enables off that net and builds a branch of ``scan_en`` for them
alone. Leaves of at most 8 gates within 300 um hang under a ``buf_8``, and at
most 3 of those under each ``buf_16`` above them, each buffer at the middle of
its loads. A net above the leaves whose loads spread over more than 1,000 um
gets a further ``buf_16`` half way to its far half, which then hangs from it:
on ``sulafat_trk4``'s wider die one such net took 0.505 ns at ss against the
0.5 ns limit (trial S10-D3), and none of the base's spreads that far.
``buf_16`` repeaters at most 700 um apart carry ``scan_en`` from
the south edge, round a SRAM that stands in the way, to the top of the
branch. A ``clkdlybuf4s50_2`` at the pin gives the hold that a tester needs
when it changes ``scan_en`` at the clock edge at the block's pin.

The cells that repair had left on the old net are taken out, and every cell
and net of the branch is dont_touch from then on. Its names stay clear of
``scan_en_*``, which the global-route hook frees for its repair of the test
pins, so nothing resizes the branch later, and the step stops if a slew on it
is over the repair's margin of the limit at ss. On the placement of trial S9-1
the branch took the time for which ``scan_en`` must settle before the
core_clk edge at the gates from 5.832 ns to 3.568 ns at global route.

Release 1.5
~~~~~~~~~~~

Release 1.5 runs core_clk at 12.5 ns with the residual port's budgets left at
8.7 ns, so ``res_ready`` has 0.833 ns less from the clock root to its pin than
at 13.333 ns. Release 1.4 clocked all 25 residual-port registers from one tap,
padded like the others but kept at 0.55 ns of ``res_ready`` setup on
placement parasitics. That tap could not serve both ends. Each pad cost
``res_ready`` setup and the inputs more delay cells for their hold, and
taking pads out cost ``res_ready``'s shift-mode hold, which hold repair then
put back as delay on its data side. In trial S9-1 ``res_ready``'s shift hold
was -0.060 ns at global route. With the two taps,
``sdfrtp_1`` and the kept data path above, trial S9-2 had ``res_ready`` at
+0.138 ns setup and +0.084 ns shift hold on the extracted layout, and
sign-off's timing checks passed with setup +0.151 ns and hold +0.139 ns.

Hold repair also keeps nothing past its margin now, at every stage and in the
ECO stage, and the flow's stock repair after global routing is skipped. In
run r31 that stock repair put 33 delay cells (20.9 ns at ss) on the residual
inputs, and the ECO stage added 461 hold cells where 3 ends missed the
margin. Trial S9-4 added 0, 102, 4 and 61 hold cells at placement, the clock
tree, global route and the ECO stage (run r31: 0, 103, 44 and 461), and its
residual inputs had +1.26 ns of setup on the extracted layout (trial S9-2:
+0.36 ns).

Earlier releases
~~~~~~~~~~~~~~~~

Up to release 1.1 the builder placed the gates itself, and the latest pin
followed the level at which it hung the large gates (2.60 to 3.02 ns over the
placements of runs r21 and r22, runs/closure_r21_r22.rst). Release 1.3 brought
the trunk, with every gate at the middle and a tap for the residual port, and
its latest pin was 2.783 ns in run r25, with the residual-port registers
within 49 ps (runs/closure_r25.rst, which also gives the trunk on five other
placements). Release 1.4 added the word gates, the branches and the ECO
stage's second look at the pads. One buffer for a word's 34 to 48 registers
gave them a clock slew of up to 289 ps at tt (trial S7-20), against
sign-off's 150 ps. With two buffers a word, and a placement weight of 4 on
the nets behind the word gates (``flow/net_weights.tcl``), release run r31
has 135.8 ps, its core_clk pins at 2.249 to 2.574 ns and its residual-port
registers within 16 ps (runs/closure_r31.rst).

Scan chains
-----------

Every flip-flop is a scan flip-flop. The flow swaps them after the floorplan
(``flow/scan_swap.tcl``, keeping each register's name) and stitches the chains
by location after the first global placement (``flow/scan_stitch.tcl``). The
core_clk flip-flops are split into seven strips of equal count from west to
east. Within a strip the chain runs up and down columns about 50 um wide, so
it starts and ends near the south edge, where its ports are. The RTL ties the
scan outputs low, and stitching replaces each tie with a buffer from the
chain's last flip-flop.

The first stage of each synchronizer is stitched right ahead of its own
second stage and travels with it through the ordering. Its Q then feeds that
one flip-flop alone, through D and SCD, in shift as in functional operation.
A first stage may be metastable when its input changes, and with any other
load on its Q that value would reach a second flip-flop without a second
stage. ``make sync-stitch`` checks every synchronizer stage of the layout's
netlist and fails when one feeds anything besides its next stage. The 23
stages of run r25 pass, and release 1.1 (run r23) fails it on 19 of the 23.

.. list-table:: Chains at LANES = 3 (run r25)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0, 1, 2, 4, 5
     - core_clk
     - 1,110 each
   * - 3
     - core_clk
     - 1,111
   * - 6
     - core_clk
     - 1,123
   * - 7
     - obs_clk
     - 237

The strips are counted without the 12 first stages of the core_clk
synchronizers, and these then join the chain of their second stages. All of
those lie in the FIFO and the core reset synchronizer at the east end of the
core_clk flip-flops, so chain 6 is 12 longer than the rest.

In release 1.3 the settings-changed flag (``u_config.settings_changed``) is an
ordinary register of the configuration unit, swapped and stitched like any
other. In run r25 it sits on chain 5 between ``u_config.opcode[1]`` and
``u_spectral.pk_ctx[52]``. In release 1.2 it was the spare ``sdfrtp_2`` of
cluster c17, spliced into chain 3 in metal (Spare cells, below).

``scan_en`` drives about 8,100 loads, the scan-enable pins and the clock
gates' test enables among them. The stitch step gives it a buffer tree by
location: loads are split at the median of the wider side into groups of at
most 16 under a ``buf_4``, then into groups of at most six under a ``buf_16``,
until one root is left, which stands on the south edge where the pin is
placed next. At LANES = 3 the tree has six levels. A delay cell
(``scan_en_delay``, ``dlygate4sd3_1``, about 0.43 ns at ff and 1.2 ns at ss)
stands between the pin and the root. A tester may change ``scan_en`` at the
clock edge at the block's pin, and at ff the tree alone reached a scan-enable
pin only 0.042 ns after that pin's own clock edge (run r23). With the delay
cell the least margin is +0.445 ns (run r25, ``make port-figures``). From
release 1.5 the clock gates' test enables leave this tree at the clock-tree
step, for a branch of their own (Clocking, Clock gates' test enables).

The functional mode holds ``scan_en`` at 0, where repair neither sees the slew
of its nets nor keeps its buffers. The tree is therefore dont_touch until the
repair after global routing, which lifts the case analysis of both test pins
for one pass and resizes the tree for the placement it then has
(``flow/post_global_route.tcl``). The delay cell stays dont_touch, because
repair would size it away. The shift mode times ``scan_en`` as a port against
both clocks, and the repair in that mode sees its paths (Sulafat-TRK
integration notes, scan_en timing).

Routing
-------

Signals and clocks are routed on met1 to met4 (``MAX_ROUTING_LAYER``), clocks
on met3 and met4 where they can, and met5 carries the power grid alone.
Global routing leaves 45% of the tracks on met1, 35% on met2 and 10% on met3
and met4 out of its capacity, which steers long wires to the upper layers and
keeps room for the detailed router. These adjustments are set just before global routing. The
placer does not read them. Antennas are repaired after global
routing with a 30% margin on the ratio, and again after detailed routing. The
ECO stage then runs OpenROAD's antenna checker, which sign-off runs, and
routes each net that fails it again on met4, since the router's own checker
credits a driver that only a higher metal joins to the wire at a gate.
The set-up's copy of the SRAM LEF gives every SRAM input a gate area, so that
nets into the SRAMs are protected too. ``conb_1`` gets one site of padding on
each side before each legalization, since it breaks the kit's npc.2 rule
beside some cells.

.. list-table:: Routed layout (run r23)
   :header-rows: 1

   * - Figure
     - Value
   * - wire length
     - 3.15 m, of which 1.07 on met1, 1.07 on met2, 0.65 on met3 and 0.35 on met4
   * - global-route overflow over the adjusted capacity
     - 4 tracks at the first route, 0 into detailed routing
   * - router violations
     - 0
   * - antenna violations after repair
     - 0, after one net was routed again on met4 by the ECO stage

The GDS is the flow's merge of the DEF with the kit's cells and SRAMs. A copy
of it with the top cell's pin shapes drawn as metal as well (datatype 16 copied
to 20, ``flow/gds_pins.py``) is the one that sign-off reads, since
the drawn metal of a port can otherwise stop short of its pin shape.

Spare cells
-----------

Once the base masks of the chip are made, a late change can only be made in
metal, so the base carries spare cells for it. They stand in clusters, each
cluster with the mix below and one ``conb_1`` whose outputs tie every spare
input: the logic kinds on its low output, the buffers, delay cells and
flip-flops on its high output, 15 loads on each. Outputs are left open. The
flip-flops are the design's own scan types with their scan pins (SCD, SCE) and
clocks tied, so a change that adds state connects the clock to the nearest
leaf of the tree and splices the flip-flop into the nearest chain, and full
scan is kept.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inverter
     - ``inv_4``
     - 2
   * - NAND, NOR
     - ``nand2_4``, ``nor2_4``
     - 1 each
   * - AOI, OAI
     - ``a21oi_4``, ``o21ai_4``
     - 1 each
   * - XOR, mux
     - ``xor2_4``, ``mux2_4``
     - 1 each
   * - buffer
     - ``buf_4``, ``buf_8``
     - 1 each
   * - delay cell for hold
     - ``dlygate4sd3_1`` (1.5 ns at ss)
     - 2
   * - scan flip-flop
     - ``sdfrtp_2``, ``sdfxtp_2``
     - 1 each
   * - tie
     - ``conb_1``
     - 1

Reach
~~~~~

The plan's reach is 200 um of route from any logic cell to a free spare of
every kind. The route is measured as it runs, round the SRAMs, which block
met1 to met4, so a register in the channel under a SRAM is as far from the
band as the way out of the channel. ``make spare-drive`` times each kind at ss
into a wire of the set-up's largest capacitance per micron on met1 to met4
(0.182 fF/um, met3 at the max corner) and one 4 fF load, with 0.2 ns at its
input. At 200 um (40 fF) the inverter, ``nand2_4``, ``mux2_4``, the buffers and
the flip-flops reach 0.12 to 0.33 ns of output slew, against the 0.5 ns that
the constraints allow, and the wire's own delay is about 6 ps. The gates with
series pull-ups are weaker: ``nor2_4`` reaches 0.44 ns, and ``a21oi_4``,
``o21ai_4`` and ``xor2_4`` 0.50 to 0.51 ns, and the delay cell 0.63 ns.
These drive a load within 100 um (0.27 to 0.37 ns) or a spare buffer of their
own cluster, which then drives the reach, so a change that needs one of them
far away uses a pair. A hold fix is a delay cell followed by a buffer.

Sites
~~~~~

The clusters of the band stand on a staggered grid over the band between the
SRAM rows, with the channels along the rows included (x from 10 to 2,490 um,
y from 490.7 to 1,204.1 um). Rows and columns are at most 180 um apart and
every other node is taken, so no point of the band is more than 180 um from
a node, and a node is used only if logic lies within 180 um of it. The 20 um
left of the reach covers the spread of a cluster's cells around its point
(up to 24 um).

Logic outside the band (in the channels between the SRAMs and the core edge,
where the SRAMs' outer-edge outputs are registered, between neighbouring
SRAMs and in the open corners) gets clusters of its own. While a logic cell
lies farther than 180 um by route from every cluster, a cluster is added at
the middle of the uncovered cells within 180 um of the farthest of them
(``scripts/spares.py plan``). On the layout of run r25 this gave 38
clusters on the band grid and 33 outside it, 10 of them in the channel under
the south row and 7 in the open north-west corner. Release 1.1 (run r23) had
37 and 29.

Once every placed logic cell is within reach, the plan does the same for a
point every 5 um on the straight way from each test pin (``scan_en``,
``test_mode``) into the band, outside the SRAMs. Those pins' nets are
repaired again at global route, after a plan made at the tree step, and
their buffers stand along that way: in trial S12-3 (runs/closure_r42.rst) a buffer of ``test_mode``'s
net, in the channel east of the south row, stood 340 um from every spare,
where earlier layouts had had a cluster there only because placement repair
had left two inverters beside it. A plan whose clusters already reach those
points is the plan of the placed cells alone: ``sulafat_trk4``'s plan of run
r40 is unchanged by it, and on S12-3's cells the base gains three clusters on
``test_mode``'s way.

Size
~~~~

The size follows from the reach and the spread of the logic. In run r25 the
71 clusters hold 1,065 cells, 1.67% of the 63,640 logic cells at insertion
(clock tree and repair buffers included), inside the 1 to 2% that late changes
usually take. They add 15,368 um2 of cells, 0.38% of the core area, so
utilization rises by about 0.4 of a point. The outline fixed at RTL freeze is
kept, since the spares only take free sites. Release 1.1 (run r23) had 66
clusters with 990 cells.

Insertion
~~~~~~~~~

The spares are inserted after the tree and its repair (``flow/spares.tcl``),
so the placement and the core_clk tree are those of a layout without them:
for ``sulafat_trk4`` at the end of the clock tree step, and for the base at
global route, once the slew repair of that stage is done
(``SPARES_STAGE`` in flow/config.mk). With the base's setup repair on the
failing paths alone, that slew repair puts thousands of buffers into the
channels, and in trials S12-7 and S12-8 (runs/closure_r42.rst) one of them
stood 225 to 235 um from every spare of a plan made at the tree step. Every placed cell is locked, the detailed
placer puts the spares into the nearest free sites, and the spares are then
fixed. Every spare except the flip-flops is dont_touch, and so are the tie
nets, so that no repair or hold-fix step sizes, moves, removes or uses them.
The flip-flops are fixed but not dont_touch, because a dont_touch flip-flop
stops the tree builder, which a change that clocks one may run. Nothing else
drives or loads them, so repair has no reason to touch them. The spares are
stitched into no chain and their clocks are on the tie, so they add no sink
to the tree.

``make spare-reach`` checks the routed layout: every spare is where it was
inserted, as the same cell and orientation and still fixed, every input is
on a tie, and every logic cell has a free spare of each kind within 200 um of
route. ``make spare-reach-test`` takes away the channel cluster whose loss
leaves a logic cell farthest from the rest and passes only if the check then
fails. In run r25 the farthest logic cell is 200 um from a free ``mux2_4``
and 185 to 195 um from a free spare of each other kind. The hand-off carries
the map of the spares (``sulafat_trk_spares.csv``: instance, cell, kind,
cluster and location).

Release 1.2
~~~~~~~~~~~

Release 1.2 made the settings-changed flag on the layout of release 1.1 from
eleven spares of cluster c17, the cluster beside the configuration unit's
packet decode (Sulafat-TRK integration notes, Metal-only changes): both
inverters, the NAND, NOR, AOI, OAI, XOR and MUX gates, ``buf_4``, one delay
cell and ``sdfrtp_2``, which became the flag register. A cluster has one spare
of most kinds, so the cells round c17 were then up to 350 um by route from a
free spare of those kinds (run r24: 335 to 350 um for the kinds that c17 no
longer had, 185 to 190 um for ``buf_8``, the delay cell and ``sdfxtp_2``).

Release 1.3 is a new base built from the RTL, in which the flag is an
ordinary register. It carries the full spare plan again, and all 1,065 spares
of run r25 are free.

Checks
------

``make check-placed`` reads the placed DEF and the flow's settings and fails
when the outline is not 3:2, the planned utilization is not 45%, a SRAM is not
where it was planned or has the wrong orientation, a channel is narrower than
planned, a cell lies in a halo, a port is off its edge or a clock pin off the
middle, a signal layer above met4 is allowed, or a chain is broken, has the
wrong clock or ends on a synchronizer's first stage. ``make check-placed-test``
runs it on a copy of the DEF with one SRAM turned, and passes only if the check
fails there.
