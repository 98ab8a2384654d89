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
that global placement does not pack logic into the channel mouths, which the
global router has to cross. With 30 um the placer packed logic just below them
and global routing was tightest there (run r04). The detailed placer may still use those rows.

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
their edge and range, after the scan chains are stitched, so that the scan
ports land near the ends of their chains.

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
(512x32). The routed layout (run r20) draws 81.3 mW and drops 0.80 mV (0.05%),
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
* The trunk is built of inverters (``clkinv`` and ``inv``, 2 to 16), with
  ``buf_6`` to ``buf_12`` for the rest. An inverter stage costs about 0.2 ns at
  ss against 0.4 ns for a buffer stage.

Skew is bounded at 0.3 ns. The residual port's registers are
not treated apart: they sit on the tree like any other and arrive within a
spread of 165 ps (run r20).

.. list-table:: Clock trees of the routed layout at ss_100C_1v60 (run r20)
   :header-rows: 1

   * - Figure
     - core_clk
     - obs_clk
   * - sinks
     - 7,794
     - 238
   * - insertion delay, extracted (ns)
     - 2.686 to 2.986
     -
   * - mean arrival, extracted (ns)
     - 2.855 at the registers, 2.774 at the port registers
     - 0.914 at the port registers
   * - residual port registers (ns)
     - 2.776 to 2.941
     -
   * - skew, derates included (ns)
     - 0.25
     -
   * - largest slew at a clock pin, typical corner (ps)
     - 129
     -

The specification allows core_clk 3.0 ns of insertion delay, and
``res_ready`` then meets its output delay by 0.264 ns. With the capacitance
fitted to OpenRCX the tree came out about 0.3 ns longer than in r15 (2.32 to
2.60 ns), 14 ps inside the limit at its latest pin.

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
keeps room for the detailed router. These adjustments are set just before global routing, so that the
placer does not inflate cells by them. Antennas are repaired after global
routing with a 30% margin on the ratio, and again after detailed routing.
The set-up's copy of the SRAM LEF gives every SRAM input a gate area, so that
nets into the SRAMs are protected too. ``conb_1`` gets one site of padding on
each side before each legalization, since it breaks the kit's npc.2 rule
beside some cells.

.. list-table:: Routed layout (run r20)
   :header-rows: 1

   * - Figure
     - Value
   * - wire length
     - 2.83 m, of which 0.97 on met1, 0.95 on met2, 0.62 on met3 and 0.29 on met4
   * - global-route overflow over the adjusted capacity
     - 34 tracks
   * - router violations
     - 0
   * - antenna violations after repair
     - 0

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
