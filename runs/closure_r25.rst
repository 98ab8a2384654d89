Run r25: the next base, release 1.3
====================================

Release 1.2 (run r24) was release 1.1's layout with one metal-only change, the
settings-changed flag. Release 1.3 is a new base: the flag is in the RTL, and
the weaknesses that waited for a new layout are fixed at their cause. The
outline is the one fixed at RTL freeze, and every limit of release 1.1 holds.
Run r25 is ``make signoff`` in a clean clone of commit 37c0f7b with an
empty build folder (56 minutes). The release commit bf1f4bc adds to it only
the figures that r25 recorded, the run table's checksums and documents. Run
r26 is ``make signoff`` in a second clean clone of bf1f4bc with an empty build
folder, with ``signoff run --release`` beside it once the layout was built,
and ``make layout-digest`` after it.

.. list-table:: The release bars (run r26)
   :header-rows: 1

   * - bar
     - result
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks; project checks 22 of 22; hand-off views
       checked
   * - tree after ``make signoff``
     - clean: runs/signoff.csv and runs/stage_margins.rst written again with
       the committed content
   * - ``make layout-digest``
     - DEF e7769ef5..., netlist b4ae4e1c..., GDS 8880efe6..., as in the run
       table for r25
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks, the comparison with the recorded figures
       (record, 18 of 18) among them

A first start of ``--release`` overlapped the moment when ``make signoff``
copied the finished layout to ``build/flow/final`` again, so it was stopped
and started once more after the copy; the copy's content is the same.

What changed, against r23 and r24
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - item
     - change
     - why
   * - the flag in the RTL
     - the configuration unit's register at index 0x07, on a scan chain
       (chain 5 in r25) like any other register; model, cases and testbench from release 1.2's patches
     - release 1.2 made it in metal on spares; a base carries it in the source
   * - hold repair last
     - placement, clock tree, global route and the ECO stage each repair setup
       and then hold, and stop on a hold miss at ff
     - in r23 the global-route stage's test-pin slew repair sized the delay
       buffer of ``scan_in[5]`` back after hold repair (+0.034 ns at ff), and
       the ECO stage repaired slew after every hold repair
   * - both modes in the repair
     - every repair reads the functional and the shift constraints at once,
       the ECO stage with both libraries and an extraction at each corner
     - the shift mode's reset bound missed by 1.2 ns in trials S2 and S3 of
       r23, where no stage saw it
   * - core_clk trunk
     - an inverter at the pin and one at the middle of the sinks drive every
       clock gate and two taps; the builder works below them; pads balance
       the gates' trees
     - the builder hung the large gates at different levels, and the latest
       pin moved from 2.60 to 3.02 ns between placements
   * - scan outputs
     - each pin on the south edge below its chain's last flip-flop
     - all eight stood at the middle of the edge, up to 2.2 mm from their
       chains' ends
   * - ``scan_en``
     - timed in the shift mode as a port against both clocks; a delay cell at
       the root of its tree; ``make port-figures`` a check
     - both modes held it constant, and at the pin's clock edge it had
       0.042 ns at ff against the 0.05 ns hold uncertainty
   * - synchronizer stitching
     - each first stage stitched right ahead of its own second stage;
       ``make sync-stitch``
     - with ``scan_en`` free, 19 of 23 first stages of r23 also fed another
       flip-flop through scan
   * - power record
     - ``make power-groups``: power by group and unit, clock-gating coverage
     - asked for the next job's estimate

Synthesis of the new RTL gives 45,473 cells with 8,021 registers (release 1.1:
45,846 and 8,020). The netlist differs throughout, since synthesis does not
keep its choices from one RTL to the next. The testbench caught 27 of 30
mutants and 19 of 20 in control logic, with 99.47% of lines and 98.90% of
branches, as for release 1.1's RTL and release 1.2's patched copy; the four
survivors are the same and are explained in doc/verification.rst.

Trials
------

