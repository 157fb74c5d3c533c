source flow/common.tcl
source flow/backend.tcl

# One corner a session, because with several corners loaded every view would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [dict get [list ss $liberty_files tt $typical_liberty_files ff $fast_liberty_files] $corner] {
  read_liberty $lib
}
read_db [stage_input final.odb]
set views $build_dir/views
file mkdir $views/model

# PARASITICS
# The kit has one set of extraction rules, so the SPEF of every corner is the same extraction. The
# timer sees the wires only once the SPEF is read back, so it is read before the model is timed.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# CONSTRAINTS
# The views are timed from copies of the functional SDC without set_driving_cell, which would
# count the clock port's driver into every arc of the model.
foreach name {rtr_core_func rtr_core_common} {
  set in [open constraints/$name.sdc]
  set text [join [lmap line [split [read $in] \n] {
    expr {[string match set_driving_cell* $line] ? [continue] : $line}
  }] \n]
  close $in
  set out [open $views/model/$name.sdc w]
  puts -nonewline $out $text
  close $out
}
set ::clock_tree_built 1
read_sdc $views/model/rtr_core_func.sdc
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner ne "ss"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog $views/$design.v

# PIN ORDER
# Every signal pin with its edge, layer, place along the edge from the south-west corner, and
# position. The supply pins are the M9 straps over the core.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } else {
        set edge north
        set along $x
      }
      lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set out [open $views/pin_order.csv w]
puts $out "pin,edge,layer,order,x_um,y_um"
foreach edge {north east south west} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge along name layer x y
    puts $out [format "%s,%s,%s,%d,%.3f,%.3f" $name $edge $layer $order [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr order
  }
}
close $out
