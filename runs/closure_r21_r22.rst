Runs r21 and r22: core_clk tree, global-route overflow and release 1.0
======================================================================

Release run r20 signed off, but with two figures close to their limits and a
congested global route. core_clk's latest pin arrived 2.986 ns after the clock
pin at ss (limit 3.0 ns), ``res_ready`` met its output delay by 0.264 ns on
the same tree, and global routing went into detailed routing with 77 tracks
over the adjusted capacity on 75 gcell edges (117 on 102 at its first route).
The trials below found the causes, r21 fixed both and failed one antenna
rule, and r22 is the release run. The RTL did not change.

Each trial below started from synthesis of the same netlist and ran to global
route, in a scratch copy of the repository with 4 or 6 threads, and was
judged there. Clock latencies marked "estimate" are the latest core_clk pin
with the constraints' derates on placement parasitics, right after the tree
(``scripts/clock_stages.tcl``). On r20 that estimate was 2.885 ns against
2.986 ns extracted on the routed layout.

The clock tree
--------------

Where the latest pins sit
~~~~~~~~~~~~~~~~~~~~~~~~~

The latest pins of r20 were not at the FIFO in the north-east corner. They
were ``u_output`` registers in the middle of the band (x about 1,250 um),
2.95 to 2.99 ns, and the whole tree was balanced within 0.3 ns of them: the
residual port's registers, 30 um from the pin, arrived at 2.80 ns, and the
FIFO RAM's clock pin at 2.69 ns. So the latency was set by the deepest branch
of the tree, and the builder padded every other branch to it. The deepest
branch was the FFT's clock gate, which synthesis gives one gate for 3,108
registers that span x = 60 to 1,990 um:

.. code-block:: text

   path to u_fft.u_stage1.line_im[7][0]$_DFFE_PP_/CLK, arrival 2.879 ns (r20, make clock-stages)
   stage                       cell        x_um  y_um  cell_ns wire_ns fanout len_um arrival_ns
   core_clk                    port           0   837    0.000   0.219      1     10   0.219
   clkbuf_0_core_clk           inv_16        14   836    0.225   0.031      1    947   0.475
   clkbuf_1_0_0_core_clk       clkinv_16    926   877    0.278   0.007      5   1359   0.760
   clkbuf_2_1__f_core_clk      buf_6        844   714    0.283   0.001      2     36   1.044
   clkbuf_leaf_0_core_clk      buf_6        863   733    0.167   0.000      1      3   1.211
   u_fft.u_clock_gate.u_icg    sdlclkp_4    861   736    0.415   0.001      1      3   1.627
   clkbuf_0__000395_           inv_16       862   738    0.176   0.011      2    504   1.814
   clkbuf_2_0_0__000395_       clkinv_16    542   695    0.229   0.018      3    602   2.062
   clkbuf_3_0_0__000395_       inv_16       144   709    0.195   0.007      3    350   2.263
   clkbuf_4_2__f__000395_      clkinv_16    211   630    0.250   0.008     11    640   2.521
   clkbuf_leaf_27__000395_     buf_12       172   738    0.352   0.005     23    245   2.879

Other branches reached the same arrival through buffers of fanout 1 on short
wires: the latest pin's path had ten stages, among them a ``buf_12`` and a
``buf_6`` that each drove a single buffer 9 and 91 um away (0.44 ns
together). Wire delay itself was
small (the largest wire term is 0.03 ns on the 947 um trunk net); the time is
in the stages and in the load that the wires put on them.

Attempts
~~~~~~~~

.. list-table:: core_clk tree trials (latest pin, ns)
   :header-rows: 1
   :widths: 34 30 18 18

   * - trial
     - placement
     - estimate
     - extracted
   * - r20 as built (clock inverters of sizes 2 to 16, buffers 6 to 12)
     - r20
     - 2.885
     - 2.986
   * - 1: strong cells only (``clkinv_8``, ``clkinv_16``, ``inv_12``,
       ``inv_16``, ``buf_12``, ``clkbuf_16``)
     - r20
     - 2.601
     -
   * - 1, on the placements of the overflow trials
     - C (density 0.42) / D1 (0.50 with the mouth blockages)
     - 2.978 / 3.017
     -
   * - 2: each clock gate copied by location until a copy's registers span
       at most 400, 700, 1,000 or 1,200 um
     - r20, A, C and D2
     - 2.76 to 3.27
     -
   * - 3: own trunk, a buffer at the pin, a branch buffer at the middle and
       eight taps at the middles of eight clusters of equal count, each gate
       copied into each cluster, the builder below the taps
     - A and C
     - 4.53 / 4.61
     -
   * - 4: every clock gate moved to the middle of its registers
     - four placements
     - 2.69 to 2.83
     -
   * - trunk nets at twice the width and spacing on met3 and met4
     - D2
     - 2.773
     - 3.014
   * - the same without the wide trunk
     - D2 (F1)
     - 2.773
     - 2.845
   * - leaves aimed at 200 ps of slew in place of 163
     - A and D2
     - 2.876 / 3.011
     -

