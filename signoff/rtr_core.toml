include = "signoff/rtr_core.limits.toml"
design = "design.json"
# The timing audit asks for the paths of each of the 2,569 ports alone, twice, which took about
# 150 to 180 minutes a mode on the routed block of run 006. Four times the default time-out leaves
# it margin.
patience = 4

# A trial build is judged with -D build=build/NAME.
[vars]
build = "build/rtr_core"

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
reason = "scan flops are swapped after the floorplan, stitched by location after global placement and reordered by clock leaf once the tree is built"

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
