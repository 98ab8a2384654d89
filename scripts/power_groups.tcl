# Workload power of a finished layout, instance by instance, for scripts/power_groups.py

foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY POWER_LIBS POWER_OUT POWER_LOAD_PF} {
    if {![info exists ::env($name)]} { puts "power groups: $name is not set"; exit 1 }
}
foreach file [list $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) {*}$::env(POWER_LIBS)] {
    if {![file readable $file]} { puts "power groups: $file is missing"; exit 1 }
}
file mkdir $::env(POWER_OUT)

# Layout and extraction
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# Port loads as the limits give them
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "output"} { set_load -pin_load $::env(POWER_LOAD_PF) $port }
}

# Workload activity
# Each line holds a pin or port, dotted, with its transitions per second and its fraction of time high.
set activity [dict create]
set lines 0
set file [open $::env(POWER_ACTIVITY)]
while {[gets $file line] >= 0} {
    if {[regexp {activity\((.+)\)"?\s+\{(\S+)\s+(\S+)\}\s*$} $line -> name density duty]} {
        dict set activity [string map {\\ {}} $name] [list $density $duty]
        incr lines
    }
}
close $file
puts "activity lines $lines"
if {$lines == 0} { puts "power groups: no activity in $::env(POWER_ACTIVITY)"; exit 1 }

proc dotted {object} { string map {\\ {} / .} [get_full_name $object] }

# The command takes transitions per nanosecond, the library's time unit.
set annotated 0
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set name [dotted $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach pin [get_pins -hierarchical *] {
    set name [dotted $pin]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr annotated
    }
}
puts "annotated $annotated"

# Pins that power is computed from, and those left to the default activity
set counted 0
set missing [open $::env(POWER_OUT)/unannotated.txt w]
set unannotated 0
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr counted
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            puts $missing [get_full_name $pin]
            incr unannotated
        }
    }
}
close $missing
puts "pins $counted unannotated $unannotated"

# Instances
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }
set scene [sta::cmd_scene]
set table [open $::env(POWER_OUT)/instances.tsv w]
puts $table "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w"
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set libcell [$inst liberty_cell]
    if {$libcell eq "NULL"} {
        set kind none
        set figures {0 0 0}
    } else {
        if {[string match *sram* $cell]} {
            set kind macro
        } elseif {[string match *sdlclkp* $cell] || [string match *dlclkp* $cell]} {
            set kind gate
        } elseif {[dict exists $registers [get_full_name $inst]]} {
            set kind register
        } elseif {[get_property $libcell is_buffer]} {
            set kind buffer
        } elseif {[get_property $libcell is_inverter]} {
            set kind inverter
        } else {
            set kind logic
        }
        set figures [lrange [sta::instance_power $inst $scene] 0 2]
    }
    puts $table [join [list [dotted $inst] $cell $kind {*}$figures] \t]
}
close $table

# Connectivity from the database, one signal net a line: net, driver, loads
set block [ord::get_db_block]
set nets [open $::env(POWER_OUT)/nets.tsv w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port:[$bterm getName]" } else { lappend loads "port:[$bterm getName]" }
    }
    foreach iterm [$net getITerms] {
        set pin "[string map {\\ {}} [[$iterm getInst] getName]]:[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { lappend drivers $pin } else { lappend loads $pin }
    }
    puts $nets [join [list [string map {\\ {}} [$net getName]] [join $drivers " "] [join $loads " "]] \t]
}
close $nets

# Clock gates and clock ports as annotated
set gates [open $::env(POWER_OUT)/gates.tsv w]
puts $gates "pin\tdensity_per_s\tduty"
foreach port {core_clk obs_clk} {
    set object [get_ports -quiet $port]
    if {$object ne ""} { puts $gates [join [list $port {*}[lrange [get_property $object activity] 0 1]] \t] }
}
foreach inst [get_cells *] {
    if {![string match *dlclkp* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        puts $gates [join [list [dotted $pin] {*}[lrange [get_property $pin activity] 0 1]] \t]
    }
}
close $gates

# Design total as the timer sums it, and its macro part
set total [sta::design_power $scene]
set summary [open $::env(POWER_OUT)/summary.txt w]
puts $summary "total_w [lrange $total 0 3]"
puts $summary "macro_w [lrange $total 16 19]"
puts $summary "pins $counted"
puts $summary "unannotated $unannotated"
close $summary
puts "power groups done"
