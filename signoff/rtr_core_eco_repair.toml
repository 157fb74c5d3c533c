include = "signoff/rtr_core.limits.toml"
name = "rtr_core-eco-repair"
design = "build/eco_repair/design.json"
patience = 4

# Revision 2.3 is the injection reserve ECO on revision 1.3's layout.
[vars]
build = "build/rtr_core_eco_repair"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco_repair/src/constraints/rtr_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco_repair/src/constraints/rtr_core_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, stitched by location after global placement and reordered by clock leaf once the tree is built; the reserve flop joins an existing chain"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_cfg.u_axi.axi_bvalid*", "u_cfg.u_axi.axi_rvalid*"]
reason = "the AXI response valids also take the reset pin as a clear, so that they fall at the first cfg_clk edge that samples it low; while the pin falls the master is in reset on the same pin, and when it rises the synchronizer output already holds both valids low"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its own domain"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "byte offset inside a 32-bit register; the interface ignores address bits 1:0 and wstrb selects the bytes"

# FROZEN BASE
# The ECO is placed and routed on revision 1.3's routed layout, whose ports, pins, pin order,
# outline and clock tree stay as they are.
[frozen]
start = "build/rtr_core_repair/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_cfg.u_regs.reserve*"]
reason = "the INJ_RESERVE flop is the one register that the ECO adds, a new sink on an existing ungated core_clk leaf beside the turn column"

# GOALS
# at most 300 cells added or moved in the layout in all
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300
