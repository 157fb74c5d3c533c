source flow/common.tcl

read_libraries
read_db $build_dir/3_global.odb
read_constraints
set_routing_layers -signal $min_layer-$max_layer

# REPAIR
# High fanout nets, scan_en among them, are built into buffer trees.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
# Setup is repaired once before the clock tree, with ideal clocks, so that the tree starts from paths
# that meet.
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
improve_placement
# Legalizing moves cells, so slews are repaired again at the final places.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# CHECKS
global_connect
check_constraints
check_macros
check_supplies
save_stage 4_placed
write_verilog $build_dir/4_placed.v

# The taps have no function and no timing view, so the netlist for equivalence leaves them out.
write_verilog -remove_cells [list $tap_cell] $build_dir/4_placed_logic.v
