Cell counts by LANES
====================

We synthesized the first complete RTL at each allowed lane count with the
same script, constraints and set-up (``make synth LANES=N``), at the slow
corner with the synthesis stage margin of 1.33 ns on top of the 0.4 ns setup
uncertainty. Flip-flops are plain here; the scan step swaps them later.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (first RTL)
     - Cells (updated RTL)
     - Registers (updated)
     - Cell area, updated (um2)
     - Estimated slack, updated (ns)
   * - 3
     - 45,798
     - 45,479
     - 8,017
     - 460,118
     - -0.16
   * - 4
     - 52,157
     - 51,382
     - 8,985
     - 519,761
     - -0.15
   * - 5
     - 58,812
     - 59,317
     - 9,993
     - 592,259
     - -0.22

The first column is the first complete RTL (run r02), the others the RTL of
run r03, a few changes later. The six SRAMs add 1,331,927 um2 at every count.

Each lane adds about 6,900 cells, 1,000 registers and 66,000 um2. The planned
size was 40,000 cells, so LANES = 4 is 28% over plan and within the ceiling of
80,000 at every count. The six SRAMs are 1,331,927 um2 at every count, so at
45% utilization the core grows only from about 2490 to 2560 um wide between 3
and 5 lanes.

The slack figures are the synthesis estimate with the stage margin included.
At every count the latest path runs from ``u_input.ready_q`` to the port
``res_ready``. That path is one register and the output buffer. The estimate
charges it a clock tree latency that ideal-clock placement does not yet see,
and at placement it has 2.25 ns of slack (see the placement record). It is the
path to watch once the clock tree is built, because the residual port's output
delay of 8.7 ns leaves 4.6 ns from the clock root.

Not checked here: synthesis warns that ``trk_assoc.sv`` (lines 303 to 532)
and ``trk_output.sv`` (lines 162 and 164) can index arrays past their end, and
that ``trk_input.sv`` uses ``ev_last_sample``, ``skid_valid_keep`` and
``open_ok_next`` ahead of their declarations. The warnings are kept in
``tools/logs/lanes.txt``.
