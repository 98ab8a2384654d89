Release 1.2: the settings-changed flag in metal only (run r24)
==============================================================

Release 1.2 adds index 0x07, the settings-changed flag, as a metal-only change
on release 1.1's routed layout. Release run r24 was ``make signoff`` in a clean
clone of commit 72d270c with an empty build folder. It rebuilt release 1.1,
signed it off, then built the change on that layout and signed the change off
under its own configuration (``signoff/sulafat_trk_settings_changed.toml``).

The change's own layout has these checksums (``make layout-digest`` on
``build/eco/settings_changed/final``), the same in r24 and in the second build
that ran ``--release``: DEF
``ef6120692ecab2529b72511f9083ca629def27aaf225646e8ea1ffed48ebc27e``, netlist
``6424bba17213b04b15d6b3f4d051f69a990f2638c2d300749e65ed9245e7c7eb``, GDS with
its dates zeroed
``5ef23dcc9056fe2476e428766fdcc429bf96bc20838c24c3f14cad79a29e227d``.

.. image:: eco_settings_changed_r24.png
   :width: 640

The picture is the changed region of r24's layout, 180 x 155 um round cluster
c17, with the change's nets drawn over the cells and every other net hidden.

Release 1.1 as rebuilt
----------------------

The base that the change starts from is release 1.1 as ``make`` rebuilds it.
Three builds of commit 46b8ad0's layout files were compared: r23's own, a
rebuild in a clean clone of 9a94c0f before the change was written, and r24's.
The DEF and the netlist are the same byte for byte, and the GDS is the same
once the dates in its library and cell headers are zeroed (``make
layout-digest``, ``scripts/layout_digest.py``):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - file
     - SHA-256 in r23, the rebuild and r24
   * - DEF
     - ``ca2a940403154e5e8407cbd1b4b0c8716e3886c9585333fa54832287eea4dc56``
   * - netlist
     - ``e854d1fc26179ac551d79c2fcb2e24cfb7cc8a4a8446fde24b3d3dbfccb01420``
   * - GDS, dates zeroed
     - ``4f79fb14262d8adb346d8b27e8232d6f797d16ad89b32d2b170d74bd29badae6``

The change's own files are new. No source, script or setting that release
1.1's layout is built from changed, the spare plan and its script included.
The Makefile only gained the layout's checksums and the change's targets.

The change
----------

The flag is set by every good write setting and cleared by clear counters and
by the core reset. A read of 0x07 returns it in bit 0, where release 1.1
answered a bad packet. In the configuration unit that takes three cones:

* the index check: a read of 0x07 is no longer a bad packet, which moves the
  response type, the bad-packet count and the response data path;
* the read data: bit 0 of the response takes the flag at a read of 0x07;
* the flag itself, a new register on the ungated core_clk.

Synthesis of the patched RTL differs from release 1.1's throughout (45,473
cells against 45,846). ``scripts/cone_transplant.py`` compared the 20,655
register, clock-gate, macro and output endpoints by 4,096 random vectors: 11
endpoints of the configuration unit changed (the bad-packet counter's bits 0 to
6, the response type bits 28 to 30 and response data bit 0) and the flag's
three were added, and none outside the unit. Taking the unit's endpoints whose
new cones hold logic that release 1.1 lacks as well, 200 endpoints got their
whole cone from the new netlist: 931 cells copied, 678 swept, 46,105 cells in
the change's synthesized netlist. The equivalence checker proved it equal to
the patched RTL. An earlier version that stopped each copied cone at nets of
release 1.1 with the same signature was wrong on nine endpoints (the counters'
high bits, behind a carry that the vectors seldom reach), and the checker gave
no answer on it. That is why the copy now goes down to registers.

Spares used
-----------

Every gate is on cluster c17, at (1,071, 860) um, beside the unit's packet
decode. The distance is from the spare to the farthest logic cell that it
connects to, by cell origin.

