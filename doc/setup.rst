Sulafat-TRK set-up
==================

The set-up is the layer between the installed sky130A kit and our flow. It is
one script, ``flow/setup.py``, which reads the kit where it is installed, and
the level's capacitance fit of a routed layout (``flow/layer_capacitance_LEVEL.json``), and
writes run-time copies and lists under ``build/LEVEL/flow/setup``. It only tightens
or removes: no cell, limit or view of the kit is made looser, and nothing of
the kit is copied into the repository. It fails when the SRAM derates typed
into the constraints differ from what the kit gives.

The set-up holds four things, each derived below: the cell lists, the layer
RC, the SRAM views with their derate, and a setup margin for each stage of the
flow.

Running the set-up
------------------

``make setup`` runs it whenever the script, the capacitance fit or
``constraints/common.sdc`` changes. By hand it is::

    python3 flow/setup.py --out build/sulafat_trk/flow/setup --sdc constraints/common.sdc

``--out`` is the folder to write. ``--sdc`` names the constraints whose SRAM
derate table must match the kit, and can be left out to skip that check. The
kit is found through ``PDK_ROOT`` (default ``/opt/pdk``) and the flow through
``FLOW_HOME`` (default ``/opt/orfs/flow``).

.. list-table:: What the set-up reads
   :header-rows: 1

   * - Input
     - Used for
   * - ``sky130_fd_sc_hd`` Liberty at ss_100C_1v60, tt_025C_1v80 and
       ff_n40C_1v95, from ``$PDK_ROOT/sky130A/libs.ref``
     - the cell lists (from the slow view) and the corner ratios of the
       SRAM derate
   * - the SRAMs' typical Liberty and their LEF, from
       ``libs.ref/sky130_sram_macros``
     - the run-time SRAM views
   * - the kit's OpenRCX rules ``rules.openrcx.sky130A.{min,nom,max}.calibre``
     - layer resistance, and the context capacitance of li1 and met5
   * - the platform's technology LEF, ``$FLOW_HOME/platforms/sky130hd``
     - track pitch and minimum width of each layer
   * - the ``--calibration`` file, ``flow/layer_capacitance_LEVEL.json``
     - the signal layers' capacitance
   * - the ``--sdc`` file
     - the check of the SRAM derate

.. list-table:: What the set-up writes
   :header-rows: 1

   * - Output
     - Contents
   * - ``cells/``
     - the five cell lists, one cell a line
   * - ``rc/min.tcl``, ``rc/nom.tcl``, ``rc/max.tcl``
     - ``set_layer_rc`` commands for each extraction corner
   * - ``sram/``
     - the SRAMs' run-time Liberty and LEF
   * - ``platform/``
     - links into the flow's sky130hd platform, with ``setRC.tcl`` replaced
       by ``rc/max.tcl``
   * - ``margins.mk``
     - the setup margin of each stage and of each class at it, as make
       variables
   * - ``setup.json``
     - all of the above in figures, with the corner ratios and the losses
       behind the margins

Cell lists
----------

We start from every cell of ``sky130_fd_sc_hd`` in the slow Liberty
(ss_100C_1v60) and take away what the block must not use. The lists are
written one cell a line.

.. list-table::
   :header-rows: 1

   * - List
     - Cells
     - Contents
   * - ``dont_use.txt``
     - 103
     - Probe and power-management cells (``lpflow``), flip-flops that have no
       plain scan twin (``dfbb*``, ``dfrbp``, ``dfsbp``, ``dfxbp``, ``dfrtn``,
       ``edf*``) and their scan versions, latches and ``dlclkp``, tri-state
       buffers, and decap, fill, tap and diode cells (placed by the flow
       itself). Every repair step of the flow sets this list first.
   * - ``allowed.txt``
     - 325
     - every other cell
   * - ``synth_dont_use.txt``
     - 144
     - ``dont_use.txt`` plus every ``clkbuf``, ``clkinv``, ``clkinvlp``,
       ``clkdlybuf``, ``dlygate`` and ``dlymetal`` cell, which synthesis must
       leave to the clock tree and hold repair, the scan flip-flops
       (``sdfxtp``, ``sdfrtp``, ``sdfstp``), which the scan step swaps in and
       repair may size, and the ``_0`` drives, which repair takes for cells
       with slack to spare
   * - ``clock_tree.txt``
     - 6
     - the cells of the clock network (see Clock-tree cells below)
   * - ``hold_fix.txt``
     - 11
     - the only cells that hold repair is given (see Hold-fix cells below)

