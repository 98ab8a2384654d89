Sulafat-TRK set-up
==================

The set-up is the layer between the installed sky130A kit and our flow. It is
one script, ``flow/setup.py``, which reads the kit where it is installed and
writes run-time copies and lists under ``build/flow/setup``. It only tightens
or removes: no cell, limit or view of the kit is made looser, and nothing of
the kit is copied into the repository. ``make setup`` runs it, and it fails
when the SRAM derates typed into the constraints differ from what the kit
gives.

The set-up holds four things, each derived below: the cell lists, the layer
RC, the SRAM views with their derate, and a setup margin for each stage of the
flow.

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
     - 118
     - Probe and power-management cells (``lpflow``), flip-flops that have no
       plain scan twin (``dfbb*``, ``dfrbp``, ``dfsbp``, ``dfxbp``, ``dfrtn``,
       ``edf*``), scan flip-flops (added by the scan step only), latches and
       ``dlclkp``, tri-state buffers, the ``_0`` drives, and decap, fill, tap
       and diode cells (placed by the flow itself)
   * - ``allowed.txt``
     - 310
     - every other cell
   * - ``synth_dont_use.txt``
     - 144
     - ``dont_use.txt`` plus the clock-tree and delay cells, which synthesis
       must leave to the tree builder and hold repair
   * - ``clock_tree.txt``
     - 10
     - ``clkbuf_1`` to ``clkbuf_16`` and ``clkinv_1`` to ``clkinv_16``
   * - ``hold_fix.txt``
     - 8
     - ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``,
       ``dlymetal6s2s_1``, ``dlymetal6s4s_1``, ``dlymetal6s6s_1``, ``buf_1``,
       ``buf_2``

Synthesis may use only ``dfxtp``, ``dfrtp`` and ``dfstp`` flip-flops, because
each has a scan twin of the same drive (``sdfxtp``, ``sdfrtp``, ``sdfstp``)
that the scan step swaps in after the floorplan. We keep enable flip-flops
out as well, since their scan twin (``sedfxtp``) costs about 0.4 ns a path at
the slow corner against 0.18 ns for a scan mux in front of a plain flip-flop.
The clock gates are instantiated in the RTL (``sdlclkp``) and are not on any
list.

Layer RC
--------

The layer RC comes from the kit's OpenRCX rules,
``rules.openrcx.sky130A.{min,nom,max}.calibre``, which sign-off also
extracts with. For each routing layer we take a wire of minimum width over
the layer below it, with a neighbour on each side one free track away (a
spacing of two pitches less one width, that is 0.56 um on met1). The
capacitance per micron is the ground term of that table row plus twice its
coupling term, and the resistance is the rule's own figure at minimum width.
Via resistance per cut is the kit's (mcon 9.3 ohm, via 4.5, via2 and via3 3.41,
via4 0.38).

.. list-table:: Layer RC at the max corner, used by the flow at ss
   :header-rows: 1

   * - Layer
     - C (fF/um)
     - R (ohm/um)
   * - li1
     - 0.078
     - 91.0
   * - met1
     - 0.129
     - 1.665
   * - met2
     - 0.113
     - 1.665
   * - met3
     - 0.137
     - 0.232
   * - met4
     - 0.120
     - 0.232
   * - met5
     - 0.170
     - 0.024

The nominal and minimum tables are written beside it (``rc/nom.tcl``,
``rc/min.tcl``). The flow uses the max table at the slow corner. The set-up
also writes a copy of the platform folder whose ``setRC.tcl`` is this table,
because some steps of the flow source that file by name. Signal wires are
estimated on met1 to met4 and clock wires on met3 and met4. The comparison
with OpenRCX (within 5%) needs routed wires and is made at the routed stage.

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
leave room for what is still to come. We estimate the setup loss from one
stage to the next at the slow corner and give every stage a margin that is the
sum of the losses after it. A design that meets one stage's margin then stays
positive at the next stage, as long as that stage loses no more than its
estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Loss to the next stage (ns)
     - Cause
     - Margin (ns)
   * - synthesis
     - 0.18
     - scan mux in front of every flip-flop
     - 1.68
   * - floorplan
     - 0.30
     - placed wires against the synthesis estimate
     - 1.50
   * - placement
     - 0.40
     - clock skew and 5% OCV on the built tree
     - 1.20
   * - clock tree
     - 0.80
     - routed detours and congestion
     - 0.80
   * - global route
     - 0
     - extraction reads no worse than global route on sky130hd
     - 0

The losses were first guessed (0.18, 0.50, 0.35 and 0.30 ns) and then set
from two runs at LANES = 3 (r04 and r05 in the runs table), which lost up to
0.02 ns from the synthesis estimate to placement, up to 0.37 ns from placement
to the clock tree and up to 0.75 ns from the clock tree to global routing, on
register paths. Each loss in the table covers the worst one seen.

Synthesis gets its margin as extra setup uncertainty (0.4 ns plus 1.68 ns).
The flow's own repair uses the margin of its stage: the floorplan and
placement steps 1.20 ns, the repair after the clock tree 0.80 ns, and the
repair after global routing none.

Ports that are timed from the clock at the pin (the residual port) are not
covered by these margins. Before the clock tree they see ideal clocks, and the
tree then adds the whole insertion delay of core_clk to ``res_ready``. That
path is closed by the floorplan and the tree (the floorplan document has the
clock tree), not by margin.

Margins through routing
-----------------------

On the routed layout of run r15 every stage met its margin on register paths,
and the next stage stayed positive. The stages are read as for the runs
through global routing. The routed figure is sign-off's, on extracted wires.

.. list-table:: Worst core_clk setup slack at ss_100C_1v60 (ns), run r15
   :header-rows: 1

   * - Stage
     - Margin
     - Register paths
     - Port paths
   * - placement (ideal clocks)
     - 1.20
     - +1.208
     - +0.815
   * - clock tree
     - 0.80
     - +1.338
     - +0.952
   * - global route
     - 0
     - +1.179
     - +0.906
   * - routed and extracted
     - sign-off
     - +0.910
     - +0.521 (``res_ready``)

The loss from global routing to the extracted layout was 0.27 ns on register
paths, where the table allows none. Extracted wire capacitance is 20 to 30%
over the set-up's estimate (see below), and global routing does not show it.
This layout still passed with 0.91 ns in hand, but a design that only met the
global-route margin would fail by 0.27 ns, so that loss must enter the table
(0.30 ns after global routing, which moves every earlier margin up by as much)
before the outline is frozen. obs_clk kept over 6.7 ns at every stage.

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

On the finished layouts of runs r07 and r08 the resistance agrees within 1% on
every layer and corner, but the set-up's capacitance is 18 to 34% below
OpenRCX, and the check fails. The set-up assumes one free track on each side
of a wire, while the routed block is denser than that and its met1 also runs
beside the cells' own metal, which is the most likely cause. Long nets
(500 um or more) show the same, since their extracted capacitance is a median
1.39 times the set-up's estimate in r07.

.. list-table:: Capacitance (fF/um) at the max corner, run r07
   :header-rows: 1

   * - Layer
     - Set-up
     - OpenRCX fit
     - Difference
   * - met1
     - 0.129
     - 0.169
     - -24%
   * - met2
     - 0.113
     - 0.146
     - -22%
   * - met3
     - 0.137
     - 0.174
     - -21%
   * - met4
     - 0.120
     - 0.173
     - -31%