Only the first idea held. Offering the builder only strong cells removed the
weak padding stages, and the tree of r20's placement came out 0.28 ns
earlier. Every copy of the clock gates made the tree later: the builder then
hung the copies one or two levels below the trunk, where it had hung the
single FFT gate on the trunk's first branch net. The own trunk was later
still. The builder built a full tree of its own below every tap, up to seven
more stages, and the branch buffer, which drove eight taps across the band,
took 0.95 ns by itself. Moving the gates changed the latest pin by -0.29 to
+0.15 ns, by placement, with no clear gain.

The wider trunk cost 0.17 ns at the extracted layout. The net from the pin's
inverter to the first branch was routed 1,157 um long with 0.093 ns of wire
delay, against 1,068 um and 0.042 ns at standard width, and the inverter that
drives the first branch net took 0.342 ns against 0.255 ns: the extra
capacitance cost the inverters more than the lower resistance saved. The
builder's own rule for its upper levels (double spacing at standard width)
stays.

With the same tree settings the latest pin still moved from 2.60 to 3.02 ns
between the placements of the overflow trials below, because the builder hangs
the large gates at different levels from one placement to the next. Every
layout's tree therefore has to be measured, and the stage table of r22 is
below.

Global-route overflow
---------------------

The overflow of r20 was all but entirely horizontal (95 of 102 edges), on met1
and met3, in two places: below the track status RAM, along x = 1,000 and
x = 1,214 um from its pin edge down to y = 1,080 um, where the wires that come
out of the channel between the two track RAMs turn west along the band, and at
the mouth of the channel between the two spectral RAMs (x = 1,340 um,
y = 490 um). The soft blockages covered only the channels themselves. In the
band the logic was packed up to the SRAM edges at the placement density of
0.50, and the east third of the band was nearly empty.

.. figure:: congestion_r20.png

   Gcell edges over the adjusted capacity at the first global route of r20.
   SRAMs grey, soft blockages blue, horizontal overflow red, vertical yellow
   (``make congestion-map``, ``scripts/congestion_map.py``).

.. list-table:: Overflow trials (tracks over the adjusted capacity, first route / into detailed routing)
   :header-rows: 1
   :widths: 52 24 24

   * - trial
     - overflow
     - latest core_clk pin, estimate (ns)
   * - A: clock cells of trial 1, density 0.50
     - 106 / 63
     - 2.601
   * - B: A, with the router's layer adjustments given to the placer
     - 113 / 61
     - 2.610
   * - C: A at density 0.42
     - 67 / 26
     - 2.978
   * - D1: A with the blockages reaching 100 um into the band and 60 um
       past each channel's sides
     - 52 / 20
     - 3.017
   * - D2: C with those blockages
     - 3 / 1
     - 2.773
   * - F2: D2, with the placer's final density overflow at 5%
     - 5 / 0
     - 2.749

B's global placement came out with the same wire length as A's to the micron,
so the placer does not read the router's adjustments. Only the repair after it
differed slightly. C showed that spreading cleared the overflow under the
track RAMs, and left it at the channel mouths. D1 and D2 showed that the
blockages cleared the mouths, and that both changes were needed. F2's first
route had five single-track edges in the band's logic, which the router's own
passes cleared before detailed routing.

r21: sign-off of the new layout
-------------------------------

r21 is ``make signoff`` in a clean clone of commit 6bedb26, which holds F2's
settings. Its flow came out the same as F2's to the cell, also with 8 threads
in place of 6: the same tree (2,506.5 to 2,618.0 ps in the builder's own
report) and the same five single-track edges at the first global route. It
passed 28 checks and failed one:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 433 s
           fail nets: 1 nets break an antenna rule: clknet_leaf_11__000388_ on met3 at
           u_spectral.u_ram_odd.u_macro/clk0 (ratio 407.60, at most 400.00)

The net is 61 um long, from a ``buf_12`` above the odd spectral RAM to that
RAM's clock pin on met3 at its west edge. The router's own checker passed it:
it gave the same met3 piece a side-area ratio of 437 against an allowed 3,669,
since it credited the driver's diffusion, which reaches that piece only
through met4. A diode placed beside the pin in each of three rounds did not
clear it: the checker credited the diodes at via2, not on the met3 piece at
the pin. The ECO stage
(``flow/eco.tcl``) now runs OpenROAD's checker, the one that sign-off runs, on
a DEF of the routed layout, and routes each failing net again on met4 alone,
so that it reaches the pin through a via of its own. On r21's database one
round cleared the net, with 0 router violations.