Synthesis may use only ``dfxtp``, ``dfrtp`` and ``dfstp`` flip-flops, because
each has a scan twin of the same drive (``sdfxtp``, ``sdfrtp``, ``sdfstp``)
that the scan step swaps in after the floorplan. We keep enable flip-flops
out as well, since their scan twin (``sedfxtp``) costs about 0.4 ns a path at
the slow corner against 0.18 ns for a scan mux in front of a plain flip-flop.
The clock gates are instantiated in the RTL (``sdlclkp``) and are not on any
list.

Clock-tree cells
~~~~~~~~~~~~~~~~

The clock-tree list holds every buffer and inverter that the flow puts on a
clock, and each has its place in the tree.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place in the clock tree
   * - ``inv_16``
     - the trunk's root at the ``core_clk`` pin, and the tree builder
   * - ``clkinv_8``
     - the trunk's middle and branch inverters, and the tree builder
   * - ``clkinv_16``, ``inv_12``
     - the tree builder
   * - ``clkbuf_16``
     - the trunk's three taps, the buffer of the far gates beyond the middle
       (``sulafat_trk4``), and the two buffers beside each of the FFT's word
       gates
   * - ``clkbuf_2``
     - the delay pads ahead of the early clock gates and taps

The tree builder is given the list's inverters and nothing else (Sulafat-TRK
floorplan, Clocking). With the buffers left out, the clock network's power at
the tree step fell from 8.51 to 7.83 mW in trial S7-12, and with the small
inverter sizes as well the builder padded the branches with weak stages. The
trunk, the pads and the builder take their cells from this list, and the
clock-tree stage stops before it changes anything when one of the cells it
wants is not on it. After the clock-tree stage, after global routing and
after the ECO the flow follows each clock from its pin through buffers,
inverters and clock gates to the registers, and stops if a buffer or inverter
on that way is not on the list. The clock-tree stage sizes the clock gates to
``sdlclkp_4``.

Hold-fix cells
~~~~~~~~~~~~~~

Hold repair is given the hold-fix list alone, at the placement, clock-tree
and global-route stages and in the ECO: the delay cells ``dlygate4sd1_1``,
``dlygate4sd2_1``, ``dlygate4sd3_1``, ``clkdlybuf4s25_1``,
``clkdlybuf4s25_2`` and ``clkdlybuf4s50_1``, and the buffers ``buf_1``,
``buf_2``, ``buf_4``, ``clkbuf_1`` and ``clkbuf_4``. The delay cells make the
larger steps, and the buffers the fine ones and those into a heavy load.
These are the cells that hold repair picked at the clock-tree and global-route
stages of both levels while every allowed cell was open to it, less
``clkbuf_2``, which is left to the pads because the two lists share no cell.
On ``sulafat_trk4``, the one level where the repair took ``clkbuf_2``, it
takes ``buf_2`` and ``clkbuf_4`` in its place. The ``dlymetal6s`` cells were
never picked and are left out.

The router's hold repair takes no list of cells, so every other buffer and
inverter is put on the don't-use list for the call, and only those entries are
taken off again after it. The set-up's don't-use list is set again with
them and stays. A cell that the repair adds outside the list stops the
stage.

Layer RC
--------

