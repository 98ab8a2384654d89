Sulafat-TRK integration notes
=============================

These notes are for the engineers who place ``sulafat_trk`` in the receiver.
The port behaviour is in the Sulafat-TRK interface, and the floorplan in the
Sulafat-TRK floorplan.

Clocks and resets
-----------------

core_clk (75 MHz) and obs_clk (50 MHz) are asynchronous to each other. The
block needs no phase relation between them. core_clk enters at the middle of
the west edge and obs_clk at the middle of the east edge. In scan shift both
run at 20 MHz.

core_rst_n and obs_rst_n are active low and may be asserted at any time
without a clock. Each must stay low for at least 4 cycles of each clock, with
both clocks running, so that the other domain sees it. The block releases each
reset through its own synchronizer, so the resets need no timing at the
boundary beyond that length. After core_rst_n rises, ``res_ready`` stays low
for the 512-cycle RAM sweep.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - port
     - budget
     - reference
   * - residual inputs and ``res_ready``
     - 8.7 ns in and out
     - core_clk at the block's pin. The bank launches from deep logic and
       acts on ``res_ready`` in the same cycle, so the block keeps only 4.6 ns
       from its clock pin. ``res_ready`` depends on ``res_valid`` and
       ``res_last`` through two gates into its flip-flop.
   * - observable port
     - 9 ns in and out
     - the mean arrival of obs_clk at the block's port registers
   * - scan and test pins
     - 20 ns in and out in shift mode
     - the mean clock arrival of the chain's clock

core_clk insertion delay inside the block is at most 3.0 ns at ss, so that the
correlator bank can balance against it. The measured figure is in the README's
results table.

Test
----

``scan_en`` and ``test_mode`` are both low in functional operation. In shift
mode both are high. There are eight chains: ``scan_in[0]`` to ``scan_in[6]``
and the matching outputs on core_clk, ``scan_in[7]`` and ``scan_out[7]`` on
obs_clk. The SRAMs are deselected while ``scan_en`` is high, so shifting never
writes them, and every clock gate is open.

Power
-----

The block's supplies are vccd1 and vssd1, with pins as met5 straps. Signals
use met1 to met4 only, so the top may run met5 over the block only as power.
Static IR drop is held to 2% per rail with the SRAMs at 3 mW (256x32) and
4 mW (512x32).

Hand-off views
--------------

The hand-off views are the GDS, LEF, Liberty, netlist, SPEF and SDC, built by
the Makefile from a clean checkout. The README says which of them the current
commit builds.
