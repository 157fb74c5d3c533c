source flow/common.tcl
source flow/backend.tcl

read_corner_libraries
read_db [stage_input 7_routed.odb]
read_guides $build_dir/6_global.guide
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer
set reports $build_dir/reports
file mkdir $reports
set block [ord::get_db_block]

# PARASITICS
# The routed wires as extracted after detailed routing, the same rules at both corners.
foreach corner $corners {
  read_spef -corner $corner [file rootname [stage_input 7_routed.odb]].spef
}

proc write_slack_report {name} {
  with_output_to_variable text {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach corner $::corners {
      puts "corner $corner"
      report_checks -path_delay max -scenes $corner -format slack_only
      report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set file [open $::reports/$name.rpt w]
  puts $file $text
  close $file
  puts $text
}
write_slack_report eco_before

# Places and masters before repair, to find the cells that the repair adds, resizes or moves.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# REPAIR
# The tree is held as built since the clock tree stage. Repair works on the extracted wires and
# estimates the nets that it changes from their global routes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_buffer_percent

# LEGALIZATION
# Cells that kept their master stay locked, so that only new and resized cells move and the rest
# of the routing stands.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTE
# A second pass routes again the signal nets that kept markers, with their wires removed.
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $detail_route_iterations \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set markers [count_markers $reports/eco_drc.rpt]
if {[dict get $markers signal]} {
  puts "eco: [dict get $markers signal] markers on signal nets, routed again"
  global_route -start_incremental
  foreach name [lsort -unique [dict get $markers nets]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  set markers [count_markers $reports/eco_drc.rpt]
}
puts "eco: [dict get $markers signal] markers on signal nets, [dict get $markers supply] between supply shapes alone"
if {[dict get $markers signal]} {
  error "eco: [dict get $markers signal] markers on signal nets, listed in $reports/eco_drc.rpt"
}

# CHECKS
global_connect
check_supplies
save_stage 8_eco

# REPORTS
# Extraction comes after the database is written, since it drops the router's patches.
extract_routed $build_dir/8_eco.spef
write_slack_report eco_after
report_checks -path_delay max -group_path_count $report_paths -no_line_splits > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -no_line_splits > $reports/eco_hold.rpt
