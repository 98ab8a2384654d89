Runs r16 to r20: slew ECO, layer capacitance, stage margins and release
=======================================================================

These runs took the layout of r15 to a state that could pass sign-off. The
RTL changed once, ahead of r16 (the replaced bit of status word 0 and the
status read that waits for a write of its own word), and stayed as it is
after that. Every run started from synthesis.

r16: slew ECO
-------------

r15 failed sign-off on one net behind the test pins, 0.551 ns against the
0.5 ns limit at ss. The router's antenna repair had hung a gate with an open
output on it after the last slew repair:

.. code-block:: text

   load_slew21505/A      0.50    0.51   -0.01 (VIOLATED)
   antload64/A           0.50    0.51   -0.01 (VIOLATED)
   load_slew21504/X      0.50    0.51   -0.01 (VIOLATED)

(the ECO stage's own OpenRCX extraction of the r15 database, slow corner,
test pins' case analysis lifted). The new ECO stage (``flow/eco.tcl``) runs
between detailed routing and fill. It extracts the routed layout, repairs slew
and load with a 20% margin, legalizes only new and resized cells and routes
the changed nets again. On r16 it inserted 38 buffers and resized 2 cells,
routed 73 nets again and left 0 router violations. The whole sign-off of r16
passed 27 checks, DRC (0 markers) and LVS among them, with setup +0.475 ns at
ss (``res_ready``) and hold +0.138 ns at ff. It failed two. The electrical
check failed only because the two pending slew rows no longer matched
anything, which is how sign-off asks for a fixed row to be removed. The goals
failed because the floorplan script had sized the outline from the new
netlist (die 2498.60 um wide against the 2499.98 um fixed at RTL freeze), so
the script now holds the frozen outline.

.. code-block:: text

   FAIL  goals        8 of 10 items passed, 0 s
           fail die_width_um/min: 2498.6 (at least 2500)
           fail core_width_um/min: 2478.5 (at least 2479.8)

r17: layer capacitance from OpenRCX
-----------------------------------

The set-up's capacitance had been 19 to 33% below OpenRCX on every signal
layer. r17 took it from the OpenRCX fit of the r15 layout (``make layer-rc``
with ``--calibration-out``), which moved the estimates and therefore the
layout. On r17's own layout the fit was within 1.6% on met1, met2 and met4 and
5.3 to 6.1% low on met3, so r17's fit became the set-up's file. Global-route
delay against extracted on the 200 worst endpoints came to a mean of +1.6%
(r15: -2.2%). With the old margins, the residual port's path fell to +0.25 ns
extracted, since the higher capacitance slowed the tree in front of
``res_ready``'s flip-flop.

r18: margins from the loss to the routed layout
-----------------------------------------------

The first new margins covered each stage's largest loss of any path group all
the way to the routed layout (synthesis 1.30, floorplan 2.20, placement 1.10,
clock tree 0.35, global route 0.20 ns), and placement gained its own setup
repair. The layer check passed on r18 with r17's file (largest difference
3.8%, met4 at the nominal corner). The stage check failed at synthesis (+1.164
against 1.30) and at the floorplan (+1.852 against 2.20). The floorplan's
margin was set by the residual port, which sees ideal clocks and no wires
there and then loses 1.9 ns to the tree, while the synthesis tool, whose
margin is also its aim, misses any aim above about 1.15 ns on ``res_ready``'s
output path.

.. list-table:: The synthesis tool's estimate (ns, margin added back), same RTL
   :header-rows: 1

   * - margin and effort
     - registers
     - ports
     - the tool's verdict
   * - 1.0, medium
     - +1.013
     - +1.188
     - met
   * - 1.1, medium
     - +1.241
     - +1.144
     - met
   * - 1.2, medium
     - +1.278
     - +1.148
     - missed by 0.05
   * - 1.2, high
     - +1.215
     - +1.200
     - met, nothing to spare
   * - 1.5, high
     - +1.434
     - +1.257
     - missed by 0.24

r19: margins from the loss to the next stage
--------------------------------------------

