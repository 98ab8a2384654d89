# core_clk's functional period, read from the level's design file, where it is set once for the bench,
# synthesis, the flow, the hand-off views and sign-off. The constraints of both modes take their
# crossing and reset bounds and the scan ports' functional budgets from it. The file is the one that
# TRK_DESIGN_FILE names, else the linked top's: design.json for sulafat_trk, designs/TOP.json for a
# derived level.
set project_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(TRK_DESIGN_FILE)]} {
    set design_file [file join $project_root $::env(TRK_DESIGN_FILE)]
} else {
    set design_top [current_design]
    if {$design_top eq ""} {
        error "constraints: no design is linked and TRK_DESIGN_FILE is not set"
    }
    if {$design_top eq "sulafat_trk"} {
        set design_file [file join $project_root design.json]
    } else {
        set design_file [file join $project_root designs $design_top.json]
    }
}
set period_file [open $design_file]
set period_text [read $period_file]
close $period_file
if {![regexp {"top": *"([^"]+)"} $period_text -> design_file_top]} {
    error "constraints: $design_file names no top"
}
if {[info exists design_top] && $design_file_top ne $design_top} {
    error "constraints: $design_file is for $design_file_top, not $design_top"
}
if {![regexp {"port": *"core_clk", *"period_ns": *([0-9.]+)} $period_text -> core_period]} {
    error "constraints: $design_file gives no period for core_clk"
}