Resistance comes from the kit's OpenRCX rules,
``rules.openrcx.sky130A.{min,nom,max}.calibre``, which sign-off also extracts
with: the rule's own figure for a wire of minimum width. Via resistance per
cut is the kit's (mcon 9.3 ohm, via 4.5, via2 and via3 3.41, via4 0.38).

Capacitance is harder, because a wire's capacitance depends on its
neighbours, and the rules give it for one context at a time. Our first
set-up took each layer over the layer below, with a neighbour on each side one
free track away. On the routed block OpenRCX found 19 to 33% more on every
layer, and a neighbour at minimum pitch gave -6% to +20%, so no single context
of the rules fits all four layers. The set-up therefore takes the signal
layers' capacitance from OpenRCX on a routed layout of this block. ``make
layer-rc`` fits it per layer and corner (see Layer RC against OpenRCX below),
and with ``--calibration-out`` writes the fit to a file that the set-up reads.
Each level has its own (``flow/layer_capacitance_LEVEL.json``, named by
``flow/levels.mk`` and read with ``setup.py --calibration``), since the wiring
density follows the level's flow. ``sulafat_trk4``'s file is the fit of run
r17, the first run with this scheme, which held from r18 to r40. The base's
is the fit of trial S12-5, its first layout with setup repair on the failing
paths alone at placement and global route (runs/closure_r42.rst): with that
repair the routing is sparser, a wire has fewer neighbours, and OpenRCX read
6 to 15% less capacitance per micron on met1 to met3 than r17's fit on the
trials before it. li1 and met5 carry no signal wires and keep the context
figure.

.. list-table:: Layer RC at the max corner, used by the flow at ss
   :header-rows: 1

   * - Layer
     - C, base (fF/um)
     - C, ``sulafat_trk4`` (fF/um)
     - C, one free track (fF/um)
     - R (ohm/um)
   * - li1
     - 0.078
     - 0.078
     - 0.078
     - 91.0
   * - met1
     - 0.155
     - 0.167
     - 0.129
     - 1.665
   * - met2
     - 0.123
     - 0.147
     - 0.113
     - 1.665
   * - met3
     - 0.167
     - 0.182
     - 0.137
     - 0.232
   * - met4
     - 0.171
     - 0.171
     - 0.120
     - 0.232
   * - met5
     - 0.170
     - 0.170
     - 0.170
     - 0.024

The nominal and minimum tables are written beside it (``rc/nom.tcl``,
``rc/min.tcl``). The flow uses the max table at the slow corner. The set-up
also writes a copy of the platform folder whose ``setRC.tcl`` is this table,
because some steps of the flow source that file by name. Signal wires are
estimated on met1 to met4 and clock wires on met3 and met4.

A calibration of this kind follows the block's wiring density. A block that
inherits the set-up should run ``make layer-rc`` on its first routed layout
and write its own file if the check fails.

SRAM views
----------

The kit ships the two SRAMs (``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8``) with a typical view only, and that view
limits the slew on the address and mask pins to 0.04 ns, which no cell meets at
the slow corner. The run-time Liberty leaves that limit out (three lines in
each view). The constraints hold every pin, these included, to 0.5 ns, and the
SRAM setup time in the view does not depend on the slew. Sign-off lists the
pins under ``[[timing.macro_pin]]`` with that reason.

The run-time LEF adds ``ANTENNAGATEAREA 0.06`` to every input pin, since the
kit's LEF has no antenna figures and the router would otherwise leave nets
into the SRAMs unprotected.

SRAM derate
-----------