Each trial ran the flow from synthesis to GDS in a scratch copy with four or
eight threads.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - trial
     - change
     - result
   * - T1
     - the flag in the RTL, release 1.1's flow
     - latest core_clk pin 2.936 ns, residual-port spread 124 ps: the tree
       moved by 0.15 ns with the new netlist alone
   * - T2
     - T1, both modes and hold last in every stage, ``scan_en`` timed in the
       shift mode, synchronizer stitching, scan-out pins
     - sign-off's timing groups passed (setup +0.193 ns, hold +0.176 ns), but
       the latest pin was 3.048 ns, over the 3.0 ns limit
   * - C1 to C3
     - T1 with the core_clk trunk, at placement densities 0.42, 0.40 and 0.44
     - latest pin 2.709, 2.568 and 2.748 ns; residual-port spread 42, 14 and
       23 ps
   * - T3
     - T2 with the trunk (the release's settings)
     - latest pin 2.783 ns; spread 49 ps; four trunk nets had the names of
       their cells, so sign-off's netlist reader failed and they had no
       parasitics; renamed
   * - T4
     - T3 with the nets renamed
     - the release layout: sign-off's timing, clock, crossing, structure,
       placement and equivalence groups passed; route correlation failed on
       one endpoint (below)
   * - P40, P44
     - T4 at placement densities 0.40 and 0.44
     - latest pin 2.611 and 2.645 ns; spread 23 and 51 ps

Run T2 shows the cause that the trunk removes. With the same tree settings as
r23, the new netlist and placement put the FFT's gate on a lower branch, and
the latest pin went from 2.785 to 3.048 ns. With the trunk every gate's clock
pin sits at 0.637 to 0.654 ns at ss on every placement tried, before its pads,
and the latest pin stayed between 2.568 and 2.783 ns on six placements. The
residual-port registers have a tap of their own, but the builder spends skew
below it, and their spread went from 14 to 51 ps; P44 misses the 50 ps aim by
1 ps and r25 meets it by 1 ps.

The route-correlation check failed on T4 with one endpoint at +10.5%: the
worst path into ``u_input.ready_q/D`` ended in a rise at global route and in a
fall after extraction, so the check compared two different paths. Compared
transition by transition, that endpoint differs by +3.3% (rise) and +2.5%
(fall). The check now compares each endpoint's rise and fall paths with their
own, 400 paths for the 200 endpoints, and it still fails at three times the
capacitance. The stage-margin check also failed on T4, at the floorplan's
shift setup of -185 ns: before placement there is no ``scan_en`` tree, and
the freed ``scan_en`` drives every flip-flop unbuffered. The shift mode's
setup is now judged from placement on, as hold already was.

The clock tree
--------------

The stage table (runs/clock_stages_r25.txt, ``make clock-stages``) starts
with the trunk: the port, ``clock_trunk_root`` (``inv_16`` at the pin),
1,065 um of wire, and ``clock_trunk_middle`` (``clkinv_16`` at x = 1,040,
y = 888 um), whose net is 94 um long and reaches every gate at 0.637 ns. Each
gate whose tree is early gets ``clkbuf_2`` pads ahead of it until its latest
register is within one pad of the latest register of the clock. The latest pin
is behind the association unit's gate, one pad and four of the builder's
stages.

.. code-block:: text

   path to u_assoc.gen[19]$_DFFE_PP0P_/CLK, arrival 2.783 ns
     stage                                        cell              x_um    y_um cell_ns wire_ns fanout len_um arrival_ns
     core_clk                                     port                 0     837   0.000   0.222      1     14      0.222
     clock_trunk_root                             inv_16              16     839   0.227   0.037      1   1065      0.485
     clock_trunk_middle                           clkinv_16         1040     888   0.150   0.002     13     94      0.637
     clock_pad_1729642                            clkbuf_2          1033     891   0.199   0.000      1      5      0.836
     u_assoc.u_clock_gate.u_icg                   sdlclkp_4         1038     891   0.421   0.002      1     66      1.258
     clkbuf_0__000385_                            clkinv_8           987     877   0.271   0.013      1    486      1.542
     clkbuf_1_0_0__000385_                        clkinv_16         1252    1106   0.357   0.010      8   1426      1.909
     clkbuf_3_5__f__000385_                       clkbuf_16         1320    1070   0.509   0.005      7    490      2.423
     clkbuf_leaf_44__000385_                      buf_12            1400    1019   0.356   0.004     16    220      2.783

.. list-table:: core_clk at ss_100C_1v60, extracted (``make clock-insertion``)
   :header-rows: 1

   * - layout
     - insertion delay (ns)
     - residual-port registers (ns)
     - spread (ps)
   * - r23 (release 1.1)
     - 2.530 to 2.785
     - 2.675 to 2.721
     - 46
   * - T2 (no trunk)
     - 2.830 to 3.048
     - 2.912 to 2.986
     - 74
   * - C1, C2, C3
     - 2.410 to 2.709, 2.304 to 2.568, 2.422 to 2.748
     - 2.657 to 2.699, 2.347 to 2.362, 2.567 to 2.590
     - 42, 14, 23
   * - r25 (release 1.3)
     - 2.524 to 2.783
     - 2.601 to 2.650
     - 49
   * - P40, P44
     - 2.196 to 2.611, 2.386 to 2.645
     - 2.588 to 2.611, 2.511 to 2.562
     - 23, 51

Placements C1 to C3 closed the trunk before the scan-out pins moved; r25 and
P40 have the moved pins, and every one has the latest pin at least 150 ps
inside 3.0 ns. The residual-port spread meets 50 ps on all but P44.

Stage table and hold
--------------------

Every stage repairs the functional and shift modes together, hold last
(runs/stage_margins.rst, r25):

.. list-table:: Worst setup at ss_100C_1v60 and hold at ff_n40C_1v95 (ns)
   :header-rows: 1

   * - stage
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - placement
     - +1.510
     - +0.173
     - +7.057
     - +0.173
   * - clock tree
     - +0.560
     - +0.151
     - +6.165
     - +0.151
   * - global route
     - +0.467
     - +0.151
     - +6.204
     - +0.151
   * - routed, extracted
     - +0.485
     - +0.177
     - +6.013
     - +0.177

Each repair step stamps the cells that it adds or sizes, and the ECO stage
names the last step to touch a cell on each of the five worst hold paths at ff
(its own extraction, both modes):

.. code-block:: text

   hold path 1: +0.179 ns at shift_fast, u_input.ready_q$_DFF_PP0_/Q to res_ready, last touched by clock_tree.setup at output902 (sky130_fd_sc_hd__buf_6)
   hold path 2: +0.179 ns at fast, u_lanes.delay_i[16]$_DFF_PP0_/Q to u_lanes.delay_i[24]$_DFF_PP0_/D, last touched by placement.flow at u_lanes.delay_i[16]$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_1)
   hold path 3: +0.181 ns at fast, u_lanes.delay_q[36]$_DFF_PP0_/Q to u_lanes.delay_q[44]$_DFF_PP0_/D, last touched by placement.flow at u_lanes.delay_q[36]$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_1)
   hold path 4: +0.181 ns at fast, u_fifo.u_write_gray_sync.g_bit[2].u_sync.stage1$_DFF_PP0_/Q to u_fifo.u_write_gray_sync.g_bit[2].u_sync.q$_DFF_PP0_/D, last touched by placement.flow at u_fifo.u_write_gray_sync.g_bit[2].u_sync.stage1$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_1)
   hold path 5: +0.183 ns at fast, u_lanes.delay_q[22]$_DFF_PP0_/Q to u_lanes.delay_q[30]$_DFF_PP0_/D, last touched by placement.flow at u_lanes.delay_q[22]$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_1)

