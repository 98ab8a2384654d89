Three RTL mends and the set-up's cell lists, both levels laid out again
=======================================================================

This record covers one new layout of both levels with four changes made
together: three mends of release 1.5's RTL (the FIFO room check, rebirths of
a slot after any number of changes, and the FIFO RAM's port 0 at a core
reset) and a set-up whose clock-tree, hold-fix and don't-use lists are the
cells that the flow uses. It gives the trials that led to run r40, what each
one found and what was changed for it, and run r40's sign-off of both levels.
The tests of the mends are in the Sulafat-TRK verification record (Room,
rebirths and the FIFO write at a core reset). Trials S11-1 to S11-7 were
clean clones with empty build folders except S11-3 and S11-4, which were
placements in a scratch clone.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - trial
     - change
     - result
   * - S11-1
     - the three RTL mends (9facb7e), release 1.6's flow
     - ``sulafat_trk``: SIGNOFF FAIL on its power goal alone (39.507 mW
       against 39.36), project checks 24 of 26 (``power-groups`` and its
       test). ``sulafat_trk4`` stopped at global route on ``res_ready``'s
       shift-mode hold, -0.001 ns in the flow's timing
   * - S11-2
     - the set-up's cell lists used by the flow, and the set-up's don't-use
       list set at every repair step (839e9a4)
     - ``sulafat_trk``: 40.212 mW, stage margins, spare reach and power
       failed (22 of 26). ``sulafat_trk4`` stopped at the tree step on
       ``res_ready``'s shift-mode hold, -0.164 ns, with the latest core_clk
       register at 3.194 ns: its first placement had put the lanes and the
       output unit at the west end and spread the FFT over the band
   * - S11-3, S11-4
     - the output unit's FIFO write nets weighted 8 in placement, on S11-2's
       RTL and on the RTL without the carrier gate's wake term
     - both levels placed in the band's order on both versions (four lanes:
       FFT from 0.09 to 0.69 mm, lanes and output unit from 1.5 to 2.2 mm).
       ``sulafat_trk4`` stopped at global route on ``res_ready``'s
       shift-mode hold, -0.017 ns in the flow's timing
   * - S11-5
     - the weight, and the stage check's floor for that one end at -0.04 ns
       (7d91c6e)
     - ``sulafat_trk``: 40.163 mW, layer RC (met2 C +5.7% at max) and stage
       margins failed. ``sulafat_trk4``: 41.892 mW, within its bound; clock
       slew 0.504 ns at ss at the trunk's middle inverter against 0.5; layer
       RC and stage margins failed
   * - S11-6
     - the scan flip-flops and the ``_0`` drives kept out of synthesis only
       (0392a36, run in a trial commit)
     - ``sulafat_trk``: 39.549 mW, every other check passed, project checks
       24 of 26 (``power-groups``). ``sulafat_trk4``: 41.584 mW, project
       checks 26 of 26; clock slew 0.533 ns at ss at five pads on the shared
       branch of the far gates
   * - S11-7
     - a clock buffer at the middle of the far gates (b502e34)
     - ``sulafat_trk4``: only its stale pending power row failed (41.457 mW,
       nothing failing under the row); project checks 26 of 26.
       ``sulafat_trk`` stopped at the tree step: its three far gates got the
       buffer too, and the pad step took the buffer for a head (RSZ-3017 on
       its dont-touch input)

The four-lane placement
-----------------------

The output unit writes the FIFO RAM at the east end of the north row, and the
lanes hand it their 2L words. Nothing else held either unit east. In S11-2
the first global placement of ``sulafat_trk4`` already had the output unit at
x = 0.84 mm and the lanes at 0.45 to 0.65 mm, beside the input unit, with the
FFT spread from 0.15 to 2.25 mm (10 to 90% of its cells). The second global
placement starts all cells from the middle of the core but kept the
arrangement, and the FFT's far registers took the tree's latest register to
3.194 ns. The change from S11-1 was one OR gate in the lane unit, so the
placement was not stable. Weighting the 35 nets from the output unit's write
registers (``u_output.wr_*``) into the FIFO RAM by 8 placed both levels in the
band's order in every run after it, on two versions of the RTL.

res_ready's shift-mode hold
---------------------------

