source flow/common.tcl
source flow/backend.tcl

read_corner_libraries
read_db [stage_input 5_cts.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
# Overflow stops the stage. Its cause is found in the congestion report, not routed over.
global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $reports/$congestion_report -verbose

# TIMING REPAIR
# Repair on the global routes, with the clock tree held as built, then legalize and route again
# where cells changed.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $reports/$congestion_report
check_placement

# REPORTS
estimate_parasitics -global_routing
with_output_to_variable text {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_wire_length -summary -global_route
  report_design_area
}
set file [open $reports/route_global.rpt w]
puts $file $text
close $file
puts $text
report_checks -path_delay max -group_path_count $report_paths -no_line_splits > $reports/route_global_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -no_line_splits > $reports/route_global_hold.rpt

# CHECKS
global_connect
check_constraints_with_tree
check_supplies
write_guides $build_dir/6_global.guide
save_stage 6_global
