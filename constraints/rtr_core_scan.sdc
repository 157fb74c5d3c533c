# Layout reads this file after the functional one, with scan_en and scan_in freed, so that shift
# paths are timed and their hold repaired at the functional clocks. Sign-off does not read it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# SCAN ENABLE
# scan_en only changes between shift and capture, so it takes no share of the functional cycle. Its
# buffer tree is timed so that it is built, not so that it meets a functional clock.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
# The gate that holds each scan output low while scan_en is low is passed only by a steady scan_en.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# SCAN PORTS, chains 0 to 14 on core_clk and chain 15 on cfg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$cfg -max 800 [get_ports scan_in[15]]
set_input_delay {*}$cfg -min 0 [get_ports scan_in[15]]
set_output_delay {*}$cfg -max 800 [get_ports scan_out[15]]
set_output_delay {*}$cfg -min 0 [get_ports scan_out[15]]
