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
middle of the south edge (x = 1,247 to 1,253 um in r20 and r22), so the last
stage of each chain has a long wire to its pin. Shift timing still passes
with room (setup +2.9 ns at ss in r22).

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
(512x32). The routed layout (run r22) draws 83.6 mW and drops 0.80 mV (0.05%),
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
spread of 72 ps (run r22).

.. list-table:: Clock trees of the routed layout at ss_100C_1v60 (run r22)
   :header-rows: 1

   * - Figure
     - core_clk
     - obs_clk
   * - sinks
     - 7,794
     - 238
   * - insertion delay, extracted (ns)
     - 2.528 to 2.788
     -
   * - mean arrival, extracted (ns)
     - 2.725 at the registers, 2.637 at the port registers
     - 0.923 at the port registers
   * - residual port registers (ns)
     - 2.677 to 2.748
     -
   * - skew, derates included (ns)
     - 0.19
     -
   * - largest slew at a clock pin, typical corner (ps)
     - 109
     -

The specification allows core_clk 3.0 ns of insertion delay, and the latest
pin is 212 ps inside it. ``res_ready`` meets its output delay by 0.435 ns.
``make clock-stages`` prints the stage table of the tree (runs/clock_stages_r22.txt).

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

.. list-table:: Routed layout (run r22)
   :header-rows: 1

   * - Figure
     - Value
   * - wire length
     - 3.14 m, of which 1.07 on met1, 1.07 on met2, 0.65 on met3 and 0.36 on met4
   * - global-route overflow over the adjusted capacity
     - 5 tracks at the first route, 0 into detailed routing
   * - router violations
     - 0
   * - antenna violations after repair
     - 0, after one net was routed again on met4 by the ECO stage

The GDS is the flow's merge of the DEF with the kit's cells and SRAMs. A copy
of it with the top cell's pin shapes drawn as metal as well (datatype 16 copied
to 20, ``flow/gds_pins.py``) is the one that sign-off reads, since
the drawn metal of a port can otherwise stop short of its pin shape.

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