Since the SRAM view is typical, we scale it to each corner by how much the
kit's own cells slow down or speed up. The set-up reads the delay of comparable
arcs in the three cell views, at an input slew of 0.1 ns and a load of 10 fF:
the clock-to-output arcs of registers (the SRAM's read is a clocked output)
and the output drivers.

.. list-table:: Corner ratios of comparable cells
   :header-rows: 1

   * - Cell and arc
     - ss/tt
     - ff/tt
   * - ``dfxtp_1`` CLK to Q
     - 1.913
     - 0.651
   * - ``dfxtp_2`` CLK to Q
     - 1.927
     - 0.646
   * - ``dfrtp_1`` CLK to Q
     - 1.944
     - 0.651
   * - ``buf_2`` A to X
     - 1.688
     - 0.703
   * - ``buf_4`` A to X
     - 1.654
     - 0.708
   * - ``inv_2`` A to Y
     - 1.458
     - 0.724
   * - ``nand2_1`` A to Y
     - 1.654
     - 0.728

We take the worst ratio of each kind (1.944 slow, 0.646 fast), never less than
the 10% that sign-off asks for on a typical-only view, and add the 5% OCV. The
derate is applied to the SRAMs' cell delays and, late only, to their checks.

.. list-table:: SRAM derates in the constraints
   :header-rows: 1

   * - Corner role
     - Late
     - Early
   * - slow (ss_100C_1v60)
     - 2.00
     - 0.85
   * - typical (tt_025C_1v80)
     - 1.15
     - 0.85
   * - fast (ff_n40C_1v95)
     - 1.15
     - 0.59

For example, the read data of the 256x32 SRAM arrives 0.48 ns after the
falling edge in the typical view at its largest load, so we time it at 0.96 ns
at ss. These figures rest on a typical-only model and are estimates.

Stage margins
-------------

Each stage of the flow sees less than the next one will, so each stage must
leave room for what is still to come. The paths are judged in five classes:
core_clk registers, core_clk ports, obs_clk registers, obs_clk ports and the
shift mode's setup. The classes lose very different amounts from one stage to
the next, and the obs_clk classes keep far more slack than core_clk (obs_clk's
registers were at +6.814 ns at placement in trial S9-2, their lowest stage),
so each class has a margin of its own at each stage. A class's margin is its
setup loss from that stage to the next, measured at the slow corner on this
block, plus 0.10 ns, rounded up to 0.05 ns. A gain counts as no loss. The
synthesis estimate times core_clk alone, and the shift mode has margins from
placement on, where its chains and the ``scan_en`` tree are made.

The margins were derived at release 1.5's period of 12.5 ns from trials S9-2,
S9-4 and S9-6, layouts of ``sulafat_trk`` closed at that period (S9-6 ran
release 1.5's flow), from trial S10-D5, the first layout of
``sulafat_trk4`` with the set-up as handed over, and from trials S12-3 to
S12-9, the first layouts with setup repair on the failing paths alone
(runs/closure_r42.rst). Each class takes the largest of the trials' losses. The losses are kept in ``LOSS_TO_NEXT`` in
``flow/setup.py``, one row for each stage and class, with the trial that
measured it.

.. list-table:: Losses to the next stage and margins (ns) at ss_100C_1v60
   :header-rows: 1
   :stub-columns: 1

   * - Stage
     - core_clk registers
     - core_clk ports
     - obs_clk registers
     - obs_clk ports
     - shift setup
   * - synthesis
     - gain, margin 0.90
     - gain, margin 0.90
     -
     -
     -
   * - floorplan
     - 0.719 (S12-3), margin 0.85
     - 0.433 (S12-3), margin 0.55
     - 1.294 (S9-2), margin 1.40
     - 1.496 (S12-3), margin 1.60
     -
   * - placement
     - 0.835 (S9-6), margin 0.95
     - 1.483 (S9-2), margin 1.60
     - 0.026 (S12-3), margin 0.15
     - 0.085 (S12-9), margin 0.20
     - 0.511 (S9-4), margin 0.65
   * - clock tree
     - 0.535 (S9-2), margin 0.65
     - 0.034 (S9-4), margin 0.15
     - 0.252 (S12-5), margin 0.40
     - 0.246 (S12-4), margin 0.35
     - 1.241 (S12-9), margin 1.35
   * - global route
     - gain, margin 0.10
     - 0.026 (S12-5), margin 0.15
     - 0.051 (S12-9), margin 0.20
     - 0.016 (S12-5), margin 0.15
     - 0.431 (S12-5), margin 0.55

"Gain" means that no trial lost setup on that class to the next stage.
``sulafat_trk4``'s check (runs/derivative_r38.rst, The set-up inherited) found
five rows over the losses of release 1.5: the floorplan estimate of its core_clk
registers, +2.140 ns against +1.638 ns at placement (the base read +1.650
and +1.511 ns), two obs_clk rows by 2 and 14 ps, and the shift mode after the
tree, where ``scan_en``'s nets to the FIFO RAM's chip select lose 0.416 ns to
global route and 0.135 ns to routing. None of the margins that the repair
uses changed.
Trials S12-3 to S12-9 lost more than the table held on twelve rows. From the
floorplan to placement the floorplan step sizes cells for the placement margin
with no wires, and placement's repair now mends only the paths under its own
margin, so the classes keep less at placement than they did (core_clk
registers +1.884 ns at the floorplan and +1.165 ns at placement on the base).
After the tree the shift mode loses up to 1.241 ns to global route on
``scan_en``'s nets, which global route buffers, and keeps +1.404 ns at the
routed layout (S12-9). Again none of the margins that the repair uses
changed.
The synthesis margins are raised to the synthesis aim (below).
The large losses have three causes. The floorplan has no wires, and placed
wires cost obs_clk's paths up to 1.294 ns. Before the tree the clocks are
ideal, so the residual port, which is timed from the clock at its pin, loses
the tree's depth in front of its registers at placement (core_clk ports), and
the core_clk registers lose the built tree's skew between the units. After
the tree, global route's wires and the buffers on the test pins cost the
core_clk registers up to 0.535 ns.

The set-up writes each class's margin into ``margins.mk`` as
``MARGIN_<STAGE>_<CLASS>`` (for example ``MARGIN_PLACEMENT_CORE_CLK_PORTS`` or
``MARGIN_PLACEMENT_SHIFT_SETUP``), and ``setup.json`` holds the same with the
losses and their trials. ``MARGIN_<STAGE>`` is the stage's core_clk registers
margin, and it is the one that the flow's own setup repair uses, because the
repair works on the core_clk paths. The floorplan step and the setup repair
after detailed placement take ``MARGIN_PLACEMENT`` (0.95 ns), the repair
after the clock tree ``MARGIN_CLOCK_TREE`` (0.65 ns) and the repair after
global routing ``MARGIN_GLOBAL_ROUTE`` (0.10 ns).

The repair works to that one margin, so only the repaired class, the
core_clk registers, must meet its margin at each stage. The margins of the
other classes bound what each may lose to the next stage. Every class, the
repaired one included, must keep its loss to the next stage within its own
margin, and the next stage must stay positive. A class that meets its margin
at one stage therefore stays positive at the next, and a large loss on a
class with nanoseconds to spare does not raise the margin that the repair
works to.

Synthesis gets its core_clk margin as extra setup uncertainty (0.4 ns plus
0.90 ns), so that margin is also the synthesis tool's aim, and the set-up
gives the synthesis classes at least the aim. Their own loss would allow
0.10 ns, but a netlist built for so little leaves placement too much to
repair. On release 1.3's RTL the tool met an aim of up to about 1.15 ns, and
above that missed it on ``res_ready``'s output path and then eased the whole
clock, so the aim was 1.10 ns. The FFT's word gates of release 1.4 add a
second gate to the tool's estimate of the clock tree ahead of the FFT's
registers: at 1.10 ns the estimate missed the aim by 0.20 ns on ``res_ready``
and by 0.09 ns on a lane's multiplier (trial S7-11), and at 0.90 ns it met it
with 0.001 ns to spare (trial S7-13), so the aim is 0.90 ns. At 12.5 ns the
residual port, timed from the clock at its pin, cannot also meet the aim in
the synthesis estimate, and above an aim that it cannot meet the tool eases
the whole clock. Synthesis therefore gives the margin back on that port's
budgets. ``make synth`` fails when the synthesis log's eased-clock note
appears or a constraint line was not run.

Each stage is read by ``make stage-reports`` as follows. Synthesis is the
synthesis tool's estimate of the layout (wires, clock tree, buffers at the
ports), with its margin added back. The floorplan is the netlist with its scan
flip-flops and no wires. The widest nets, which synthesis leaves to the flow,
are buffered first in the measuring session, since a reset net of several
thousand sinks otherwise reads -9 ns. Placement is read with placement
parasitics and ideal clocks, the clock tree with placement parasitics and
propagated clocks, global routing with its own parasitics, and the routed
layout with OpenRCX's.

``make stage-margins`` writes the tables of the last run to
``runs/stage_margins.rst``. It fails where the core_clk registers miss their
margin at a stage, where any class loses more than its own margin to the next
stage, where the next stage is negative or the routed layout's shift setup is,
and from placement on where either mode misses hold at ff. It also fails when
``margins.mk`` lacks the margin of a stage or of a class, and names the
missing variables. Release 1.4's check compared no loss with its margin, and
read run r31 as met, although r31 lost 1.345 ns from the floorplan to
placement on obs_clk's registers and 1.349 ns from placement to the clock
tree on the core_clk ports, against stage margins of 1.10 and 1.25 ns.
``make stage-margins-test`` runs the check on r31's table with those margins
given to every class (``tests/cases/stage_margins_r31``), and passes only if
the check fails there on those two losses.

The losses of a new run are printed in the form that ``LOSS_TO_NEXT`` takes,
one row for each stage and class, by::

    python3 scripts/stage_margins.py --losses build/sulafat_trk/flow/reports \
        build/sulafat_trk/checks/route_correlation.json --run NAME

The rows replace the table in ``flow/setup.py``. Their last field gives the
class's slack at the two stages, which can be replaced by the cause once it is
known. The flow is then run again from synthesis.

Layer RC against OpenRCX
------------------------

The requirement is that each layer's R and C in the set-up lie within 5% of
what OpenRCX, the extractor that sign-off uses, finds on this block. OpenRCX
gives R and C per net, not per layer, so we recover the per-layer figures from
the routed block by a fit. ``make layer-rc`` does it on the finished layout,
or on any routed database given as ``CHECK_ODB``.

The routed database is written as DEF and extracted by OpenRCX three times,
with the kit's ``min``, ``nom`` and ``max`` calibre rules, into one SPEF each.
From the DEF's routes we take, for every signal net, the wire length on each of
met1 to met4 and the number of vias on each cut layer (mcon, via, via2, via3).
Clock nets and nets with a non-default rule are left out, because their wires
are wider, and so are nets shorter than 50 um, where pins and vias outweigh
the wire. That leaves about 15,000 nets on this block.

For each corner we then fit, by least squares over those nets, the net's total
capacitance in the SPEF (ground and coupling) as a sum of a capacitance per
micron of each layer times its length, plus a term per via. The sum of the
net's resistors is fitted in the same way. The fitted per-micron figures are
compared with the set-up's table of the same corner (``rc/min.tcl``,
``rc/nom.tcl``, ``rc/max.tcl``), and the check fails where R or C of a layer
differs by more than 5%. li1 and met5 carry no signal wires and are not
compared. The via terms are printed for information only.

