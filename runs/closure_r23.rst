Run r23: spare cells and release 1.1
====================================

Release 1.0 (run r22) had no spare cells, so any late change needed a new
placement, which moves the core_clk tree. Release 1.1 adds 990 spare cells in
66 clusters (doc/floorplan.rst, Spare cells) and closes the findings of the
review of 1.0. The RTL did not change. Run r23 is ``make signoff`` in a clean
clone of commit 46b8ad0 with an empty build folder, followed by ``signoff run
--release`` on the same layout.

Trials
------

Each trial ran the flow from synthesis to GDS in a scratch copy of the
repository with four threads, and was judged on the project's checks and on
sign-off, whole or in part.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - trial
     - change against r22
     - result
   * - S1
     - spares inserted after the tree
     - tree unchanged (latest pin 2.788 ns); every logic cell within 200 um
       of each spare kind; DRC and LVS clean; sign-off failed structure
       (132 undriven pins) and constrained (136 register clock pins without
       a clock)
   * - S2, S3
     - S1, and the scan-out buffers placed at their chains' ends before pin
       placement; S3 with the spare clocks tied
     - scan-out pins at x = 529 to 2,316 um; latest pin 2.826 ns; the shift
       mode's reset bound missed by 1.32 ns (S2) and 1.16 ns (S3)
   * - S4
     - S1 with the spare clocks tied (the release's settings)
     - reach check passed; sign-off's timing groups passed

The spare flip-flops of S1 had no clock: the insertion script tied only
pins of signal use, and a flip-flop's CLK pin is of clock use. Sign-off's
structure check reported the 132 pins as undriven. The reach check had
passed, because it too took the inputs of signal use only. Both were changed
to include clock pins, and the reach check then failed on S1's layout with
132 inputs on no net, as it must. Tied to the cluster's tie cell, the clocks
also satisfy sign-off's constrained check (S3 and S4).

The pin move of S2 and S3 met core_clk's aim (2.826 ns, 174 ps inside the
limit), but the new global placement put a long chain of repair buffers on
``core_rst_n``'s path through the test-mode reset mux to the window RAM's
clock gate, which the shift mode bounds at 13.3 ns:

.. code-block:: text

   fail setup/shift/ss_100C_1v60: -1.1615 ns (at least 0), core_rst_n to
        clone_1_u_window_u_clock_gate_u_icg/GATE; 2 of 16337 endpoints miss (S3)
   r22: +2.946 ns on the same bound, arrival 9.95 ns; S2: arrival 14.19 ns

The flow repairs the functional mode only, where ``test_mode`` holds that
mux, so no stage sees this path. The pins therefore stay where they are, and
the finding stands in the README.

Release run r23
---------------

``make signoff`` took 71 minutes. Sign-off ended with SIGNOFF PASS (29
checks, nothing pending), the project checks passed 18 of 18 (each check and
its bad-input test), the hand-off was written and its views check passed for
setup at ss and hold at ff in both modes. ``signoff run --release`` on the
same layout then passed all 30 checks at the release bars, including the
comparison of the figures with runs/signoff.csv as r23 recorded them
(runs/signoff_r23.txt).

.. code-block:: text

   SIGNOFF PASS sulafat_trk: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   core_clk insertion delay: 7794 clock pins, 2.530 to 2.785 ns, mean 2.723 ns, limit 3.0 ns
   residual port registers: 25, arrival 2.675 to 2.721 ns, spread 46 ps, mean 2.693 ns
   spares: 990 spare cells in 66 clusters, 0 used, 14286 um2; farthest logic cell 200 um
           from a free spare of its farthest kind
   spares: self-test failed as it must: 39 logic cells lie over 200 um from a free inv,
           the farthest 440 um (clkbuf_leaf_13_core_clk)
   18 passed, 0 failed

The spares were planned from the placed cells at the end of the tree step
(64,308 logic cells then): 37 clusters on the band grid and 29 outside it.
The detailed placer moved none of the other cells and no spare more than
24.3 um. Every spare reached the routed layout in the place and orientation
it was given, fixed, with its inputs on its tie. The reach by kind, on the
65,309 logic cells of the routed layout:

