# Scan shift mode of sulafat_trk, both clocks at 20 MHz

# Clocks
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name obs_clk -period 50.0 [get_ports obs_clk]

# Test mode on
# scan_en is left free and timed as a port below, so that its change reaches the scan-enable and
# clock-gate test pins under a check. Only test_mode stays constant.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Ports at 40% of the shift period, from the mean clock arrival
# Chains 0 to 6 shift on core_clk with the west and south ports, chain 7 on obs_clk with the east ports.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set observable_side [at_mean_arrival obs_clk]
set core_inputs [get_ports {res_valid res_i[*] res_q[*] res_signal[*] res_first res_last res_packet scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {res_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set observable_inputs [get_ports {obs_ready scan_in[7]}]
set observable_outputs [get_ports {obs_valid obs_data[*] obs_last scan_out[7]}]
set_input_delay {*}$core_side -max 20.0 $core_inputs
set_input_delay {*}$core_side -min 0.0 $core_inputs
set_output_delay {*}$core_side -max 20.0 $core_outputs
set_output_delay {*}$core_side -min 0.0 $core_outputs
set_input_delay {*}$observable_side -max 20.0 $observable_inputs
set_input_delay {*}$observable_side -min 0.0 $observable_inputs
set_output_delay {*}$observable_side -max 20.0 $observable_outputs
set_output_delay {*}$observable_side -min 0.0 $observable_outputs

# scan_en, against each clock whose registers it reaches
set_input_delay {*}$core_side -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_en]
set_input_delay {*}$observable_side -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$observable_side -min 0.0 -add_delay [get_ports scan_en]