The requirement asks that a design meeting one stage's margin stays positive
at the next, so r19 took each margin from the largest loss of any path group to
the next stage on r18, plus 0.10 ns, rounded up to 0.05 ns, and kept the
synthesis margin at the tool's aim of 1.10 ns. r19 also showed that the
floorplan figure had been read before the reset synchronizers' nets were
buffered (-9.327 ns on one net of several thousand sinks), so the floorplan
figure now buffers the widest nets in the measuring session first.

.. list-table:: Worst setup slack at ss_100C_1v60 (ns), r19
   :header-rows: 1

   * - Stage
     - Margin
     - Worst
     - Loss to next
   * - synthesis
     - 1.10
     - +1.144
     - gain
   * - floorplan
     - 1.10
     - +1.831
     - 0.987
   * - placement
     - 1.25
     - +1.539
     - 1.199
   * - clock tree
     - 0.20
     - +0.340
     - 0.120
   * - global route
     - 0.15
     - +0.305
     - 0.039
   * - routed, extracted
     -
     - +0.266
     -

Every stage met its margin and the next stayed positive. The layer check
passed again with r17's file, and global-route delay against extracted came to
a mean of +1.0% (-0.5% to +2.7%).

.. list-table:: Runs r16 to r19
   :header-rows: 1

   * - run
     - layer C
     - margins (synthesis to global route, ns)
     - ECO
     - extracted res_ready / registers (ns)
     - layer check
   * - r16
     - one free track
     - 1.68, 1.50, 1.20, 0.80, 0
     - 38 buffers, 2 resized
     - sign-off, see runs.csv
     - not run
   * - r17
     - fit of r15
     - 1.68, 1.50, 1.20, 0.80, 0
     - 1 buffer
     - +0.251 / +0.833
     - met3 -5.3 to -6.1%
   * - r18
     - fit of r17
     - 1.30, 2.20, 1.10, 0.35, 0.20
     - 1 buffer
     - +0.378 / +0.636
     - pass, 3.8% at most
   * - r19
     - fit of r17
     - 1.10, 1.10, 1.25, 0.20, 0.15
     - 2 buffers
     - +0.266 / +1.467
     - pass

The extracted figures of r17 to r19 are the route-correlation check's, on
OpenRCX's max corner. r17 to r19 were not run through sign-off. The residual
port's path closes with less slack than in r15 (+0.521 ns), because both the
calibrated capacitance and the smaller clock-tree margin leave the tree's repair
less to do on it. It stays positive at every stage.

r20: release run
----------------

r20 is ``make signoff`` in a clean clone of commit a1a88bc, with an empty
build folder, which adds the frozen outline to r19's settings. The netlist of
r19 already filled the frozen outline, so the layout came out the same as
r19's (the same stage figures to the last digit). The whole sign-off ended
with SIGNOFF PASS, 29 checks passed and none pending (runs/signoff_r20.txt),
and the project checks passed 16 of 16. A second run of the command on the
same layout at the release bars (``--release``) passed all 30 checks, the
recorded figures among them.

.. list-table:: r15 against r20, whole sign-off
   :header-rows: 1

   * - figure
     - r15
     - r20
   * - verdict
     - FAIL (electrical)
     - PASS
   * - setup slack, ss (res_ready)
     - +0.521 ns
     - +0.264 ns
   * - hold slack, ff
     - +0.147 ns
     - +0.118 ns
   * - slew pins over the limit
     - 3
     - 0
   * - core_clk insertion at ss (project check)
     - 2.32 to 2.60 ns
     - 2.686 to 2.986 ns
   * - layer C against OpenRCX
     - 19 to 33% low
     - within 2.6%
   * - global route against extracted
     - mean -2.2%
     - mean +1.0%
   * - utilization after routing
     - 48.6%
     - 49.2%

The calibrated capacitance makes the tree's estimate longer, and its
insertion delay now comes within 14 ps of the 3.0 ns limit at its latest
clock pin. That is the figure to watch in any change that adds load to the
clock nets.
