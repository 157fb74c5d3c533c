source flow/config.tcl
source flow/backend.tcl

# Setup at SS, one corner a session, as sign-off times it.
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_def $::env(ROOM_DEF)
set ::clock_tree_built 1
read_sdc constraints/rtr_core_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(ROOM_DEF)]_ss.spef

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
set least_slack 50.0
set reach 10.0

foreach turn {x y z w} {
  # INJECTION REQUEST PATHS
  # Paths from the host buffer into the turn buffer's arbiter and count, which the reserve's compare
  # and gate will lengthen.
  set ends [get_cells -quiet "u_turn_$turn.free* u_turn_$turn.locked* u_turn_$turn.owner* u_turn_$turn.first_wins* u_turn_$turn.write_pointer* u_turn_$turn.entry_valid*"]
  set path [find_timing_paths -from [get_cells u_host.*] -to $ends -path_delay max -group_path_count 1]
  set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : ""}]
  if {$slack eq ""} {
    puts "FAIL turn $turn: no injection request path found"
    incr failures
    continue
  }
  set ok [expr {$slack >= $least_slack}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s turn %s: injection request slack %.1f ps at SS (least %.0f), to %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $turn $slack $least_slack [get_full_name [get_property [lindex $path 0] endpoint]]]

  # FREE SPACE
  # Empty area within reach of the turn buffer's cells, filler cells counted as empty.
  set x0 ""
  foreach inst [$block getInsts] {
    if {![string match u_turn_$turn.* [$inst getName]]} continue
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set pad [expr {round($reach * $dbu)}]
  lassign [list [expr {$x0 - $pad}] [expr {$y0 - $pad}] [expr {$x1 + $pad}] [expr {$y1 + $pad}]] x0 y0 x1 y1
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]]} continue
    set box [$inst getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts [format "     turn %s: %.1f um2 free within %.0f um of its cells (%.0f%% of %.0f um2)" $turn \
    [expr {($area - $used) / $dbu / $dbu}] $reach [expr {100.0 * ($area - $used) / $area}] [expr {$area / $dbu / $dbu}]]
}

if {$failures} {
  puts "eco room: $failures checks failed"
  exit 1
}
puts "eco room: all checks passed"
