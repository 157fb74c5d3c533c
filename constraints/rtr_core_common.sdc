# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# RESETS
# core_rst_n is asserted asynchronously and only feeds the first stage of the core_clk synchronizer.
# Its bound keeps the wire within one core_clk period, and hold is not checked on an asynchronous input.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asserted asynchronously and only feeds the first stage of the cfg_clk synchronizer.
# Its bound keeps the wire within one cfg_clk period, and hold is not checked on an asynchronous input.
set_max_delay -ignore_clock_latency 2000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
