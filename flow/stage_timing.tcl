# Setup slack of one stage at the slow corner in functional mode, register paths and port paths apart, and
# the worst setup (slow) and hold (fast) of both modes
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] stage_repair.tcl]

# Clocks are ideal until the tree is built. At the floorplan the cells are not placed yet, so the
# placement estimate sees no wires. The routed layout is timed on OpenRCX parasitics, max rules at
# the slow corner and min rules at the fast one.
if {$::env(STAGE) ni {floorplan placement}} {
    set ::clock_tree_built 1
}
switch $::env(STAGE) {
    global_route {
        read_guides $::env(STAGE_GUIDES)
        set parasitics {estimate_parasitics -global_routing}
    }
    routed {
        set parasitics {
            foreach {scene rc} {slow MAX shift_slow MAX fast MIN shift_fast MIN} {
                read_spef -corner $scene $::env(STAGE_SPEF_$rc)
            }
        }
    }
    default {
        set parasitics {estimate_parasitics -placement}
    }
}
load_modes $::env(MODE_SDC) $::env(SHIFT_SDC) $parasitics

# Synthesis leaves the widest nets (the reset synchronizers' outputs) to the flow, which buffers them at
# placement. They are buffered here too, in this session only, so that the floorplan's figure is that of
# the logic and not of one unbuffered net.
if {$::env(STAGE) eq "floorplan"} {
    repair_design -pre_placement
}

proc worst {scene delay args} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { return "none" }
    format %.3f [get_property [lindex $paths 0] slack]
}

set registers [all_registers -edge_triggered]
foreach clock {core_clk obs_clk} {
    set clocked [all_registers -clock $clock]
    puts "stage $::env(STAGE) $clock registers [worst slow max -from $registers -to $clocked] \
          ports [worst slow max -to [get_clocks $clock] -through [concat [all_inputs] [all_outputs]]]"
}
foreach {mode slow fast} {func slow fast shift shift_slow shift_fast} {
    puts "stage $::env(STAGE) $mode setup [worst $slow max] hold [worst $fast min]"
}
report_checks -scenes slow -path_delay max -group_path_count 1 -from $registers -to $registers -digits 3
report_checks -scenes {shift_slow shift_fast} -path_delay min_max -group_path_count 1 -digits 3
report_clock_latency -digits 3
