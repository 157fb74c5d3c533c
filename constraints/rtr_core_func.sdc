# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
# cfg_clk is core_clk divided by two outside the block, rising with every other core_clk edge.
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]

# MODE
# Functional mode holds the scan shift enable low, which also holds every scan output low.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs reach only SI pins behind the disabled scan selection, so they are held too.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] rtr_core_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# link receive, west edge
set_input_delay {*}$core -max 450 [get_ports {rx_*_valid rx_*_flit* rx_*_side* rx_*_up}]
set_input_delay {*}$core -min 0 [get_ports {rx_*_valid rx_*_flit* rx_*_side* rx_*_up}]
set_output_delay {*}$core -max 450 [get_ports rx_*_credit*]
set_output_delay {*}$core -min 0 [get_ports rx_*_credit*]

# link transmit, east edge
set_output_delay {*}$core -max 450 [get_ports {tx_*_valid tx_*_flit* tx_*_side*}]
set_output_delay {*}$core -min 0 [get_ports {tx_*_valid tx_*_flit* tx_*_side*}]
set_input_delay {*}$core -max 450 [get_ports {tx_*_credit* tx_*_up}]
set_input_delay {*}$core -min 0 [get_ports {tx_*_credit* tx_*_up}]

# host injection, west edge
set_input_delay {*}$core -max 550 [get_ports {inj_valid inj_flit* inj_type*}]
set_input_delay {*}$core -min 0 [get_ports {inj_valid inj_flit* inj_type*}]
set_output_delay {*}$core -max 550 [get_ports inj_ready]
set_output_delay {*}$core -min 0 [get_ports inj_ready]

# host ejection, east edge
# ej_ready drives the load enable of the ejection output registers without a port register.
set_output_delay {*}$core -max 550 [get_ports {ej_valid ej_flit* ej_type*}]
set_output_delay {*}$core -min 0 [get_ports {ej_valid ej_flit* ej_type*}]
set_input_delay {*}$core -max 550 [get_ports ej_ready]
set_input_delay {*}$core -min 0 [get_ports ej_ready]

# configuration, south edge on cfg_clk
set_input_delay {*}$cfg -max 900 [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$cfg -min 0 [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_output_delay {*}$cfg -max 900 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$cfg -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
