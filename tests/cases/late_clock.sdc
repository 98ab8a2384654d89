# Functional constraints with core_clk arriving 1 ns late at the block, for the insertion-delay check's test
source [file join [file dirname [info script]] ../../constraints/func.sdc]
set_clock_latency -source 1.0 [get_clocks core_clk]