``res_ready``'s hold in the shift mode counts from the register at core_clk's
mean arrival, and the flow's timer reads it lower than sign-off does on the
same extraction. In S11-1 the ECO stage, on OpenRCX's parasitics, read
+0.050 ns where sign-off read +0.128 ns; on r36's layout with sign-off's SPEF
the flow read 0.061 ns less (runs/closure_r38.rst). The flow's stage checks
stopped ``sulafat_trk4`` at -0.001 ns (S11-1) and -0.017 ns (S11-3), where
sign-off would have read about +0.05 ns. The end's clock sets it, not repair:
its tap takes pads while its setup stays over 0.10 ns, and a pad moves it by
about 0.18 ns at ss, more than the window. The stage check now stops on that
end only below -0.04 ns (flow/stage_repair.tcl); every other end still stops
below zero, and sign-off's bar is unchanged.

The don't-use list
------------------

The stock detailed-placement step sets no don't-use list, and the tree step
sets it only after its hook, so the placement repair and the trunk's repair
had taken ``_0`` drives and sized scan flip-flops in every earlier layout
(814 ``o21ai_0``, 168 ``or2_0`` and 139 ``and2_0`` on the base at 361f215),
while the set-up listed both as don't-use. With the list set at every repair
step (S11-2, S11-5) the base's standard cells took 40.2 mW and the stage
margins failed. The set-up now keeps both out of synthesis only, as it does
the clock and delay cells; synthesis's list and both levels' netlists are
unchanged, and every repair step sets the shorter list first (S11-6: 39.549
mW, every check but power passed).

The far gates
-------------

Gates beyond the middle share one branch inverter on the root's way
(runs/derivative_r38.rst). With the output unit and the lanes at the east end,
five gates of ``sulafat_trk4`` and three of the base stand 500 to 650 um
east of that inverter, and in S11-6 their net's slew at ss reached 0.533 ns
at the pads' inputs. A ``clkbuf_16`` at their middle now drives them. The
pads and the ECO's rebalance pass over it to its gates.

Run r40
-------

Run r40 is ``make signoff`` for both levels in a clean clone of commit
b302baa with an empty build folder, 34 minutes on this machine. Its figures
are in runs/signoff.csv, the command's summary lines in
runs/signoff_r40_sulafat_trk.txt and runs/signoff_r40_sulafat_trk4.txt, and
the checksums of both layouts in runs/runs.csv.

* ``sulafat_trk4``: SIGNOFF PASS, 29 checks; project checks 26 of 26; the
  hand-off was written and its check passed.
* ``sulafat_trk``: SIGNOFF OPEN, with its power goal pending (39.576 mW
  against 39.36 mW); project checks 24 of 26 (``power-groups`` and its test,
  on the same bound); the hand-off was written, and its check failed on one
  figure (Hand-off, below).

