# CLOCKS
# Both clocks shift at 100 MHz with their rising edges aligned.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]

# MODE
# Shift mode holds the scan shift enable high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rtr_core_common.sdc]

# PORT BUDGETS
# The tester takes 40% of the shift period on every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# link and host ports on core_clk
set_input_delay {*}$core -max 4000 [get_ports {rx_*_valid rx_*_flit* rx_*_side* rx_*_up tx_*_credit* tx_*_up inj_valid inj_flit* inj_type* ej_ready}]
set_input_delay {*}$core -min 0 [get_ports {rx_*_valid rx_*_flit* rx_*_side* rx_*_up tx_*_credit* tx_*_up inj_valid inj_flit* inj_type* ej_ready}]
set_output_delay {*}$core -max 4000 [get_ports {rx_*_credit* tx_*_valid tx_*_flit* tx_*_side* inj_ready ej_valid ej_flit* ej_type*}]
set_output_delay {*}$core -min 0 [get_ports {rx_*_credit* tx_*_valid tx_*_flit* tx_*_side* inj_ready ej_valid ej_flit* ej_type*}]

# configuration on cfg_clk
set_input_delay {*}$cfg -max 4000 [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$cfg -min 0 [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_output_delay {*}$cfg -max 4000 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$cfg -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# scan chains, 0 to 14 on core_clk and 15 on cfg_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$cfg -max 4000 [get_ports scan_in[15]]
set_input_delay {*}$cfg -min 0 [get_ports scan_in[15]]
set_output_delay {*}$cfg -max 4000 [get_ports scan_out[15]]
set_output_delay {*}$cfg -min 0 [get_ports scan_out[15]]
