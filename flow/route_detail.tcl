source flow/common.tcl
source flow/backend.tcl

read_corner_libraries
read_db [stage_input 6_global.odb]
read_guides [file rootname [stage_input 6_global.odb]].guide
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer
set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detail_route_iterations \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# No marker may touch a signal net. Markers between supply shapes alone belong to the power grid,
# which sign-off's DRC judges, and are counted apart.
set in [open $reports/route_drc.rpt]
set signal_markers 0
set supply_markers 0
foreach line [split [read $in] \n] {
  if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
  set supply 1
  foreach source $sources {
    if {$source ni {net:VDD net:VSS}} {
      set supply 0
    }
  }
  if {$supply} {
    incr supply_markers
  } else {
    incr signal_markers
  }
}
close $in
puts "route: $signal_markers markers on signal nets, $supply_markers between supply shapes alone"
if {$signal_markers} {
  error "route: $signal_markers markers on signal nets, listed in $reports/route_drc.rpt"
}

# ASAP7's technology LEF has no antenna rules, so this finds nothing by construction.
check_antennas -report_file $reports/antenna.rpt

# REPORTS
with_output_to_variable text {
  report_wire_length -summary -detailed_route
  report_design_area
}
set file [open $reports/route_detail.rpt w]
puts $file $text
close $file
puts $text

# CHECKS
global_connect
check_supplies
save_stage 7_routed
