# Placed design: timing at the slow corner in functional mode, constraints, macros and supplies
read_db $::env(PLACED_ODB)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

# Timing by clock
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach clock {core_clk obs_clk} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -to [get_clocks $clock]] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts "worst $clock [format %.3f $worst]"
    puts "total $clock [format %.3f $total]"
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# Constraint coverage
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Macros and supplies
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
