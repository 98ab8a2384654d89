Release 1.6 derivative: sulafat_trk4 at 12.5 ns
================================================

``sulafat_trk4`` is the block at ``LANES`` = 4, in an outline of its own, on
the base's flow and set-up. Its top is generated from the base's
(``make derived-rtl``), so below the top every name is the base's. This
record gives its outline, its first placement, the check of the inherited
set-up, the trials towards 12.5 ns and its power bound, and the run r38 (a
clean clone of commit 738fcc8 with an empty build folder, ``make signoff``
at both levels, 67 minutes). In r38 the level missed three of its bars:
its standard cells took 42.628 mW against 42.5, one scan input's hold at ff
stood at +0.149 ns against the flow's 0.15 ns, and the set-up's met2
capacitance read 5.1% over OpenRCX against the 5% allowed. It is not
released.

Outline
-------

The first synthesis at ``LANES`` = 4 gave 49,059 cells, 8,994 of them
registers, and 559,229 um2 of cell area with the flip-flops counted as their
scan twins (the base: 42,794 cells, 8,021 registers). The plan's estimate is
about 50,000 cells. With the six SRAMs (1,331,927 um2) at 45% and 3:2, the
floorplan script sized the core at 2511.14 x 1675.52 um, and the frozen core
in ``flow/levels.mk`` keeps that figure, as the base's keeps its own. The
rows then fill 2510.68 x 1672.80 um, and the die is 2530.80 x 1695.52 um
(4.291e6 um2, aspect 1.4926). The netlist fills 45.03% of the core, under the
outline check's 45.5%. The die and core figures are goals of
``signoff/sulafat_trk4.toml``.

First placement
---------------

.. image:: place_trk4_s10d1.png
   :width: 600

.. image:: congestion_trk4_s10d1.png
   :width: 600

Trial S10-D1 was the first layout: the base's flow and set-up as release 1.5
left them, at placement density 0.42. The same floorplan script placed the
six SRAMs in the base's arrangement on the larger outline and the pins on the
base's edges in the base's order. The band between the SRAM rows holds the
logic, and the data flows west to east as in the base, with one difference:
the four lanes sit together east of the association unit, beyond the output
unit, where in the base they lie west of the association.

.. list-table:: Mean x of each unit's registers in the first placements (um from the west edge)
   :header-rows: 1

   * - unit
     - S10-D1 (``sulafat_trk4``)
     - r36 (``sulafat_trk``)
   * - FFT
     - 424
     - 322
   * - window
     - 655
     - 715
   * - input
     - 884
     - 1,148
   * - spectral
     - 1,023
     - 1,329
   * - configuration
     - 1,034
     - 1,238
   * - association
     - 1,339
     - 1,686
   * - lanes (shared registers)
     - 1,438
     - 1,036
   * - output
     - 1,586
     - 1,458
   * - lane 0, 1, 2, 3
     - 1,861, 1,871, 1,964, 1,959
     - 1,095, 1,010, 1,052
   * - FIFO
     - 2,315
     - 2,250