.. list-table::
   :header-rows: 1
   :widths: 24 9 14 53

   * - spare
     - kind
     - distance
     - function
   * - ``spare_c17_buf4_0``
     - buf4
     - 44.5 um
     - the decode of the index's upper bits (``_004651_``, an ``or2_1``)
       buffered for its two new loads
   * - ``spare_c17_nor2_0``
     - nor2
     - 44.6 um
     - index is 0x07
   * - ``spare_c17_delay_0``
     - delay
     - 48.9 um
     - release 1.1's read-index decode (``_004654_``, an ``a22o_1``) as a light
       load on its weak driver
   * - ``spare_c17_inv_0``
     - inv
     - in c17
     - that decode inverted
   * - ``spare_c17_oai21_0``
     - oai21
     - 61.7 um
     - index valid for a read: release 1.1's decode or 0x07, into the
       ``a21oi_1`` of the opcode check
   * - ``spare_c17_xor2_0``
     - xor2
     - in c17
     - the flag inverted, the other input tied high
   * - ``spare_c17_nand2_0``
     - nand2
     - 38.0 um
     - not a read of 0x07
   * - ``spare_c17_mux2_0``
     - mux2
     - 46.0 um
     - response data bit 0 inverted, the flag at a read of 0x07, into the
       ``o21ai_0`` before the register
   * - ``spare_c17_inv_1``
     - inv
     - 43.8 um
     - setting write inverted
   * - ``spare_c17_aoi21_0``
     - aoi21
     - 85.4 um
     - next flag value: set by a setting write, cleared by clear counters
       (taken from the buffered ``net21875``)
   * - ``spare_c17_sdfrtp_0``
     - sdfrtp
     - 72.7 um
     - the flag register ``u_config.settings_changed``

By kind: two inverters, one each of nand2, nor2, aoi21, oai21, xor2, mux2,
buf4, delay cell and sdfrtp, eleven cells. No spare of another cluster and no
new cell was needed. The flag register is clocked from
``clknet_leaf_62_core_clk``, its reset is ``net17075`` and its scan enable
``scan_en_0_295``, the nets of ``u_output.record_ctx[58]`` beside it, and its
scan pins join chain 3 between ``u_config.resp_data[12]`` and
``u_output.record_ctx[58]`` (chain 3: 1,112 to 1,113 flip-flops).

Nets routed again
-----------------

24 nets, all on met1 and met2, 823 um of new wire in all:

* 11 new nets of the change: ``eco_flag_n``, ``eco_flag_next``,
  ``eco_flag_read_n``, ``eco_index_decode``, ``eco_index_flag``,
  ``eco_read_data_n``, ``eco_read_index_delayed``, ``eco_read_index_n``,
  ``eco_read_index_valid``, ``eco_setting_write_n`` and
  ``u_config.settings_changed``;
* 8 nets that gained pins and kept all their wiring, with a branch from their
  driver: ``_004645_``, ``_004651_``, ``_004652_``, ``_010228_``,
  ``clknet_leaf_62_core_clk``, ``net17075``, ``net21875`` and
  ``scan_en_0_295``;
* 4 nets that lost a pin and were routed again from nothing: ``_004654_``,
  ``net24790``, ``u_config.resp_data[12]`` (the chain link) and the tie net
  ``spare_c17_high``;
* the tie net ``spare_c17_low``, whose every load went to the change, left
  with its tie pin and no wiring.

Sign-off's frozen check counted 24 nets routed again, and no cell added,
removed, resized or moved.

Masks
-----

The layers that must match release 1.1 exactly are via3, met4, via4 and met5,
and the frozen check passed on all of them. The change costs seven masks: li1
(the pads of the new contacts), mcon, met1, via and met2, where its wires are,
and via2 and met3, because ``net24790``, which lost its pin on the
response-data gate, ran on met3 in release 1.1 and now runs on met1 and met2.

Trials
------

