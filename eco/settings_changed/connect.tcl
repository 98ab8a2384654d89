# Settings-changed flag on release 1.1's routed layout: the change's connections onto spares
read_db $::env(BASE_ODB)
set block [ord::get_db_block]

set touched {}
set losing {}
set rows [split [string trim [read [open $::env(CONNECTIONS)]]] "\n"]
if {[lindex $rows 0] ne "instance,pin,net"} {
    error "connect: $::env(CONNECTIONS) has no header instance,pin,net"
}
foreach row [lrange $rows 1 end] {
    lassign [split $row ","] inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "connect: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "connect: no pin $pin_name on $inst_name"
    }

    # Spares and their tie nets are dont_touch. The flag is lifted for the edit and put back.
    set held {}
    set old [$iterm getNet]
    foreach object [list $inst $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        lappend losing [$old getName]
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "connect: new net $net_name"
    } elseif {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
    }
    $iterm connect $net
    lappend touched [$net getName]
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# A net that lost a pin is routed again from nothing, since its old wiring still reaches that pin.
# A net that only gained pins keeps its wiring, and only the new pins are joined to it.
set touched [lsort -unique $touched]
set losing [lsort -unique $losing]
set out [open $::env(CHANGED_NETS) w]
foreach name $touched {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    set kind [expr {$name in $losing ? "rerouted" : ([$net getWire] eq "NULL" ? "new" : "extended")}]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
        # A tie whose every load went to the change keeps only its own pin, and no wiring.
        if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
            error "connect: net $name is left with fewer than two pins"
        }
        set kind "emptied"
    }
    set wire [$net getWire]
    if {$kind in {rerouted emptied} && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $out "$name $kind"
}
close $out
puts "connect: [expr {[llength $rows] - 1}] connections, [llength $touched] nets to route, [llength $losing] of them from nothing"

write_db $::env(PATCHED_ODB)
write_def $::env(PATCHED_DEF)
