# Colemanite-RTR sign-off limits, from the specification
kind = "block"
kit = "asap7"

# twice the first estimate of 50,000; the frozen RTL synthesizes to about 84,000
cells = 100000

# cfg_clk is core_clk divided by two outside the block, in a fixed phase
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM at full rate
[power]
macro_mw = { fakeram7_64x256 = 3.0 }

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["inj_*", "ej_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz, tester side takes 40% of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and scan ports in both modes
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
# every output port and turn buffer moves one flit a cycle under saturated traffic
[[goal]]
figure = "bench_min_flits_per_kcycle"
min = 1000

# uncontended port-to-port latency within 6, 8 and 2 more a further turn
[[goal]]
figure = "bench_latency_margin_cycles"
min = 0

# outline set at RTL freeze from a starting utilization of 46%, 4:3
[[goal]]
figure = "die_area_um2"
max = 68627
