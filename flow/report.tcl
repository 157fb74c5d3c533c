source flow/common.tcl

read_libraries
read_db $build_dir/4_placed.odb
# Reports time the functional mode as sign-off does, with scan_en held low.
read_constraints 0
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

# PATHS
report_checks -path_delay max -group_path_count $report_paths -fields {slew capacitance fanout} \
  -no_line_splits > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -no_line_splits > $reports/hold_paths.rpt

# ENDPOINTS BY UNIT
# The worst setup endpoints, counted by the top-level instance that holds them.
with_output_to_variable endpoints {
  report_checks -path_delay max -group_path_count $report_endpoints -format end -no_line_splits
}
set units [dict create]
set listed {}
foreach line [split $endpoints \n] {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} continue
  if {[string first . $endpoint] > 0} {
    set unit [lindex [split $endpoint .] 0]
  } elseif {[string first / $endpoint] > 0} {
    set unit top
  } else {
    set unit ports
  }
  lappend listed [list $slack $unit $endpoint]
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 1]} {
    dict set units $unit [list [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 0] + 1 : 1}] $slack]
  } else {
    dict set units $unit [list [expr {[lindex [dict get $units $unit] 0] + 1}] [lindex [dict get $units $unit] 1]]
  }
}
set listed [lsort -real -index 0 $listed]
set file [open $reports/endpoints.rpt w]
puts $file "worst setup endpoints (slack in ps, unit, endpoint)"
foreach item [lrange $listed 0 [expr {$report_paths - 1}]] {
  puts $file [format "%10.1f  %-14s %s" {*}$item]
}
puts $file "\nunits among the worst [llength $listed] endpoints (count, worst slack in ps)"
foreach unit [lsort [dict keys $units]] {
  puts $file [format "%-14s %6d %10.1f" $unit {*}[dict get $units $unit]]
}
close $file

# SUMMARY
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/summary.rpt