The first global route overflowed by 207 tracks on 175 gcell edges, most of
them at the top of the even spectral RAM and at the mouth of the channel
between the two track RAMs, and the router's later passes left 2. The class
table at global route (the flow's own estimates) had every class positive:
register paths +0.791 ns at the worst (``u_spectral.first5`` to
``u_spectral.ranked[63]``), the lanes +1.127 to +1.175 ns each,
``res_ready`` +0.166 ns setup and +0.027 ns shift-mode hold.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - trial
     - change
     - result
   * - S10-D1
     - the base's flow as release 1.5 left it
     - sign-off failed slew at the trunk's inverters: the four lane gates,
       beyond the middle, each had a branch inverter on the root's net, which
       reached 1.9 mm and 0.50 pF, and took 0.746 ns at ss against 0.5.
       DRC, LVS, antennas, equivalence, crossings and every timing check but
       the slew passed. Setup +0.160 ns, hold +0.165 ns at ff.
   * - S10-D3
     - one branch inverter for the gates beyond the middle; the ECO stage
       of closure_r38.rst
     - the root's net was the base's length again. Sign-off failed slew at
       two buffers of ``scan_en``'s branch (0.5055 and 0.5017 ns), behind a
       net of three buffers over 1,191 um, and the standard cells took
       42.620 mW against 42.5
   * - S10-D4
     - every level of ``scan_en``'s branch grouped within 1,000 um
     - the tree step stopped on its own slew bound (0.481 ns on the
       placement estimates, bound 0.400 ns): the branch was a level deeper
       and its top net longer
   * - S10-D5
     - repeaters on the branch's nets whose loads spread over 1,000 um
     - slew passed (worst estimate 0.309 ns). Setup +0.199 ns, hold +0.1495
       ns at ff (a reference-timed scan input, below the 0.15 ns bar),
       standard cells 42.627 mW against 42.5. Gate-level simulation passed
       24 of 24
   * - S10-D6
     - placement density 0.44
     - standard cells 41.769 mW, setup +0.252 ns, hold +0.151 ns. Global
       route lost 0.720 ns on the core_clk registers
       (``u_spectral.first5`` to ``u_spectral.ranked[144]``) against the
       0.65 ns margin that the repair after the tree uses, and 48 of the 200
       worst endpoints changed after global route, over the route check's
       10%
   * - S10-D7
     - placement density 0.46
     - standard cells 41.958 mW, setup +0.048 ns, hold +0.151 ns. The routed
       layout lost 0.171 ns on ``res_ready``'s path (core_clk ports) against
       that class's 0.10 ns margin at global route
   * - S10-D8
     - placement density 0.43
     - the tree step stopped on ``res_ready``'s shift-mode hold, -0.064 ns
   * - S10-D9
     - density 0.42, slew and capacitance margins of repair at 10% in place
       of 20%
     - global route stopped on ``res_ready``'s shift-mode hold, -0.020 ns

S10-D5's hold miss came from the ECO stage, which had read that end at
+0.153 ns or more; it now repairs to the margin plus 0.01 ns
(closure_r38.rst). S10-D1 ran at six threads, the later trials at seven.

The power bound
---------------

The order bounds the standard cells at 42.5 mW: release 1.5's 39.36 mW, a
third of what the lanes and the association took in r36 for the fourth lane,
and three tenths of the output unit's and the FIFO's for the 13-word record.
In r38, as in S10-D5 before it, the lanes and the association took more than
that allowance:

.. list-table:: Workload power at ss_100C_1v60 by unit (mW, ``make power-groups``, SRAMs left out): r36 against r38 (S10-D5 gave the same to 0.001 mW)
   :header-rows: 1

   * - unit
     - r36
     - S10-D5
     - change
     - the bound's allowance
   * - lanes, with their repair buffers
     - 6.369
     - 8.677
     - +2.308
     - +2.123
   * - association, with its repair buffers
     - 1.758
     - 2.657
     - +0.899
     - +0.586
   * - output unit and FIFO, with their repair buffers
     - 1.172
     - 1.291
     - +0.119
     - +0.351
   * - FFT, spectral unit and window, with their repair buffers
     - 26.521
     - 26.349
     - -0.172
     -
   * - clock tree ahead of the gates
     - 2.084
     - 2.290
     - +0.206
     -

The association's comparisons grow with the square of the lane count, and
its gated registers by 35% (1,448 against 1,075), so a third was short for
it. Density 0.44 took the clock network from 9.935 to 9.333 mW and
met the bound, but at a cost in the set-up's margins that the base's repair
uses; no trial met the bound and every check at once.

The set-up inherited
--------------------

The set-up's notes ask a block that inherits it to check, on its first
routed layout, the layer R and C against OpenRCX (within 5%), global-route
delay against extracted on the 200 worst endpoints (within 8%) and each
stage's loss against its margin in every class and both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - check
     - r36 (``sulafat_trk``)
     - S10-D1, first routed layout
     - r38
   * - layer C against OpenRCX, worst
     - -4.6% (met2, max)
     - +3.8% (met2, max)
     - +5.1% (met2, max): over
   * - layer R against OpenRCX, worst
     - 1.0%
     - 1.1% (met4)
     - 1.0% (met4)
   * - global-route delay against extracted, 200 worst endpoints
     - mean +1.3%, -1.5% to +3.5%
     - mean +2.4%, -2.3% to +5.5%
     - mean +1.3%, -3.3% to +4.4%
   * - stage losses within their margins
     - every class
     - the floorplan's core_clk registers lost 0.502 ns against 0.25 ns
     - every class, with the margins of S10-D5

The first layout's stage check failed on one row, and S10-D5, the first
layout with the flow as it now stands, found five rows over release 1.5's
losses. The set-up takes them (doc/setup.rst, Stage margins); no margin that
the repair uses changed, so the base's layout did not change with them. The
met2 capacitance reads low in the base and high here: the fit of
``flow/layer_capacitance.json`` (run r17) sits between the two blocks'
wiring, and r38's +5.1% at the max corner is over the 5% allowed. It was not
refitted, since a new fit changes the estimates of every stage of the base.

Sign-off in run r38
-------------------

SIGNOFF FAIL, 28 checks passed, failed: goals (``standard_cell_power_mw``
42.628 against 42.5; runs/signoff_r38_sulafat_trk4.txt). The project checks
passed 23 of 26: ``layer-rc`` failed on met2, and ``power-groups`` with its
test failed on the bound. The hand-off was written and its views passed
against sign-off. The failing goal stands in signoff/pending.

.. image:: route_r38_sulafat_trk4.png
   :width: 600

.. image:: congestion_r38_sulafat_trk4.png
   :width: 600

.. list-table:: Worst slack by class (ns), functional mode unless named: ``sulafat_trk`` in r36 against ``sulafat_trk4`` in r38
   :header-rows: 1
   :widths: 40 30 30

   * - class
     - r36 (``sulafat_trk``)
     - r38 (``sulafat_trk4``)
   * - residual inputs, setup at ss
     - +0.849
     - +0.723 (``res_valid``)
   * - residual inputs, hold at ff
     - +0.194
     - +0.217 (``res_q[2]``)
   * - ``res_ready``, setup at ss (sign-off)
     - +0.138
     - +0.199
   * - ``res_ready``, shift-mode hold at ff (sign-off)
     - +0.124
     - +0.124
   * - register paths into the FFT
     - +0.735
     - +0.987 (``u_fft.u_multiply2.twiddle_sin[9]`` to ``re_sin_high[26]``)
   * - into the spectral unit
     - +1.219
     - +1.182 (``u_fft.u_stage6.out_re[17]`` to ``u_spectral.re_high1[17]``)
   * - into lane 0, 1, 2, 3
     - +0.892, +1.161, +1.195 (three lanes, r38's base)
     - +1.118, +1.079, +1.252, +1.341
   * - into the association unit
     - +1.693
     - +1.484 (``u_spectral.ranked[155]`` to ``u_assoc.better[60]``)
   * - into the output unit
     - +1.403
     - +2.070
   * - into the input, configuration and window units
     - +0.898, +1.945, +1.394
     - +1.833, +2.883, +1.320
   * - SRAM read data, SRAM write side
     - +3.055, +1.109
     - +2.991, +1.061
   * - observable input and outputs, setup
     - +7.206, +9.097
     - +7.468, +9.163
   * - crossings and reset ports, to their bounds
     - +10.632, +10.575
     - +10.444, +8.908
   * - scan ports in the functional mode
     - +4.865
     - +4.485
   * - shift mode, setup at ss (sign-off)
     - +5.436
     - +4.523
   * - hold at ff, functional mode (sign-off)
     - +0.172
     - +0.149 (``scan_in[0]`` to ``u_fft.u_multiply2.re_sin_low[7]``)

The class script (``make class-timing``) gives the rows not marked
sign-off. The fourth lane (``g_lane[3]``) has the most in hand of the four;
the fifth setup path and the five hold paths of each mode are in
runs/worst_paths_r38_sulafat_trk4.txt.

The hold miss is a scan input timed in the functional mode from a register
near the mean clock arrival: ``scan_in[0]`` into an FFT register's scan-data
pin, +0.1495 ns in sign-off in both modes. It was traced after r38 on its
final database. In the ECO stage's own set-up, with sign-off's ff SPEF, the
path reads +0.1494 ns, stage by stage within 0.0003 ns of sign-off's: the
timer agrees. The ECO stage resolves ``at_mean_arrival`` once, when it reads
the constraints on the database before its repair, and there the scan
inputs' reference was ``u_lanes.g_lane[0].u_lane.word0[22]`` (early arrival
0.8825 ns at ff). The clock rebalance then took three trunk pads out (the
``u_lanes``, ``u_assoc`` and ``g_lane[2]`` gates), which moved the mean
arrival at ff from 0.9290 to 0.9151 ns, and sign-off, reading the final
layout, takes ``u_fft.u_stage4.line_re[74]`` (0.8695 ns). With the stale
reference the stage read this end at +0.163 ns and left it. The mend is to
read the constraints again after the rebalance and after the final
extraction; it was not made or tried in this record. The class script
(+0.154 ns) picks its reference over both corners in one mode, 0.0034 ns
later than sign-off's.

.. list-table:: Hold cells by step, and on the 200 worst setup paths (``make hold-cells``)
   :header-rows: 1

   * - run
     - placement
     - tree
     - global route
     - ECO
     - stamped by another step
     - in all
     - on the 200 worst setup paths
   * - r36 (``sulafat_trk``)
     - 0
     - 113
     - 12
     - 643
     - 3
     - 771
     - 34
   * - r38 (``sulafat_trk4``)
     - 0
     - 88
     - 6
     - 57
     - 3
     - 154
     - 55

The 55 cells on the worst setup paths are the tree step's and global
route's, on the residual inputs' and ``res_ready``'s paths
(runs/hold_cells_r38_sulafat_trk4.txt).

The clock tree
--------------

The trunk's root drives the middle inverter and three branch inverters: the
window's and the FFT's, as in the base, and one shared by the four lane
gates, which lie beyond the middle. runs/clock_stages_r38_sulafat_trk4.txt
gives the stages to the latest and earliest pins and to ``res_ready``'s
register. Extracted at ss (``make clock-insertion``):

.. list-table::
   :header-rows: 1

   * - placement
     - core_clk pins at ss
     - inside 3.0 ns
     - residual input registers
     - ``res_ready``'s register from the mean
   * - r38 (density 0.42)
     - 1.765 to 2.658 ns
     - 0.342 ns
     - within 33 ps
     - -0.502 ns
   * - S10-D6 (0.44)
     - 1.913 to 2.654 ns
     - 0.346 ns
     - within 20 ps
     - -0.505 ns
   * - S10-D7 (0.46)
     - 1.654 to 2.621 ns
     - 0.379 ns
     - within 34 ps
     - -0.780 ns

Clock slew at tt was 138.6 ps in r38 against sign-off's 150 ps (120.6 ps on
S10-D6 and 122.9 ps on S10-D7). ``scan_en``'s hold at the clock pin's edge is
+0.415 ns.

Other figures of r38
--------------------

- 49,053 cells after synthesis, 48,245 at sign-off (buffers and ties aside),
  against the plan's estimate of about 50,000; cell area 715,051 um2,
  utilization 49.9% after routing.
- DRC, LVS and antennas clean; IR drop 0.051% on VSS.
- Spares: 1,110 cells in 74 clusters, the farthest logic cell 190 um from a
  free spare of its farthest kind.
- Scan shift through eight chains (1,249 to 1,262 flip-flops on core_clk,
  237 on obs_clk), 23 of 23 synchronizer stages stitched alone, four-state
  simulation after reset passed.
- Block interval 64 cycles, latency 159 cycles (the base: 151).
- Checksums in runs/runs.csv.

What stays open
---------------

- Standard cells 42.628 mW against the 42.5 mW bound (signoff/pending).
- ``scan_in[0]``'s hold at ff +0.149 ns against the flow's 0.15 ns, from the
  ECO stage's stale reference register (above); the mend is not made.
- The set-up's met2 capacitance 5.1% over OpenRCX at the max corner.
- Tried, not taken: densities 0.43, 0.44 and 0.46 and repair margins of 10%
  (trials above).