With one free track on each side of a wire the set-up's capacitance was 18 to
35% below OpenRCX on the finished layouts of runs r07 to r16, on every layer
and corner, while the resistance agreed within 1%. Since then the
capacitance comes from a fit of a routed layout of this block (see Layer RC
above). A fit changes the estimates and so the next layout, which is why the
check is only counted on a layout that its own fit did not come from.

.. list-table:: Largest capacitance difference from OpenRCX over the three corners
   :header-rows: 1

   * - Run
     - Set-up capacitance
     - met1
     - met2
     - met3
     - met4
   * - r16
     - one free track
     - -25%
     - -26%
     - -27%
     - -35%
   * - r17
     - fit of r15
     - +0.8%
     - -4.8%
     - -6.1%
     - -2.6%
   * - r18
     - fit of r17
     - -3.2%
     - +1.7%
     - +1.6%
     - -3.8%
   * - S12-3 (base)
     - fit of r17
     - +7.3%
     - +15.5%
     - +10.8%
     - +4.4%
   * - S12-4 (four lanes)
     - fit of r17
     - +6.2%
     - +10.6%
     - +8.8%
     - +3.4%
   * - S12-5 (base)
     - mean of the fits of S12-3 and S12-4
     - +0.6%
     - +5.6%
     - -0.3%
     - -3.6%