.. list-table:: Farthest logic cell from a free spare, by route (run r23, um)
   :header-rows: 1

   * - kind
     - free
     - farthest
   * - inverter, delay cell
     - 132 each
     - 185
   * - NAND, NOR, AOI, mux, both buffers, ``sdfxtp_2``
     - 66 each
     - 190
   * - XOR
     - 66
     - 195
   * - OAI
     - 66
     - 200
   * - ``sdfrtp_2``
     - 66
     - 185

Global routing overflowed by 4 tracks on 4 gcell edges after its first
route (r22: 5), which its own passes cleared, and entered detailed routing
with none. The ECO stage routed one net again on met4 for antennas, a clock
leaf into the odd spectral RAM, as in r22. met4's capacitance read 4.4%
below OpenRCX at the max corner (r22: 4.8%, limit 5%), so the layer fit and
the stage margins were kept.

The core_clk tree is r22's: the spares come after the tree, and the stage
table of the latest pin (runs/clock_stages_r23.txt) has the same cells at the
same places as r22's. The congestion picture is runs/congestion_r23.png.

Figures before and after
------------------------

Sign-off figures at ss unless noted, extracted, both modes.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - r22 (1.0)
     - r23 (1.1)
     - limit
   * - setup, worst (func)
     - +0.430 (``res_i[6]``)
     - +0.432 (``res_ready``)
     - 0
   * - ``res_ready``
     - +0.435
     - +0.432
     - 0
   * - residual inputs, worst
     - +0.430
     - +0.482 (``res_q[3]``)
     - 0
   * - register paths (route-correlation check)
     - +0.751
     - +0.764
     - 0
   * - hold at ff, worst
     - +0.160
     - +0.034 (``scan_in[5]``)
     - 0
   * - hold at tt, worst
     - +0.279
     - +0.057
     - 0
   * - shift setup
     - +2.946
     - +2.928
     - 0
   * - core_clk insertion, latest (ns)
     - 2.788
     - 2.785
     - 3.0
   * - residual-port registers, spread (ps)
     - 72
     - 46
     -
   * - clock skew, port skew (ns)
     - 0.190, 0.076
     - 0.193, 0.069
     - sign-off's
   * - clock slew at tt (ps)
     - 108.8
     - 109.5
     - sign-off's
   * - placed cells
     - 65,359
     - 66,350
     -
   * - cell area (um2)
     - 642,924
     - 657,203
     -
   * - utilization after routing
     - 49.34%
     - 49.69%
     -
   * - wire length (m)
     - 3.142
     - 3.146
     -
   * - power (mW)
     - 83.56
     - 83.62
     -
   * - IR drop
     - 0.050%
     - 0.050%
     - 2%
   * - met4 capacitance against OpenRCX, max
     - -4.8%
     - -4.4%
     - 5%
   * - global route, first route and into detailed routing (tracks)
     - 5, 0
     - 4, 0
     - 0 into detailed routing

Hold moved most. The worst hold path at ff is now ``scan_in[5]`` into the
scan input of ``u_spectral.u_ram_odd.rdata_b[12]``, the first flip-flop of
chain 5, at +0.034 ns (r22: +0.305 ns on the same path). Its input buffer
``input759`` was a ``dlygate4sd1_1`` after the tree in both runs; after global
routing it was a ``clkdlybuf4s50_1`` in r22 and a ``clkbuf_2`` in r23. The
global-route step runs both the timing repair and the slew repair of the
test pins there, and which of them sized it was not traced. The next hold
path is at +0.153 ns. Outside sign-off, ``make port-figures`` shows that ``scan_en``, which
both modes hold constant, now reaches its pins at ff only 0.042 ns past their
own clock edges (r22: 0.316 ns), and must settle 7.965 ns before an edge at ss
(r22: 8.956 ns). The tree is repaired for slew after global routing with the
test pins' case lifted, and its later stages came out differently; the cause
was not traced further. The integration notes give what this asks of the
tester. Sign-off's recorded cell area rose by the spares'
14,286 um2, 2.2% over r22's record.

What was not done: no metal-only change was made on the spares, so the steps
in the integration notes have not been run. The scan-out pins stay at the
middle of the south edge.
