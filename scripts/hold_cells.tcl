# Hold cells of a layout by repair step, and those on the worst setup paths at ss in the functional mode
foreach name {CHECK_ODB SPEF MODE_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "hold cells: $name does not name a file"
    }
}
foreach lib $::env(LIB_FILES) {
    if {![file isfile $lib]} { error "hold cells: library $lib is missing" }
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Journal stamps
# A cell's stamp names the last step that added or resized it. Hold cells that a later step resized, and
# those that the flow's own repair at global route adds before the stage's hook stamps them, carry another
# step's name, so cells named hold* under other stamps are listed apart.
set block [ord::get_db_block]
set hold_step [dict create]
set other_step [dict create]
set stamped 0
foreach inst [$block getInsts] {
    set stamp [odb::dbStringProperty_find $inst repair_step]
    if {$stamp eq "NULL"} continue
    incr stamped
    set step [$stamp getValue]
    set name [string map {\\ ""} [$inst getName]]
    if {[string match *.hold $step]} {
        dict set hold_step $name $step
    } elseif {[string match hold* $name]} {
        dict set other_step $name $step
    }
}
if {!$stamped} { error "hold cells: no cell of $::env(CHECK_ODB) carries a repair stamp" }

# Worst setup paths, one to an endpoint
set path_count 200
set paths [lrange [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
                       -sort_by_slack] 0 [expr {$path_count - 1}]]
if {![llength $paths]} { error "hold cells: no setup path found" }

set on_paths [dict create]
set rows {}
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_property $pin instance]]
        if {[dict exists $hold_step $name]} {
            dict set on_paths $name [dict get $hold_step $name]
        } elseif {[dict exists $other_step $name]} {
            dict set on_paths $name [dict get $other_step $name]
        } else {
            continue
        }
        if {$name ni $cells} { lappend cells $name }
    }
    if {[llength $cells]} {
        lappend rows [format "hold path %+.3f %s %s" [get_property $path slack] \
                          [get_full_name [get_property $path endpoint]] [join $cells ,]]
    }
}

puts [format "hold cells: %d setup paths, slack %+.3f to %+.3f ns" [llength $paths] \
          [get_property [lindex $paths 0] slack] [get_property [lindex $paths end] slack]]
proc count_by_step {cells step} {
    set count 0
    dict for {name cell_step} $cells {
        if {$cell_step eq $step} { incr count }
    }
    return $count
}
puts [format "%-22s %7s %9s" step cells on_paths]
set total 0
set total_on 0
foreach step {placement.hold clock_tree.hold global_route.hold eco.hold} {
    set count [count_by_step $hold_step $step]
    set on [count_by_step $on_paths $step]
    puts [format "%-22s %7d %9d" $step $count $on]
    incr total $count
    incr total_on $on
}
puts [format "%-22s %7d %9d" "in all" $total $total_on]
puts "named hold*, stamped by another step:"
foreach step [lsort -unique [dict values $other_step]] {
    puts [format "%-22s %7d %9d" $step [count_by_step $other_step $step] [count_by_step $on_paths $step]]
}
puts "hold cells: [llength $rows] of [llength $paths] paths run through a hold cell"
foreach row $rows {
    puts $row
}
puts "hold cells done"
