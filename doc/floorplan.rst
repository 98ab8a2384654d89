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
mode (``core_rst_n`` to the window RAM's clock gate, bounded at 13.3 ns) missed
by 1.16 ns. The flow repaired the functional mode only and never saw that path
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
(``sdlclkp`` behind ``trk_clock_gate``), whose test enable is ``scan_en``.
Until the trees are built, timing uses ideal clocks. After the tree, the
constraints are read again (``flow/post_cts.tcl``), so that the port budgets
count from the mean clock arrival, and the timing is repaired once more.

The residual port is timed from the clock at the pin, so every nanosecond of
core_clk's insertion delay comes off the 4.2 ns that ``res_ready`` has after
the 8.7 ns output delay and the 0.4 ns uncertainty. The ready flip-flop
``u_input.ready_q`` is therefore held in a region of 40 x 60 um at the west
edge, level with the ``res_ready`` pin (``flow/port_region.tcl``, before global
placement). Its data path to the pin is then about 1.1 ns at ss, one output
buffer included.

Trunk
~~~~~

We build the top of the core_clk tree ourselves before the tree builder runs
(``flow/clock_trunk.tcl``). It has two inverters, which keep the clock's sense
at the gates.

.. list-table:: core_clk trunk (places from run r25)
   :header-rows: 1

   * - Stage
     - Cell
     - Place
     - Drives
   * - root
     - ``inv_16``
     - beside the core_clk pin
     - one net of 1,065 um to the middle inverter
   * - middle
     - ``clkinv_16``
     - centroid of all core_clk sinks, gated ones included (about
       x = 1,040 um, y = 888 um)
     - the 11 clock gates and the two taps
   * - clock gates
     - ``sdlclkp_4``
     - beside the middle inverter
     - the builder's tree of their registers
   * - ungated tap
     - ``clkbuf_16``
     - beside the middle inverter
     - the builder's tree of the ungated registers and of the clock pins of
       the track-status, track-carrier and FIFO RAMs
   * - residual tap
     - ``clkbuf_16``
     - beside the middle inverter
     - the builder's tree of the 25 residual-port registers

The gates and taps stand together, so the middle net is under 100 um long
(94 um in run r25), and the clock reaches it at about 0.64 ns at ss whatever
the placement. A gate without pads (below) sees the clock right then. The builder gets only the nets below the
gates and taps, with ``obs_clk``, and leaves the trunk alone. It no longer
copies the clock gates. Every gate stays a single cell at the middle (11 in
run r25). The trunk cells are dont_touch, because the flow's inverter repair
otherwise copies the middle inverter out to each gate. The residual-port
registers get a tap of their own, so that their tree keeps them within a few
tens of ps of each other.

The builder balances each tree below a gate or tap on its own, and the trees
differ by up to 0.7 ns. The FFT's 3,108 registers span the west third of the
band, while the input unit's 97 sit together. ``flow/clock_balance.tcl``, at
the start of the post-tree step, therefore puts ``clkbuf_2`` pads (about
0.18 ns each) between the middle net and each early gate or tap until its
latest register is within one pad of the latest register of the clock. A pad
that would make its tree the latest is taken out again. The pads are judged on
placement parasitics, and a chain of them can come out up to about 0.1 ns
longer after extraction, so a padded tree can end up the latest.

The builder's trees are built of strong cells only: ``clkinv_8``,
``clkinv_16``, ``inv_12`` and ``inv_16``, whose stage costs about 0.25 ns at
ss against 0.35 ns for a buffer, and ``buf_12`` and ``clkbuf_16``. With the
small sizes offered as well, the builder padded the branches with weak stages,
and the latest pin of r20 arrived at 2.986 ns. The builder's skew bound is
0.3 ns.

Up to release 1.1 the builder placed the gates itself, wherever its
clustering put them. The FFT's gate hung on the first branch net at 0.78 ns in
r22 and r23, the lanes' and configuration gates two or three levels lower at
1.4 to 2.0 ns, and the rest of the tree was padded to the deepest branch. The
latest pin thus followed the level that the builder picked for the large
gates, which changed with the placement (2.60 to 3.02 ns in the overflow trials
of r21 and r22, runs/closure_r21_r22.rst). Copies of the gates by region, a
longer trunk out to eight columns with the gates copied into groups beside
their registers, and clock buffers in place of the trunk's inverters each
came out later than the trunk above or broke the 0.5 ns slew limit. An
inverter cannot drive 2 mm of wire within that limit at ss, and the gates'
sense asks for an even number of inverters.

Tree of run r25
~~~~~~~~~~~~~~~

``make clock-stages`` prints the stage table of the tree on the extracted
layout (ss, func mode). The latest core_clk pin of run r25 is in the
association unit's tree, behind one pad:

.. code-block:: text

   core_clk sinks 7806, 0.637 to 2.783 ns
   path to u_assoc.gen[19]$_DFFE_PP0P_/CLK, arrival 2.783 ns
     stage                        cell         x_um    y_um cell_ns wire_ns fanout len_um arrival_ns
     core_clk                     port            0     837   0.000   0.222      1     14      0.222
     clock_trunk_root             inv_16         16     839   0.227   0.037      1   1065      0.485
     clock_trunk_middle           clkinv_16    1040     888   0.150   0.002     13     94      0.637
     clock_pad_1729642            clkbuf_2     1033     891   0.199   0.000      1      5      0.836
     u_assoc.u_clock_gate.u_icg   sdlclkp_4    1038     891   0.421   0.002      1     66      1.258
     clkbuf_0__000385_            clkinv_8      987     877   0.271   0.013      1    486      1.542
     clkbuf_1_0_0__000385_        clkinv_16    1252    1106   0.357   0.010      8   1426      1.909
     clkbuf_3_5__f__000385_       clkbuf_16    1320    1070   0.509   0.005      7    490      2.423
     clkbuf_leaf_44__000385_      buf_12       1400    1019   0.356   0.004     16    220      2.783

The sink count includes the 11 gates' clock pins. The table of gates below
comes from the same report, and the pads are counted in the netlist. A gate
without pads sees the clock at 0.637 to 0.638 ns, and each pad adds about
0.2 ns.

.. list-table:: core_clk gates and taps of run r25 (ss, extracted)
   :header-rows: 1

   * - Gate or tap
     - Pads
     - Clock pin (ns)
     - Sinks
     - Sinks' arrival (ns)
   * - ``u_fft``
     - 0
     - 0.638
     - 3,108
     - 2.572 to 2.634
   * - ``u_window``
     - 0
     - 0.637
     - 253
     - 2.524 to 2.667
   * - ``u_spectral``
     - 1
     - 0.837
     - 817
     - 2.554 to 2.732
   * - ``u_assoc``
     - 1
     - 0.836
     - 1,075
     - 2.740 to 2.783
   * - ``u_config``
     - 2
     - 1.038
     - 157
     - 2.608 to 2.630
   * - ``u_lanes.g_lane[0]``
     - 2
     - 1.021
     - 385
     - 2.569 to 2.600
   * - ``u_lanes.g_lane[2]``
     - 2
     - 1.011
     - 385
     - 2.586 to 2.624
   * - ``u_lanes``
     - 3
     - 1.173
     - 231
     - 2.558 to 2.581
   * - ``u_lanes.g_lane[1]``
     - 4
     - 1.346
     - 385
     - 2.739 to 2.761
   * - ``u_output``
     - 4
     - 1.330
     - 386
     - 2.640 to 2.656
   * - ``u_input``
     - 5
     - 1.634
     - 97
     - 2.742 to 2.750
   * - ungated tap
     - 2
     -
     - 491
     -
   * - residual tap
     - 5
     -
     - 25
     - 2.601 to 2.650

The layout of run r25 has 31 pads. The residual-port registers arrive within
49 ps of each other.

.. list-table:: Clock trees of the routed layout at ss_100C_1v60 (run r25)
   :header-rows: 1

   * - Figure
     - core_clk
     - obs_clk
   * - sinks (flip-flops and SRAM clock pins)
     - 7,795
     - 238
   * - insertion delay, extracted (ns)
     - 2.524 to 2.783
     - 1.321 to 1.398
   * - mean arrival from which the port budgets count, sign-off (ns)
     - 2.555
     - 1.347
   * - residual port registers (ns)
     - 2.601 to 2.650
     -
   * - skew, derates included, sign-off (ns)
     - 0.24
     -
   * - largest slew at a clock pin, typical corner, sign-off (ps)
     - 109
     -

The specification allows core_clk 3.0 ns of insertion delay, and the latest
pin is 217 ps inside it. ``res_ready`` meets its output delay by 0.481 ns.
The spare cells come after the tree, so its cells and places are those of a
layout without them. Release 1.1 (run r23) had its core_clk pins at 2.530 to
2.785 ns and its residual-port registers within 46 ps.

Release 1.4's changes to the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables of this section are those of release 1.3 (run r25). In release
1.4 the FFT's delay lines have a clock gate for each word, behind the FFT's
unit gate. ``flow/clock_trunk.tcl`` places each word gate at the middle of
its word's registers, cuts the registers into two halves across the wider
side of their box, and puts a ``clkbuf_16`` for each half beside the gate.
The nets behind the word gates are left to the flow, so that the builder,
with gate copies allowed, balances each word's branch against the rest of the
FFT's tree. A gate whose registers lie over 600 um from the middle (the FFT's
and the window's) gets a branch inverter on the root's way, level with the
gate, and the middle and branch inverters are ``clkinv_8``, since they drive
only gates beside them and their input capacitance loads the root's long net.
The trees are built of inverters alone. The pad script follows gates, keeps
``res_ready``'s setup on placement parasitics at 0.55 ns or more, and the ECO
stage takes out pads whose trees come out over the latest unpadded tree on
the extracted wires (``flow/clock_rebalance.tcl``).

One buffer for a word's 34 to 48 registers, which the placer spread across
their stage's region, gave them a clock slew of up to 289 ps at tt (trial
S7-20), against sign-off's 150 ps. With two buffers a word, and a placement
weight of 4 on the nets behind the word gates (``flow/net_weights.tcl``),
release run r31 has 135.8 ps. Its core_clk pins lie at 2.249 to 2.574 ns and
its residual-port registers within 16 ps (runs/closure_r31.rst,
which also gives the tree on two other placements).

