# core_clk's functional period, read from the design file (design.json), where it is set once for the
# bench, synthesis, the flow, the hand-off views and sign-off. The constraints of both modes take their
# crossing and reset bounds and the scan ports' functional budgets from it.
set period_file [open [file join [file dirname [info script]] .. design.json]]
set period_text [read $period_file]
close $period_file
if {![regexp {"port": *"core_clk", *"period_ns": *([0-9.]+)} $period_text -> core_period]} {
    error "constraints: design.json gives no period for core_clk"
}