``sulafat_trk4``'s file holds the fit of r17, and the base's the fit of S12-5.
The routed run that the README's results come from is checked in the same way
by ``make project-checks``.

Using the set-up on a new block
-------------------------------

Most of the set-up holds for any block on this kit: the allowed and don't-use
lists, the resistance, the SRAM views and the derate follow from the kit
alone. The clock-tree and hold-fix lists hold the cells that this block's
clock tree and hold repair use, and a block whose flow needs other cells
changes them in the set-up. Two parts were measured on Sulafat-TRK and hold
only as far as the next block resembles it.

The capacitance per micron is what OpenRCX found on this block's routed wiring
(run r17 for four lanes, trial S12-5 for the base). It depends on how densely the router packs neighbouring wires, so a
block with much more or less congestion will see a different figure. The stage
margins cover this block's own losses from one stage to the next (trials S9-2
to S12-9), which come from its own paths: the clock tree's depth ahead of the
residual port's registers, the placed wires on the obs_clk paths and the
routed wires on the core_clk registers. A block with other critical paths
loses other amounts.

A new block therefore starts from this set-up and checks both parts on its
first layouts:

1. Take ``flow/setup.py`` and one level's ``flow/layer_capacitance_LEVEL.json``
   into the new repository, with the SRAM derate table of ``constraints/common.sdc`` in its
   own constraints, and run ``make setup``.
