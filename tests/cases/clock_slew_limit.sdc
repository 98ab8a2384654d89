# Functional constraints with a clock-path slew limit that no tree meets, for the clock-slew check's test
source [file join [file dirname [info script]] ../../constraints/func.sdc]
set_max_transition -clock_path 0.05 [all_clocks]
