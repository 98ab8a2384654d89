# Worst paths of a stage's database by class: the residual port's windows (each input's setup at the slow
# corner and hold at the fast one; res_ready's functional setup and shift-mode hold), register paths by
# unit with their start and end, SRAM read and write paths, the observable port, the crossings' bounds and
# the shift mode. Run by the place-and-route tool on a stage database, with the flow's parasitics for that
# stage: placement estimates before global route, the router's guides after it, or SPEF files.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] .. flow stage_repair.tcl]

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

proc pin_owner {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return $name }
    return [file dirname $name]
}

# One line for the worst path of a query: slack, start and end, or "none"
proc worst_line {label scene delay args} {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        puts [format "class %-34s %-10s none" $label $scene]
        return
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "class %-34s %-10s %+8.3f  %s -> %s" $label $scene [get_property $path slack] $start $end]
}

set stage $::env(STAGE)
puts "class timing of stage $stage"

# Residual port: each input's window, setup at ss and hold at ff in the functional mode
set residual_inputs [get_ports {res_valid res_i[*] res_q[*] res_signal[*] res_first res_last res_packet}]
foreach port $residual_inputs {
    set name [get_full_name $port]
    set setup [lindex [find_timing_paths -scenes slow -path_delay max -from $port -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -scenes fast -path_delay min -from $port -sort_by_slack] 0]
    if {$setup eq "" || $hold eq ""} { error "class timing: $name has no timed path" }
    puts [format "window %-14s setup %+8.3f  hold %+8.3f  %s" $name [get_property $setup slack] \
        [get_property $hold slack] [get_full_name [get_property $setup endpoint]]]
}
# res_ready: functional setup at ss, hold at ff in both modes
set ready [get_ports res_ready]
set setup [lindex [find_timing_paths -scenes slow -path_delay max -to $ready] 0]
set func_hold [lindex [find_timing_paths -scenes fast -path_delay min -to $ready] 0]
set shift_hold [lindex [find_timing_paths -scenes shift_fast -path_delay min -to $ready] 0]
if {$setup eq "" || $func_hold eq "" || $shift_hold eq ""} { error "class timing: res_ready has no timed path" }
puts [format "window %-14s setup %+8.3f  hold %+8.3f  shift hold %+8.3f" res_ready [get_property $setup slack] \
    [get_property $func_hold slack] [get_property $shift_hold slack]]

# Register paths by the unit of their end
set registers {}
foreach register [all_registers -edge_triggered] {
    if {![string match *u_macro* [get_full_name $register]]} { lappend registers $register }
}
set units {u_input u_config u_window u_fft u_spectral u_lanes u_assoc u_output u_fifo u_core_reset_sync u_obs_reset_sync}
foreach unit $units {
    set ends [get_cells -quiet -hierarchical $unit.*]
    set clocked {}
    foreach cell $ends {
        if {[get_property $cell is_sequential] && ![string match *u_macro* [get_full_name $cell]]} { lappend clocked $cell }
    }
    if {![llength $clocked]} { continue }
    worst_line "registers to $unit" slow max -from $registers -to $clocked
}
# Each tracker lane on its own, as many as the level has
for {set lane 0} {1} {incr lane} {
    set clocked {}
    foreach cell [get_cells -quiet -hierarchical "u_lanes.g_lane\\\[$lane\\\].*"] {
        if {[get_property $cell is_sequential]} { lappend clocked $cell }
    }
    if {![llength $clocked]} { break }
    worst_line "registers to u_lanes.g_lane\[$lane\]" slow max -from $registers -to $clocked
}
# SRAMs: read data (from the macros' clocks) and the write side (to their pins)
set macros [get_cells -hierarchical *u_macro]
worst_line "SRAM read" slow max -from $macros
worst_line "SRAM write" slow max -to $macros
worst_line "SRAM read hold" fast min -from $macros
worst_line "SRAM write hold" fast min -to $macros
# Observable port
worst_line "observable inputs" slow max -from [get_ports {obs_ready}]
worst_line "observable outputs" slow max -to [get_ports {obs_valid obs_data[*] obs_last}]
worst_line "observable inputs hold" fast min -from [get_ports {obs_ready}]
worst_line "observable outputs hold" fast min -to [get_ports {obs_valid obs_data[*] obs_last}]
# Crossings and reset ports, under their bounds
set first_stages [get_pins -of_objects [get_cells -hierarchical *.stage1*] -filter "name == D"]
worst_line "crossings" slow max -to $first_stages
worst_line "reset ports" slow max -from [get_ports {core_rst_n obs_rst_n}]
# Scan ports in the functional mode, and the shift mode
worst_line "scan ports" slow max -through [get_ports {scan_in[*] scan_out[*]}]
worst_line "shift setup" shift_slow max
worst_line "shift hold" shift_fast min
worst_line "func setup" slow max
worst_line "func hold" fast min
puts "class timing done"
