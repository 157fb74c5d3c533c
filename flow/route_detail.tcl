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
set site_step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]

# DETAILED ROUTE
# No marker may touch a signal net. Markers between supply shapes alone belong to the power grid,
# which sign-off's DRC judges, and are counted apart. The router stops early on a layout whose
# grid markers it cannot mend, so the signal nets that still have markers lose their wires and
# are routed again in a further pass. A marker against a cell's own shapes stays where the cell
# stands, so such a cell moves two sites aside before the pass.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detail_route_iterations \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set markers [count_markers $reports/route_drc.rpt]
for {set pass 1} {$pass < $detail_route_passes && [dict get $markers signal]} {incr pass} {
  puts "route: [dict get $markers signal] markers on signal nets after pass $pass, on [lsort -unique [dict get $markers nets]]"
  global_route -start_incremental
  foreach name [lsort -unique [dict get $markers insts]] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * $site_step}] $y
  }
  detailed_placement
  foreach name [lsort -unique [dict get $markers nets]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  set markers [count_markers $reports/route_drc.rpt]
}
puts "route: [dict get $markers signal] markers on signal nets, [dict get $markers supply] between supply shapes alone"
if {[dict get $markers signal]} {
  error "route: [dict get $markers signal] markers on signal nets, listed in $reports/route_drc.rpt"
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

# PARASITICS
# Extraction comes after the database is written, since it drops the router's patches. The ECO
# stage times its repair on this SPEF.
extract_routed $build_dir/7_routed.spef
