--- a/constraints/rtr_core_common.sdc
+++ b/constraints/rtr_core_common.sdc
@@ -1,15 +1,25 @@
 # CLOCK MARGINS
 set_clock_uncertainty -setup 30 [all_clocks]
 set_clock_uncertainty -hold 8 [all_clocks]
+# cfg_clk is divided from core_clk outside the block, and the chip must keep its edge at the pins
+# within 20 ps of core_clk's, either way. The window is added to the margins of every path
+# between the two clocks.
+set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 50
+set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 28
+set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 50
+set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 28
 
 # DERATES
 set_timing_derate -early -cell_delay 0.95
 set_timing_derate -late -cell_delay 1.05
 set_timing_derate -early -net_delay 0.95
 set_timing_derate -late -net_delay 1.05
-# The SRAM has a typical view only, so its delays take 10% either way.
+# The SRAM has a typical view only, so its delays take 10% either way, and its setup and hold
+# times 10% more (55 ps), which the timer does not take from the delay derate.
 set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
+set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
+set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_64x256]
 
 # PORT ELECTRICAL
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
@@ -20,7 +30,8 @@
 # Its bound keeps the wire within one core_clk period, and hold is not checked on an asynchronous input.
 set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
 set_false_path -hold -from [get_ports core_rst_n]
-# cfg_rst_n is asserted asynchronously and only feeds the first stage of the cfg_clk synchronizer.
-# Its bound keeps the wire within one cfg_clk period, and hold is not checked on an asynchronous input.
+# cfg_rst_n is asserted asynchronously and feeds the first stage of the cfg_clk synchronizer and the
+# clears of the two AXI response valids. Its bound keeps the wires within one cfg_clk period, and
+# hold is not checked on an asynchronous input.
 set_max_delay -ignore_clock_latency 2000 -from [get_ports cfg_rst_n]
 set_false_path -hold -from [get_ports cfg_rst_n]
