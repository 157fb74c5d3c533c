include = "signoff/rtr_core.limits.toml"
name = "rtr_core-repair"
design = "build/repair/design.json"
# The timing audit asks for the paths of each port alone, twice, which takes about two hours a
# mode on the routed block. Four times the default time-out leaves it margin.
patience = 4

# Revision 1.3 is a new run of the base's flow on its own sources.
[vars]
build = "build/rtr_core_repair"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["build/repair/src/constraints/rtr_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/repair/src/constraints/rtr_core_shift.sdc"]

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
