include = "signoff/rtr_core.limits.toml"
name = "rtr_core-credit"
design = "build/credit/design.json"
patience = 4

# The routed revision 1.1 is judged with -D build=build/NAME, like the base.
[vars]
build = "build/rtr_core_credit"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rtr_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_core_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan, stitched by location after global placement and reordered by clock leaf once the tree is built; the moved-flit flops of the credit fix join existing chains"

# CROSSINGS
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
# The credit fix is placed and routed on the released layout that it patches, whose ports, pins,
# pin order, outline and clock tree stay as they are.
[frozen]
start = "build/rtr_core/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_rx_*.moved*"]
reason = "the sixteen moved-flit flops, two a receive link, are the registers that the fix adds, each a new sink on an existing ungated core_clk leaf of its receive buffer"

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
