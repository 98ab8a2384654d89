# Port slack of the hand-off netlist at one corner, from the hand-off files and the kit alone
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set handoff $::env(HANDOFF_DIR)

# Cells and SRAMs
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [glob $handoff/setup/sram/*.lef] {
  read_lef $lef
}
read_liberty $::env(CELL_LIB)
foreach lib [glob $handoff/setup/sram/*.lib] {
  read_liberty $lib
}

# Block
read_verilog $handoff/$::env(HANDOFF_TOP).v
link_design $::env(HANDOFF_TOP)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# Worst setup (max) or hold (min) path from each input and to each output
# Each line also gives the figure as sign-off's table would: that table holds each endpoint's worst path
# alone, so an input's figure there is the worst of the endpoints whose own worst path starts at it.
set delay $::env(VIEW_DELAY)
if {$delay ni {max min}} {
  error "VIEW_DELAY is '$delay', not max or min"
}
set table [open $::env(VIEW_SLACKS) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay]
  }
  if {![llength $ends]} { continue }
  set own [get_property [lindex $ends 0] slack]
  set listed $own
  if {$direction eq "input"} {
    # A new search frees the paths of the last, so the endpoints are kept as pins first.
    set endpoints [lmap path [find_timing_paths -from $port -path_delay $delay -group_path_count 1000000 \
                                  -endpoint_path_count 1] { get_property $path endpoint }]
    set listed ""
    foreach endpoint $endpoints {
      set worst_there [lindex [find_timing_paths -to $endpoint -path_delay $delay] 0]
      if {[get_full_name [get_property $worst_there startpoint]] ne [get_full_name $port]} { continue }
      set slack [get_property $worst_there slack]
      if {$listed eq "" || $slack < $listed} { set listed $slack }
    }
  }
  set listed [expr {$listed eq "" ? "-" : [format %.4f $listed]}]
  puts $table "[get_full_name $port]\t$direction\t[format %.4f $own]\t$listed"
}
close $table
