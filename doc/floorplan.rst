Sulafat-TRK floorplan
=====================

Sulafat-TRK is one flat block with six SRAMs, two clocks and about 46,000
cells at ``LANES`` = 3. Data flows from the residual port on the west edge to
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

The clock pins are placed by hand. The others are placed by the flow within
their edge and range, after the scan chains are stitched. The scan inputs land
near the starts of their chains, from x = 56 to 1,922 um in r22. The scan
outputs do not follow their chains' ends: all eight stand together at the
middle of the south edge (x = 1,247 to 1,253 um in r20 and r22), because the
stitch step creates each chain's output buffer without a place, so the pin
placer sees no pull towards the chain's end. The last stage of each chain
therefore has a long wire to its pin, and shift timing still passes with room.
Placing each buffer at its chain's last flip-flop brings the pins to the ends
(x = 529 to 2,316 um in a trial), but it changes the global placement, and in
that trial the reset path of the shift mode (``core_rst_n`` to the window
RAM's clock gate, bounded at 13.3 ns) missed by 1.16 ns, where r22 met it by
+2.95 ns. The flow repairs the functional mode only and never sees that path,
so the pins stay where they are (runs/closure_r23.rst).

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
(512x32). The routed layout (run r23) draws 83.6 mW and drops 0.80 mV (0.05%),
against the 2% that the specification allows.

Clocking
--------

``core_clk`` enters at the middle of the west edge and ``obs_clk`` at the
middle of the east edge. ``obs_clk`` serves only the read side of the FIFO and
the output, at the east end of the band and in the FIFO's channel. Each unit
and lane has its own clock gate (``sdlclkp`` behind ``trk_clock_gate``), whose
test enable is ``scan_en``. Until the trees are built, timing uses ideal
clocks. After the tree, the constraints are read again (``flow/post_cts.tcl``),
so that the observable port counts from the mean clock arrival, and the timing
is repaired once more.

The residual port is timed from the clock at the pin, so every nanosecond of
core_clk's insertion delay comes off the 4.2 ns that ``res_ready`` has after
the 8.7 ns output delay and the 0.4 ns uncertainty. Three choices in the flow
serve that path.

* The ready flip-flop ``u_input.ready_q`` is held in a region of 40 x 60 um at
  the west edge, level with the ``res_ready`` pin (``flow/port_region.tcl``,
  before global placement). Its data path to the pin is then about 1.1 ns at
  ss, one output buffer included.
* Each clock gate is copied down to the clusters of its registers, so that
  gated and free registers and the SRAMs' clock pins hang on one balanced
  tree. With one gate for each unit the tree
  was built from the pin to the gate and again behind it, ten stages deep.
* The tree is built of strong cells only: ``clkinv_8``, ``clkinv_16``,
  ``inv_12`` and ``inv_16`` for the trunk, whose stage costs about 0.25 ns at
  ss against 0.35 ns for a buffer, and ``buf_12`` and ``clkbuf_16``. With the
  small sizes offered as well, the builder padded the branches with weak
  stages, and the latest pin of r20 arrived at 2.986 ns.

The tree is balanced to its deepest branch, which is the FFT's clock gate: its
3,108 registers span the band from x = 41 to 2,161 um, and the builder hangs
the gate on the trunk's first branch net (0.78 ns) and builds four stages
behind it. Copies of the gates by location, an own trunk with taps at the
middles of eight register clusters, a trunk at twice the wire width and a
slower leaf slew all made the tree later (runs/closure_r21_r22.rst). The trunk
keeps the builder's own rule for its upper levels, double spacing at standard
width.

Skew is bounded at 0.3 ns. The residual port's registers are
not treated apart: they sit on the tree like any other and arrive within a
spread of 46 ps (run r23).

.. list-table:: Clock trees of the routed layout at ss_100C_1v60 (run r23)
   :header-rows: 1

   * - Figure
     - core_clk
     - obs_clk
   * - sinks
     - 7,794
     - 238
   * - insertion delay, extracted (ns)
     - 2.530 to 2.785
     -
   * - mean arrival, extracted (ns)
     - 2.723 at the registers, 2.632 at the port registers
     - 0.931 at the port registers
   * - residual port registers (ns)
     - 2.675 to 2.721
     -
   * - skew, derates included (ns)
     - 0.19
     -
   * - largest slew at a clock pin, typical corner (ps)
     - 109
     -

The specification allows core_clk 3.0 ns of insertion delay, and the latest
pin is 215 ps inside it. ``res_ready`` meets its output delay by 0.432 ns.
The spare cells come after the tree, so its cells and places are those of
release 1.0 (run r22, latest pin 2.788 ns). ``make clock-stages`` prints the
stage table of the tree (runs/clock_stages_r23.txt).

Scan chains
-----------

Every flip-flop is a scan flip-flop. The flow swaps them after the floorplan
(``flow/scan_swap.tcl``, keeping each register's name) and stitches the chains
by location after the first global placement (``flow/scan_stitch.tcl``). The
core_clk flip-flops are split into seven strips of equal count from west to
east. Within a strip the chain runs up and down columns about 50 um wide, so
it starts and ends near the south edge, where its ports are. A chain never
ends on a synchronizer's first stage, whose output may be metastable when
shifting starts. The RTL ties the scan outputs low; stitching replaces each tie
with a buffer from the chain's last flip-flop.

.. list-table:: Chains at LANES = 3 (run r06)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 6
     - core_clk
     - 1,111 or 1,112 each
   * - 7
     - obs_clk
     - 237

In release 1.2 chain 3 holds 1,113 flip-flops, because the flag register joins
it between ``u_config.resp_data[12]`` and ``u_output.record_ctx[58]``.

``scan_en`` drives about 8,100 scan inputs and the clock gates' test enables.
The stitch step gives it a buffer tree by location: loads are split at the
median of the wider side into groups of at most 16 under a ``buf_4``, then into
groups of at most six under a ``buf_16``, until one root is left, which stands
on the south edge where the pin is placed next. At LANES = 3 the tree has six
levels. Both modes hold ``scan_en`` constant, so the repair steps neither see
the slew of its nets nor keep its buffers. The tree is therefore marked
dont_touch, and the logic behind the two test pins is repaired once more after
global routing with their case analysis lifted
(``flow/post_global_route.tcl``).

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
(``scripts/spares.py plan``). On the layout of release 1.1 this gave 37
clusters on the band grid and 29 outside it: 11 in the channel under the
south row, 5 in the channel above the north row, 4 in the north-west corner,
2 between the track RAMs, one each between the other neighbours, west of the
window RAM, east of the FIFO and in the south-east corner, and one on the
band's edge.

Size
~~~~

The size follows from the reach and the spread of the logic. The 66 clusters
hold 990 cells, 1.5% of the 64,308 logic cells at insertion (clock tree and
repair buffers included), inside the 1 to 2% that late changes usually take.
They add 14,286 um2 of cells, 0.35% of the core area, so utilization rises by
about a third of a point. The outline fixed at RTL freeze is kept, since the
spares only take free sites.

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
fails. The hand-off carries the map of the spares (``sulafat_trk_spares.csv``:
instance, cell, kind, cluster and location).

Used by release 1.2
~~~~~~~~~~~~~~~~~~~

The settings-changed flag of release 1.2 took eleven spares of cluster c17, the
cluster beside the configuration unit's packet decode (Sulafat-TRK
integration notes, Metal-only changes): both inverters, the NAND, NOR, AOI,
OAI, XOR and MUX gates, ``buf_4``, one delay cell and ``sdfrtp_2``, which is
now the flag register. A cluster has one spare of most kinds, so the cells
round c17 are now up to 350 um by route from a free spare of those kinds. The
200 um reach above is the base's target, and on a changed layout ``make
eco-spare-reach`` reports the reach that is left by kind as a figure instead
(run r24: 335 to 350 um for the kinds that c17 no longer has, 185 to 190 um
for ``buf_8``, the delay cell and ``sdfxtp_2``).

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