The first path is the shift mode's hold on ``res_ready``, whose output buffer
the clock-tree stage's setup repair sized last. The others are shift-register
hops of the lanes' delay lines and a synchronizer's two stages, which no repair
touched after placement: they stand as placement left them, with more than
the 0.15 ns margin. The ECO stage added 676 hold buffers after
routing. The ECO stage stopped with an error, as it must, on a scratch copy of
the shift constraints that asks 3 ns of hold on ``scan_in[5]`` with its path
held dont_touch.

Worst paths
-----------

runs/worst_paths_r25.txt lists the five worst setup paths at ss and hold paths
at ff of each mode from sign-off's timing. Functional setup is set by
``res_ready`` (++0.481 ns ns), then the residual inputs ``res_last`` and
``res_first``. The shift mode's worst setup is the reset bound of
``core_rst_n`` through the test-mode mux to the window RAM's clock gate
(+5.993 ns; r23 +2.946 ns, trials S2 and S3 of r23 -1.2 ns).

Scan
----

Chains 0 to 6 hold 1,110 to 1,123 flip-flops and chain 7 holds 237. Each
synchronizer's first stage stands right ahead of its own second stage, and a
chain ends on neither a synchronizer stage nor a port register. ``make
sync-stitch`` passes 23 of 23 stages (release 1.1's netlist: 4 of 23).

The scan outputs stand below their chains' ends
(runs/scan_out_r25.txt, ``make scan-out-distance``). By route the path from
the last flip-flop to the pin detours round the south SRAM row, so it is
longer than the straight distance:

.. list-table:: From each chain's last flip-flop to its scan_out pin (um)
   :header-rows: 1

   * - chain
     - r23 pin x
     - r23 by route
     - r25 pin x
     - r25 straight
     - r25 by route
   * - 0
     - 1,246.8
     - 1,423
     - 208.6
     - 553
     - 943
   * - 1
     - 1,247.8
     - 1,909
     - 443.2
     - 532
     - 774
   * - 2
     - 1,248.7
     - 1,013
     - 849.4
     - 569
     - 1,031
   * - 3
     - 1,249.6
     - 815
     - 1,172.3
     - 116
     - 258
   * - 4
     - 1,250.5
     - 270
     - 1,470.8
     - 531
     - 855
   * - 5
     - 1,251.4
     - 323
     - 1,632.3
     - 535
     - 1,087
   * - 6
     - 1,252.3
     - 1,518
     - 2,107.5
     - 1,084
     - 1,083
   * - 7
     - 1,253.3
     - 2,214
     - 2,425.8
     - 1,254
     - 1,324
   * - total
     -
     - 9,485
     -
     - 5,174
     - 7,355

Chains 4 and 5 end farther from their pins than in r23, whose middle pins
happened to be close to them; the longest path fell from 2,214 to 1,324 um.

``scan_en`` has a ``dlygate4sd3_1`` ahead of its tree. Changing at the clock
edge at the clock pin, it reaches every scan-enable and clock-gate test pin at
ff at least +0.445 ns after that pin's own edge, net of the hold
time (``make port-figures``; r23 and r24 +0.042 ns, which the check fails).
Sign-off times it in the shift mode at the locked budget against both clocks.

Power
-----

The workload's power at ss (``make power-groups``, run r25, sign-off's
activity and extraction). The SRAM row is the limits' fixed 3 mW for each
256x32 macro and 4 mW for each 512x32 macro: an assumed input, not a
measurement. Sign-off's own figure, 82.02 mW, also counts the
macros' typical-only Liberty power (18.54 mW) on top of the fixed
20 mW.

