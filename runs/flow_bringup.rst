Flow bring-up
=============

Before the RTL was complete we ran the flow through placement on a stand-in
top with the real ports, the six SRAM wrappers, the clock gates, the reset and
FIFO synchronizers and about 4,500 cells, so that the set-up, constraints,
floorplan, scan and checks could be debugged. The stand-in was never kept.
Its figures say nothing about the design; what it decided is below.

What failed and what we changed
-------------------------------

``set_max_transition`` on the SRAM address pins was refused, because the
command takes only the design, ports and clocks (the message is in
``tools/logs/flow_bringup.txt``). The limit is now design-wide (0.5 ns), and the SRAM pins are held to it
through ``[[timing.macro_pin]]`` in sign-off.

The placed checks found 16 unconstrained endpoints: the eight scan outputs and
the scan inputs of the first flip-flop of each chain. A false path does not
make an endpoint constrained, so in functional mode the scan ports now have
delays at 40% of their chain's clock, as in shift mode, and sign-off has a
matching ``[[timing.port]]`` entry.

The early sign-off run failed its ``sdc`` check twice::

    fail derate/func: sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check ...: the derate helps, by 15%
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns

An early derate on the SRAMs' checks shortens their hold time, so the SRAM
derate now covers checks on the late side only. The scan ports, clocks,
resets and test pins got ``[[timing.port]]`` entries for the functional mode.
After that the early run gave SIGNOFF PARTIAL with lock, constrained,
exceptions, sdc and placement passed.

The stitching step first missed scan inputs and outputs that the RTL leaves
without a net, and the placed check first lost chains at inverter pairs and
``bufinv`` cells that repair had put on chain nets. Both were fixed before the
first placement of the real design.