.. list-table:: Run r40 against run r38 (sign-off's figures unless marked)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - ``sulafat_trk`` r40
     - ``sulafat_trk`` r38
     - ``sulafat_trk4`` r40
     - ``sulafat_trk4`` r38
   * - setup at ss (worst, ``res_ready``)
     - +0.238 ns
     - +0.138 ns
     - +0.134 ns
     - +0.199 ns
   * - hold at ff, functional mode
     - +0.161 ns
     - +0.161 ns
     - +0.161 ns
     - +0.149 ns
   * - ``res_ready``'s hold at ff, shift mode
     - +0.092 ns
     - +0.105 ns
     - +0.121 ns
     - +0.124 ns
   * - core_clk pins at ss (``make clock-insertion``)
     - 1.611 to 2.686 ns
     - 1.619 to 2.811 ns
     - 1.859 to 2.666 ns
     - 1.765 to 2.658 ns
   * - residual input registers' spread
     - 29 ps
     - 38 ps
     - 25 ps
     - 33 ps
   * - clock slew at tt
     - 127.1 ps
     - 120.6 ps
     - 119.7 ps
     - 138.6 ps
   * - standard cells' power (bound)
     - 39.576 mW (39.36)
     - 39.283 mW
     - 41.452 mW (42.5)
     - 42.628 mW
   * - cells after synthesis
     - 42,893
     - 42,788
     - 48,845
     - 49,053
   * - cell area, utilization
     - 631,820 um2, 49.1%
     - 624,906 um2, 48.9%
     - 717,573 um2, 49.9%
     - 715,051 um2, 49.9%
   * - hold cells (tree / global route / ECO); on the 200 worst setup paths
     - 120 / 16 / 21; 29
     - 113 / 12 / 24; 34
     - 99 / 33 / 17; 35
     - 88 / 6 / 57; 55
   * - met2 C of the set-up against OpenRCX, max corner
     - +2.1%
     - -4.6%
     - +2.0%
     - +5.1%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst setup of both levels is ``res_ready``'s. The worst register path
is ``u_input.port_ready`` to ``u_input.ready_q`` on the base (+0.524 ns),
then the lanes' carrier rotation (+0.945 ns); on ``sulafat_trk4`` it is a
lane's rotation (+0.768 ns), after ``res_valid`` to ``ready_q`` (+0.685 ns)
(runs/worst_paths_r40_sulafat_trk.txt and
runs/worst_paths_r40_sulafat_trk4.txt). Hold cells by step are in
runs/hold_cells_r40_LEVEL.txt, the clock stages to the latest and earliest
pins and to ``res_ready``'s register in runs/clock_stages_r40_LEVEL.txt, and
power by unit in runs/power_r40_LEVEL.txt. The mutant draw follows the RTL's
text, so both levels drew again. The base's four survivors are the ones
explained in the verification record (Mutants and coverage); ``sulafat_trk4``'s
two are among them.

Power
~~~~~

The base's standard cells took 39.576 mW in r40 against 39.283 mW in r38 and
the 39.36 mW bound. By unit (``make power-groups``, which reads 39.578 mW):

.. list-table:: Workload power at ss by unit, base (mW)
   :header-rows: 1

   * - unit
     - r40
     - r38
     - change
   * - lanes, association, FIFO, output unit (the mends' units)
     - 17.397
     - 17.302
     - +0.095
   * - repair and port buffers
     - 8.568
     - 8.295
     - +0.273
   * - clock tree ahead of the gates (trunk, far buffer, pads)
     - 2.159
     - 2.097
     - +0.062
   * - every other unit
     - 31.454
     - 31.590
     - -0.136

The mends themselves take about 0.1 mW: the carrier bits and their gate, the
association's change register and the FIFO's address register. The rest is
repair buffering of a different netlist and placement, mostly in the FFT
(5.383 mW against 5.144). The trials on the way spread from 39.507 mW (S11-1)
to 40.212 mW (S11-2), and every one was over the bound. The goal stays, and
its row is in signoff/pending. ``sulafat_trk4`` met its 42.5 mW bound, in
every trial after the placement weight, so its pending row was removed.

Hand-off
~~~~~~~~

The hand-off check times the ports from the hand-off files and compares each
figure with sign-off's. Sign-off's table lists only each endpoint's worst path,
so the check takes an input's figure there as the worst of the endpoints
whose worst path starts at it, and the hand-off session takes the input's own
worst path. The two agree while an input's worst path ends at such an
endpoint. On r40's base layout ``res_valid``'s worst path ends at
``u_input.ready_q`` (+0.736 ns, through three hold cells), whose own worst
path comes from ``u_input.port_ready`` (+0.524 ns), so sign-off's table has
no line for it, and the check compared +0.736 ns with ``res_valid`` to
``port_valid`` (+1.288 ns; worst residual input +1.280 ns). Every other
figure agreed within 0.1 ps, and the Liberty views agreed with the flat
netlist within 0.7 ps. The hand-off session now writes both figures for each
input, its own worst path for the comparison with the Liberty view and the
figure as sign-off's table gives it for the comparison with sign-off
(flow/handoff_views.tcl, scripts/handoff_views.py). Run again on r40's
layout, the check passed in both modes at both corners (worst residual input
+1.2799 ns on both sides, every figure within 0.1 ps, the Liberty view within
1.0 ps of the flat netlist), and its bad-input test failed as it must.

What was not run
~~~~~~~~~~~~~~~~

Run r41 is a second clean clone of commit e88ba11 (r40's commit with these
records, the hand-off check's mend and documents), again with an empty build
folder (44 minutes, beside a CI run). ``make signoff`` left the tree clean,
both levels' DEF, netlist and GDS checksums equal r40's (runs/runs.csv), and
every sign-off figure is r40's. ``sulafat_trk4`` ended with SIGNOFF PASS and
26 of 26 project checks, and the base with SIGNOFF OPEN, 24 of 26 project
checks (``power-groups`` and its test) and its hand-off check passed in both
modes at both corners. ``signoff run --release`` was not run: no release is
made.
