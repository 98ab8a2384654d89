# Functional mode of sulafat_trk

# Clocks
source [file join [file dirname [info script]] period.tcl]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name obs_clk -period 20.0 [get_ports obs_clk]

# Scan and test off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Residual port, west edge
# The correlator bank times this port from the clock at its own pin, so the delays name the clock
# root with no reference register.
set residual_budget 8.7
set residual_inputs [get_ports {res_valid res_i[*] res_q[*] res_signal[*] res_first res_last res_packet}]
set_input_delay -clock core_clk -max $residual_budget $residual_inputs
set_input_delay -clock core_clk -min 0.0 $residual_inputs
set_output_delay -clock core_clk -max $residual_budget [get_ports res_ready]
set_output_delay -clock core_clk -min 0.0 [get_ports res_ready]

# Observable port, east edge, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set observable_clock [at_mean_arrival obs_clk]
set_input_delay {*}$observable_clock -max 9.0 [get_ports obs_ready]
set_input_delay {*}$observable_clock -min 0.0 [get_ports obs_ready]
set_output_delay {*}$observable_clock -max 9.0 [get_ports {obs_valid obs_data[*] obs_last}]
set_output_delay {*}$observable_clock -min 0.0 [get_ports {obs_valid obs_data[*] obs_last}]

# Scan ports
# They carry no data with scan_en held low, but the scan pins of the chains' ends stay timed, at 40%
# of the functional period as in shift mode. Chains 0 to 6 are on core_clk, chain 7 on obs_clk.
set core_clock [at_mean_arrival core_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$observable_clock -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$observable_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$observable_clock -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$observable_clock -min 0.0 [get_ports {scan_out[7]}]
