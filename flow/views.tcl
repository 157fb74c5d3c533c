source flow/common.tcl
source flow/backend.tcl

# The views route nothing, so they take four threads and leave room for jobs beside them.
set_thread_count 4

# One corner a session, because with several corners loaded every view would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [dict get [list ss $liberty_files tt $typical_liberty_files ff $fast_liberty_files] $corner] {
  read_liberty $lib
}
read_db [stage_input final.odb]
set views $build_dir/views
file mkdir $views/model $views/sdc

# PARASITICS
# The kit has one set of extraction rules, so the SPEF of every corner is the same extraction. The
# timer sees the wires only once the SPEF is read back, and the timing model and the mean clock
# arrivals of the SDC are measured on them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# MODEL CONSTRAINTS
# The views are timed from copies of the functional SDC without set_driving_cell, which would
# count the clock port's driver into every arc of the model.
set model_sdc $build_dir/views_model_$corner
file mkdir $model_sdc
foreach name {rtr_core_func rtr_core_common} {
  set in [open $sdc_dir/$name.sdc]
  set text [join [lmap line [split [read $in] \n] {
    expr {[string match set_driving_cell* $line] ? [continue] : $line}
  }] \n]
  close $in
  set out [open $model_sdc/$name.sdc w]
  puts -nonewline $out $text
  close $out
}
set ::clock_tree_built 1
read_sdc $model_sdc/rtr_core_func.sdc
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

# SDC
# The project's SDC takes its port delays from the sign-off helper's at_mean_arrival, which a chip
# flow does not have. The helper returns -clock CLOCK -reference_pin PIN, the clock pin of the
# register nearest the clock's mean arrival, and propagates every clock once the tree is built.
# Each file is written to the views with those words and that propagation as measured here, at
# SS, so that it sources nothing outside its own folder.
set sdc_helper /opt/signoff/sdc.tcl

proc resolve_sdc {in out {origin ""}} {
  if {$origin eq ""} {
    set origin $in
  }
  set source [open $in]
  set text [read $source]
  close $source
  set lines [list "# Written by flow/views.tcl from $origin for this routed layout."]
  set propagated 0
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file] && $file eq $::sdc_helper} {
      continue
    }
    if {![regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      lappend lines $line
      continue
    }
    set words [set ::$variable]
    if {[dict get $words -clock] ne $clock || ![dict exists $words -reference_pin]} {
      error "views: $origin: at_mean_arrival $clock gave '$words', with no reference pin"
    }
    set pin [dict get $words -reference_pin]
    set name [get_full_name $pin]
    if {!$propagated} {
      set clocks [lmap item [all_clocks] { expr {[$item is_propagated] ? [get_name $item] : [continue]} }]
      lappend lines "set_propagated_clock \[get_clocks {$clocks}\]"
      set propagated 1
    }
    lappend lines [format "# %s at SS: mean arrival %.1f ps, reference pin at %.1f ps" \
      $clock [mean_clock_arrival $clock] [clock_arrival $pin [get_name [lindex [sta::scenes] 0]]]]
    set resolved($variable) "-clock $clock -reference_pin \[get_pins {$name}\]"
  }
  set text [join $lines \n]\n
  foreach variable [array names resolved] {
    set text [string map [list "{*}\$$variable " "$resolved($variable) "] $text]
  }
  if {[regexp -line {^\s*[^#\s].*(at_mean_arrival|mean_clock_arrival|\{\*\}\$).*$} $text unresolved]} {
    error "views: $origin keeps '$unresolved'"
  }
  if {[regexp -line {^\s*source\s+[^\[].*$} $text unresolved]} {
    error "views: $origin sources a file outside its folder: '$unresolved'"
  }
  set target [open $out w]
  puts -nonewline $target $text
  close $target
}

# Worst setup and hold slack in ps, over all paths and then over the paths of the ports, which
# count from the reference pins.
proc worst_slacks {} {
  set slacks {}
  foreach side {max min} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
    lappend slacks $slack
  }
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -path_delay $side -from [all_inputs -no_clocks] -format end -digits 3
      report_checks -path_delay $side -to [all_outputs] -format end -digits 3
    }
    lappend slacks [tcl::mathfunc::min {*}[regexp -all -inline {\-?[0-9.]+(?= \((?:MET|VIOLATED)\))} $text]]
  }
  return $slacks
}
set slack_file [open $build_dir/views_slack.csv w]
puts $slack_file "mode,setup_ps,hold_ps,port_setup_ps,port_hold_ps"

# The timing model's own copies, as read above.
foreach name {rtr_core_func rtr_core_common} {
  resolve_sdc $model_sdc/$name.sdc $views/model/$name.sdc "$sdc_dir/$name.sdc without set_driving_cell"
}
puts $slack_file [join [list model {*}[worst_slacks]] ,]

# Each mode in a mode of its own, which drops the one before.
set_mode func
read_sdc $sdc_dir/rtr_core_func.sdc
resolve_sdc $sdc_dir/rtr_core_func.sdc $views/sdc/rtr_core_func.sdc
resolve_sdc $sdc_dir/rtr_core_common.sdc $views/sdc/rtr_core_common.sdc
puts $slack_file [join [list func {*}[worst_slacks]] ,]

set_mode shift
read_sdc $sdc_dir/rtr_core_shift.sdc
resolve_sdc $sdc_dir/rtr_core_shift.sdc $views/sdc/rtr_core_shift.sdc
puts $slack_file [join [list shift {*}[worst_slacks]] ,]

# The scan SDC is read after the functional one with scan_en and scan_in freed, as the layout
# reads it.
set_mode scan
read_sdc $sdc_dir/rtr_core_func.sdc
unset_case_analysis [get_ports {scan_en scan_in*}]
read_sdc $sdc_dir/rtr_core_scan.sdc
resolve_sdc $sdc_dir/rtr_core_scan.sdc $views/sdc/rtr_core_scan.sdc
puts $slack_file [join [list scan {*}[worst_slacks]] ,]
close $slack_file
