# Setup and hold of the change's paths at one corner and mode, on sign-off's extraction of the
# changed layout: into and out of the flag register, through each spare of the change
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHANGED_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set flag spare_c17_sdfrtp_0
set groups [list \
    "into the flag" [list -to [get_pins $flag/D]] \
    "scan into the flag" [list -to [get_pins $flag/SCD]] \
    "scan out of the flag" [list -from [get_pins $flag/CLK] -to [get_pins {u_output.record_ctx[58]$_DFF_PP0_/SCD}]] \
    "flag to the response" [list -from [get_pins $flag/CLK] -to [get_pins {u_config.resp_data[0]$_DFFE_PP0P_/D}]] \
    "index check to the packet registers" [list -through [get_pins spare_c17_oai21_0/Y]] \
    "read data" [list -through [get_pins spare_c17_mux2_0/X]]]

foreach {name arguments} $groups {
    foreach delay {max min} {
        set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "path $::env(MODE) $::env(CORNER) $delay {$name} none"
            continue
        }
        set path [lindex $paths 0]
        puts [format "path %s %s %s {%s} %.3f %s %s" $::env(MODE) $::env(CORNER) $delay $name \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts "paths done"