Placements
~~~~~~~~~~

A change of placement density moves every cell, and the placer has no seed of
its own in this flow, so density is what we varied to see how the tree
follows the placement. The trunk was first tried on three placements, each
run from synthesis to GDS with the flow of that time. The final flow, which
also repairs both modes at every stage, was then run at densities of 0.40 and
0.44 besides the 0.42 of run r25. Every figure is on the routed layout with
OpenRCX extraction at ss, from the project's insertion check, and the pads
are counted in each layout.

.. list-table:: core_clk on five placements and run r25 (ss, extracted)
   :header-rows: 1

   * - Figure
     - Trunk trial, 0.42
     - Trunk trial, 0.40
     - Trunk trial, 0.44
     - Final flow, 0.40
     - Final flow, 0.44
     - Run r25, 0.42
   * - latest pin (ns)
     - 2.709
     - 2.568
     - 2.748
     - 2.611
     - 2.645
     - 2.783
   * - earliest pin (ns)
     - 2.410
     - 2.304
     - 2.422
     - 2.196
     - 2.386
     - 2.524
   * - residual-port spread (ps)
     - 42
     - 14
     - 23
     - 23
     - 51
     - 49
   * - pads
     - 32
     - 19
     - 29
     - 24
     - 31
     - 31

Every latest pin is at least 0.2 ns inside the specification's 3.0 ns, and
the gates' clock pins without pads were at 0.639 to 0.654 ns on the three
trunk trials. We aim to keep the residual-port registers within 50 ps of each
other. The final flow at a density of 0.44 misses that aim by 1 ps (51 ps),
and run r25 meets it with 1 ps to spare.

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
cell the least margin is +0.445 ns (run r25, ``make port-figures``).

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

The spares are inserted at the end of the clock tree step, after the tree and
its repair (``flow/spares.tcl``), so the placement and the core_clk tree are
those of a layout without them. Every placed cell is locked, the detailed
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