The first mappings failed at timing or at the frozen check (runs/runs.csv,
r24-T1 to r24-T3, on builds of uncommitted versions of the change's files):

* T1 tapped ``_004661_`` (an ``a21oi_1``) and ``_007612_`` (an ``o21ai_0``)
  into c17, 55 and 47 um away: 0.702 and 0.690 ns of slew at ss against
  0.5 ns. The wire alone does it at that distance, whatever the load.
* T2 took the read data from ``_007601_``, an ``a221o_2``, but that net ran
  on met3 and met4 to its load, so via3 and met4 changed too.
* T3 put two ``_4`` inputs on ``_004651_`` (an ``or2_1``): 0.560 ns. A spare
  ``buf_4`` now drives both.
* Routing: OpenROAD's detailed router left one spacing violation against a
  held wire that it could not move. The place-and-route tool's router, given
  the kept nets as regular wiring, moved up to 34 of their 57 wires (the
  splice check failed on it), and given their own wiring as special wiring it
  ignored it and routed them whole. Branches from a load pin found no access
  on four pins. Branches from the driver routed.

Timing of the change's own paths
--------------------------------

``make eco-paths`` on sign-off's extraction of the changed layout (ns):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path
     - setup ss, func
     - hold ff, func
     - setup ss, shift
     - hold ff, shift
   * - into the flag (D)
     - +3.667
     - +0.386
     - +40.334
     - +0.386
   * - scan into the flag (SCD)
     - +11.052
     - +0.266
     - +47.719
     - +0.266
   * - scan out of the flag
     - +11.195
     - +0.310
     - +47.862
     - +0.310
   * - flag to the response register
     - +10.391
     - +0.496
     - +47.058
     - +0.496
   * - index check to the packet registers
     - +0.917
     - +0.955
     - +37.584
     - +0.955

No delay cell was needed for hold. The index check now runs through the
spare delay cell, the inverter and the OAI gate, 60 um each way, so its path
from ``u_config.index[5]`` into ``u_config.malformed_count[4]`` fell from
+2.882 ns in r23 to +0.917 ns at ss (own timing of r23's layout on r23's
extraction). It is the change's tightest path, and the block's worst setup is
still ``res_ready``.

Figures before and after
------------------------

Release 1.1 is r23's sign-off; release 1.2 is the change's sign-off in r24.
Both at ss unless noted, on extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.1 (r23)
     - release 1.2 (r24)
   * - setup slack, func (``res_ready``)
     - +0.432 ns
     - +0.432 ns (+0.4316)
   * - hold slack at ff (``scan_in[5]``)
     - +0.034 ns
     - +0.034 ns
   * - hold slack at tt
     - +0.057 ns
     - +0.057 ns
   * - shift setup
     - +2.928 ns
     - +2.928 ns
   * - core_clk insertion, latest pin (``make clock-insertion``)
     - 2.785 ns, 7,794 pins
     - 2.786 ns, 7,795 pins
   * - residual-port spread
     - 46 ps
     - 46 ps
   * - clock skew, port skew, clock slew at tt
     - 0.193 ns, 0.069 ns, 109.5 ps
     - 0.194 ns, 0.069 ns, 109.5 ps
   * - cells after synthesis (logic cells)
     - 45,846 (45,192)
     - 46,099 (45,423), the transplanted netlist
   * - registers
     - 8,020
     - 8,021
   * - placed cells, cell area, utilization
     - 66,350, 657,203 um2, 49.69%
     - the same
   * - wire, vias
     - 3,145,793 um, 512,850
     - 3,146,386 um, 512,916
   * - power (workload)
     - 83.62 mW
     - 83.60 mW, over a workload 93 ns longer (the flag's read)
   * - IR drop, DRC, LVS, antennas
     - 0.050%, 0, clean, 0
     - the same
   * - coverage, lines and branches
     - 99.47%, 98.89%
     - 99.47%, 98.90%
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - block interval and latency
     - 64 and 151 cycles
     - 64 and 151 cycles
   * - scan chains
     - 1,111, 1,112 (six), 237
     - chain 3 at 1,113
   * - scan_en loads on core_clk flip-flops
     - 7,783
     - 7,784, the worst pins and figures unchanged
   * - frozen figures
     - no frozen table
     - 0 cells added, removed, resized or moved; 24 nets routed again

Sign-off
--------

The change's sign-off in r24, some of its summary lines (the whole summary,
with release 1.1's, is runs/signoff_r24.txt)::

    signoff 1.6d: sulafat_trk_settings_changed (block, sky130hd)
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  electrical   19 of 19 items passed, 311 s
    PASS  slack        45 of 45 items passed, 315 s
    PASS  frozen       12 of 12 items passed, 471 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  rtl          7 of 7 items passed, 896 s
    PASS  lvs          11 of 11 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 2371 s
    PASS  goals        19 of 19 items passed, 0 s
    SIGNOFF PASS sulafat_trk_settings_changed: 30 passed; not applicable: rebuilt, levels, faults, record

The same configuration at the release bars, on a second build of the same
files whose DEF, netlist and GDS have r24's checksums, ended with ``SIGNOFF
PASS sulafat_trk_settings_changed: 31 passed``, the recorded figures compared.

Each of the change's goals was seen to fail once on a bound that its figure
breaks, in a scratch configuration (``--only frozen,goals``): ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at most -1 gave
``0 (at most -1)``, and ``nets_rerouted`` at most 23 gave ``24 (at most
23)``. A goal on a figure that the run does not measure (``cells_renamed``)
ended as an error, not a pass.

The project's checks on the changed layout (``make eco-checks``) passed 14 of
14: the change's scan shift and spare checks and release 1.1's insertion
delay, clock slew, outline, pin sides and layer RC checks, each with its
bad-input test. The scan check traced chain 3 at 1,113 flip-flops with the
flag on it and 131 spare flip-flops off the chains, and shifted every chain.
Its bad-input case connects ``u_output.record_ctx[58]``'s scan input past the
flag and fails on the structure and with 570 mismatches in chain 3. The spare
check's bad-input case moves an input of an unlisted spare onto the flag's
next-state net and fails on it. The reach left by kind:

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - kind
     - used
     - free
     - farthest logic cell from a free spare
   * - inv
     - 2
     - 130
     - 350 um, 1,544 cells past 200 um
   * - nand2, nor2, mux2
     - 1 each
     - 65 each
     - 340 um
   * - aoi21, oai21, buf4, sdfrtp
     - 1 each
     - 65 each
     - 350 um
   * - xor2
     - 1
     - 65
     - 335 um
   * - delay
     - 1
     - 131
     - 185 um
   * - buf8, sdfxtp
     - 0
     - 66 each
     - 190 um

Hold on ``scan_in[5]`` in release 1.1
-------------------------------------

Hold at ff is +0.034 ns on ``scan_in[5]`` into the first flip-flop of chain 5
in release 1.1 (r22: +0.305 ns). The port's buffer ``input759`` drives only
that flip-flop. It was traced on r23's and r22's saved stage databases, and
the global-route stage was replayed on each run's tree database with the same
settings (every repair line of the replay matched the run's log):

* after the tree both runs have ``dlygate4sd1_1``;
* the stage's first slew repair sizes it to ``clkbuf_2``, and hold repair
  then to ``clkdlybuf4s50_1`` (hold at ff +0.302 ns in r23);
* the stage's hook repairs slew once more for the test pins, with their case
  analysis lifted, against 0.5 ns less 40%, 0.300 ns. In r22 the delay cell's
  slew was 0.2993 ns and it stayed. In r23 it was 0.3019 ns, so the hook sized
  it back to ``clkbuf_2``, and no hold repair runs after it.

The 2.6 ps came from the global-route estimate of the last met2 segment into
the flip-flop, 0.19 fF more in r23. With spare cluster c60, which stands round
that flip-flop, taken out of r23's tree database before routing, the estimate
matched r22's. With the delay cell put back in memory on r23's final layout,
hold is +0.311 ns. The fix is a hold repair after the hook's slew repair, or a
slew repair limited to the test pins' own nets. It changes the base, so it
waits for the next one. Why the spares raise that one segment's estimate was
not found.

Found after the run
-------------------

The release commit named the change's folder ``ECO_DIR`` in ``eco/eco.mk``.
The Makefile uses that name for the output folder of the flow's slew ECO
stage, and eco/eco.mk is included after it, so in r24 that stage wrote its
logs and SPEFs into ``eco/settings_changed`` of the clone instead of
``build/flow/eco``. Its inputs and results were the same, and the checksums of
release 1.1's layout show it. Commit a994901 renames the variable. ``make finish
eco-layout`` in a clean clone of a994901 gave both layouts with the checksums
above and left the tree clean.

Not checked
-----------

* No gate-level simulation with delays: sign-off's gatesim runs the
  testbench on the netlists without delay.
* The flag's function under scan capture (``scan_en`` high then low) was not
  simulated beyond the shift check.
* The scratch copy's own router checker reports shorts and small li1 areas
  where a branch meets its held net at the driver's pin, and spacing faults
  inside held nets' special wiring. Both are artifacts of the copy, where
  those shapes belong to different nets; sign-off's DRC judges the spliced
  layout.