r22: release run
----------------

r22 is ``make signoff`` in a clean clone of commit fb231e1 with an empty build
folder, then ``signoff run --release`` on the same layout. The first ended
with SIGNOFF PASS (29 checks), the project checks passed 16 of 16 and the
hand-off views matched sign-off within 0.2 ps. The release bars passed all 30
checks, the comparison of the figures with runs/signoff.csv among them
(runs/signoff_r22.txt). The ECO stage
rerouted the one net on met4 and the second antenna round found nothing.
Everything else matched r21, but for that RAM's clock pin, now 6 ps later.
Layer capacitance still passed, though met4 now reads 4.8% below OpenRCX at
the max corner against the 5% allowed (r20: 2.6%).

.. list-table:: Before and after (ss_100C_1v60 unless noted, extracted)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - r20
     - r22
   * - core_clk latest pin (limit 3.0 ns)
     - 2.986 ns
     - 2.788 ns
   * - core_clk earliest pin, mean
     - 2.686 ns, 2.855 ns
     - 2.528 ns, 2.725 ns
   * - residual port registers, spread
     - 2.776 to 2.941 ns, 165 ps
     - 2.677 to 2.748 ns, 72 ps
   * - ``res_ready`` setup slack
     - +0.264 ns
     - +0.435 ns
   * - residual inputs, setup slack
     - +0.634 ns
     - +0.430 ns
   * - register paths, setup slack
     - +1.467 ns
     - +0.751 ns
   * - hold slack, ff_n40C_1v95
     - +0.118 ns
     - +0.160 ns
   * - clock skew, port skew, clock slew at tt
     - 0.253 ns, 0.096 ns, 129 ps
     - 0.190 ns, 0.076 ns, 109 ps
   * - global-route overflow, first route / into detailed routing
     - 117 / 77 tracks
     - 5 / 0 tracks
   * - wire length
     - 2.83 m
     - 3.14 m
   * - clock power, total power (workload)
     - 9.35 mW, 81.3 mW
     - 11.13 mW, 83.6 mW
   * - utilization after routing
     - 49.2%
     - 49.3%

Two figures that r20 met came out lower and still pass. The residual inputs
lost 0.20 ns, because their registers are now clocked 0.10 ns earlier and the
input delay counts from the clock pin. The register paths lost 0.72 ns to the
longer wires of the spread placement, and the stage margins still held at
every stage (runs/stage_margins.rst). The tree costs 1.8 mW more, in 643
buffers against 543.

.. figure:: congestion_r22.png

   Gcell edges over the adjusted capacity at the first global route of r22,
   the same as r21 (five single tracks in the band's logic, cleared by the router's
   own passes before detailed routing).

The stage table of the core_clk tree of r22 (``make clock-stages``, full
output in runs/clock_stages_r22.txt, and r20's in runs/clock_stages_r20.txt)
shows the latest pin behind a lane's clock gate:

.. code-block:: text

   stage                       cell        x_um  y_um  cell_ns wire_ns fanout len_um arrival_ns
   core_clk                    port           0   837    0.000   0.230      1     31   0.230
   clkbuf_0_core_clk           inv_16        14   858    0.225   0.029      1    924   0.484
   clkbuf_leaf_0_core_clk      clkinv_16    912   831    0.281   0.007      8   1144   0.772
   clkbuf_2_2__f_core_clk      clkbuf_16    936  1098    0.315   0.001      1     70   1.088
   clkbuf_leaf_3_core_clk      clkbuf_16    929  1152    0.434   0.009      5   1011   1.531
   u_lanes.g_lane[0]...u_icg   sdlclkp_4    766  1005    0.492   0.001      1      3   2.023
   clkbuf_0__000389_           inv_12       766  1002    0.171   0.004      3    185   2.198
   clkbuf_2_2__f__000389_      clkinv_16    787  1051    0.244   0.025      8    912   2.467
   clkbuf_leaf_25__000389_     buf_12      1083   983    0.318   0.003      5    247   2.788

The FFT's gate hangs on the first branch net at 0.78 ns, and its registers
arrive from 2.695 to 2.767 ns. The wire term of each stage is the delay along
the wire alone. The wires' load is in the cell delay of the stage that drives
them, which is where the time goes.

What the runs do not show
-------------------------

The tree's latency follows the builder's choice of where to hang the large
clock gates, which changed by up to 0.4 ns between placements with the same
settings. A later change of placement can therefore move the latest pin by that
much, and the tree has to be measured after every such change (``make
clock-insertion`` and ``make clock-stages``). The 150 ps aim is met by
212 ps. The trials of the overflow fixes ran to global route only, apart from
D2, F1 and F2, and the clock figures of the trials are estimates on placement
parasitics unless marked extracted.