2. Route a first layout and run ``make layer-rc``. If it fails, some layer
   differs from OpenRCX by more than 5%. Run ``scripts/layer_rc.py`` with the
   arguments that ``make layer-rc`` prints and ``--calibration-out
   flow/layer_capacitance_LEVEL.json --run NAME`` added, then run the set-up and the
   flow again. The check counts only on a layout that its own fit did not come
   from.
3. Run ``make route-correlation`` and ``make stage-margins`` on the same
   layout. The first compares the 200 worst endpoints of global routing, each
   by its path ending in a rise and its path ending in a fall, since the worst
   path of one endpoint can end in a rise at one stage and in a fall at the
   other. The second fails where the core_clk registers miss their margin at a
   stage, where any class loses more than its own margin to the next stage, or
   where the next stage goes negative.
   Then print the layout's losses with ``scripts/stage_margins.py --losses``
   (see Stage margins above), put the rows into ``LOSS_TO_NEXT`` in
   ``flow/setup.py`` and run the flow again from synthesis. For example, a
   class that loses 1.30 ns from placement to the clock tree gets a placement
   margin of 1.40 ns.

Both checks also run in ``make project-checks``, so a later layout that
drifts away from the fit or the margins shows there.

Hand-off
--------

``make handoff`` puts the set-up of the layout it hands off into the folder
``setup/`` of the hand-off, with an index (``README.rst``) that says what each
file is. It holds the script, the capacitance fit and ``common.sdc`` (the SRAM
derate), the outputs of the set-up that the layout was built with (cell lists,
RC tables, SRAM views, ``margins.mk`` and ``setup.json``), and the record
``runs/stage_margins.rst`` of the margins on this block. ``platform/`` is left
out, since its links name the installation. The script runs from that folder
as it is::

    python3 setup.py --out OUTPUT --sdc common.sdc