.. code-block:: text

   Workload power at ss_100C_1v60, run r25
   
   group                        mW   share
   clock network            10.542   16.6%
   registers                15.706   24.7%
   combinational logic      16.815   26.5%
   SRAM macros              20.000   31.5%  fixed per macro in the limits, an assumed input
   leakage                   0.417    0.7%
   sum of groups            63.480
   total                    63.480
   
   Timer's total with the macros' own Liberty power: 62.020 mW, of which the macros 18.541 mW (typical-only views, not counted above).

By unit (runs/power_r25.txt has the whole table), with each unit's clock gate
and the tree behind it: the FFT 17.3 mW, the spectral unit 12.2 mW (8 mW of it
its two SRAMs), the lanes 8.6 mW, the window 4.8 mW, the association 4.6 mW and
the FIFO 3.6 mW; the repair and port buffers, which carry no unit name, take
8.9 mW, and the trunk with its pads ahead of the gates 2.0 mW.

Clock gating covers 7,273 of core_clk's 7,784 registers (93.4%) and none of
obs_clk's 237. In the workload the gates pass the clock in this share of
core_clk's cycles: spectral and window 91.8%, FFT 88.0%, the lanes' shared
gate 65.6% and each lane's 53.3%, input 45.1%, association 27.4%, configuration
3.0% and output 2.8%.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - r23 (1.1)
     - r24 (1.2)
     - r25 (1.3)
   * - cells after synthesis
     - 45,846
     - 46,099 (the change's netlist)
     - 45,473
   * - registers
     - 8,020
     - 8,021
     - 8,021
   * - setup, func, ss (ns)
     - +0.432 (``res_ready``)
     - +0.432
     - +0.481 (``res_ready``)
   * - hold, ff (ns)
     - +0.034 (``scan_in[5]``)
     - +0.034
     - +0.177 (lanes' delay line)
   * - shift setup, ss (ns)
     - +2.928
     - +2.928
     - +5.993 (reset bound)
   * - core_clk insertion, ss (ns)
     - 2.530 to 2.785
     - to 2.786
     - 2.524 to 2.783
   * - residual-port spread (ps)
     - 46
     - 46
     - 49
   * - clock skew, port skew (ns)
     - 0.193, 0.069
     - 0.194, 0.069
     - 0.237, 0.086
   * - clock slew at tt (ps)
     - 109.5
     - 109.5
     - 109.4
   * - obs_clk mean arrival, ss (ns)
     - 0.931
     - 0.931
     - 1.347
   * - ``scan_en`` at the pin's edge, hold at ff (ns)
     - +0.042
     - +0.042
     - +0.445
   * - synchronizer stages feeding their next stage alone
     - 4 of 23
     - 4 of 23
     - 23 of 23
   * - longest scan_out path by route (um)
     - 2,214
     - 2,214
     - 1,324
   * - placed cells
     - 66,350
     - 66,350
     - 66,218
   * - cell area (um2), utilization
     - 657,203, 49.69%
     - unchanged
     - 655,584, 49.65%
   * - wire (um), vias
     - 3,145,793, 512,850
     - 3,146,386, 512,916
     - 3,040,929, 512,449
   * - power, workload at ss (mW)
     - 83.62
     - 83.60
     - 82.02
   * - IR drop, VSS
     - 0.050%
     - 0.050%
     - 0.050%
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - spare cells
     - 990 in 66 clusters
     - 11 used
     - 1,065 in 71 clusters
   * - mutants, coverage
     - 27/30, 19/20; 99.5%, 98.9%
     - the same
     - 27/30, 19/20; 99.47%, 98.90%

Sign-off
--------

runs/signoff_r25.txt holds the summary of the release run. Its last line:

.. code-block:: text

   SIGNOFF PASS sulafat_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The congestion map of the first global route is runs/congestion_r25.png and
the routed layout runs/route_r25.png.

.. image:: route_r25.png
   :width: 600

Not checked, or left open
-------------------------

* The residual-port spread is 49 ps in r25, 1 ps inside the aim, and was
  51 ps on P44. The builder spends skew below the residual tap; a tap placed
  among those registers, or built without the builder, was not tried.
* The pads are judged on placement parasitics and come out up to 0.11 ns
  longer after extraction, so a padded gate's tree now sets the latest pin.
* Hold at placement is repaired to zero slack, not to the 0.15 ns margin,
  since the flow clears that setting for the placement stage.
* The ECO stage added 676 hold buffers after routing, although the
  global-route stage had met hold at ff with its margin. Why so many are
  needed on the extracted layout was not traced.
* obs_clk's mean arrival at ss rose from 0.931 ns (r23) to 1.347 ns. Its tree
  is still the builder's own, now built from the list of clock nets; the cause
  was not traced. The observable port counts from the mean arrival, and its
  worst slack is +7.169 ns.
* The tree builder's option that copies clock gates is still on its command
  line (tools/), but with the gates driving listed nets it copies none: r25
  has the eleven gates of the RTL.
* The residual-port spread and the latest pin were checked on six placements,
  the release's among them; sign-off ran on the release's only.
* A capture at the functional period stays untimed; the shift mode times
  shifting at 20 MHz only.
* No delay-annotated gate-level simulation was run.
