source flow/common.tcl
source flow/scan.tcl

read_libraries
read_db $build_dir/2_scan.odb
read_constraints
set_routing_layers -signal $min_layer-$max_layer

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains are stitched by location now that the flops have places, and the placement is refined with
# the chain wires in.
stitch_chains
global_placement -incremental -timing_driven -density $place_density

# CHECKS
global_connect
check_constraints
check_supplies 0
save_stage 3_global
