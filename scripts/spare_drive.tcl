# Output slew and delay of each spare kind at ss, driving a wire of each length to one load
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(SLOW_LIB)
read_verilog $::env(DRIVE_NETLIST)
link_design spare_drive

# The spare's input comes from an ordinary gate, and the wire ends at one input pin.
set_input_transition 0.2 [all_inputs]
set wire_ff_per_um $::env(WIRE_FF_PER_UM)
set pin_ff 4.0

puts "spare drive at ss: wire [format %.4f $wire_ff_per_um] fF/um, one load of $pin_ff fF, input slew 0.2 ns"
foreach length {100 200 300} {
    set load_ff [expr {$length * $wire_ff_per_um + $pin_ff}]
    set_load [expr {$load_ff / 1000.0}] [all_outputs]
    foreach port [get_ports -filter "direction == output"] {
        set pin [get_pins -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        puts [format "drive %-7s %4d um %6.1f fF slew %.3f ns arrival %.3f ns" [get_full_name $port] $length \
            $load_ff $slew [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
    }
}
puts "spare drive done"
