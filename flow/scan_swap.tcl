# Scan flip-flops in place of the plain ones, after the floorplan; chains are stitched after the first global placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {
    sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
    sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
    sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(sky130_fd_sc_hd__df[xrs]tp)_(\d+)$} [[$inst getMaster] getName] -> base drive]} continue
    set twin [$db findMaster "[dict get $twins $base]_$drive"]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }

    # The register keeps its name, so equivalence and sign-off pair it with the RTL.
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
