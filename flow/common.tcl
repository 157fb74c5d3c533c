source flow/config.tcl
set_thread_count $threads

proc read_libraries {} {
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

# The SDC is read with object queries that fail on an empty match, so that a constraint which
# names nothing stops the flow instead of vanishing with a warning. The flow leaves scan_en free and
# times the scan ports too, so that shift paths get hold repair beside the functional ones.
proc read_constraints {{free_scan_enable 1}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [format {
      set found [::flow_%1$s {*}$args]
      if {![llength $found] && [lsearch -regexp $args {^-(of_objects|quiet)$}] < 0} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  set failed [catch {
    read_sdc $::sdc_dir/rtr_core_func.sdc
    if {$free_scan_enable} {
      unset_case_analysis [get_ports {scan_en scan_in*}]
      read_sdc $::sdc_dir/rtr_core_scan.sdc
    }
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }

  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which the grid's drop analysis needs.
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

# Every endpoint and input must be timed, by a clock or by a path delay bound.
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  set untimed {}
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[llength [get_ports -quiet $name]]} {
      with_output_to_variable path { report_checks -from [get_ports $name] -format end }
    } else {
      with_output_to_variable path { report_checks -to [get_pins $name] -format end }
    }
    if {![regexp {\((MET|VIOLATED)\)} $path]} {
      lappend untimed $name
    }
  }
  if {[regexp -line {^Warning: .*(loop|clock)} $report]} {
    puts $report
    error "constraints: check_setup reports clocks or loops"
  }
  if {[llength $untimed]} {
    puts $report
    error "constraints: [llength $untimed] untimed endpoints or inputs, such as [lrange $untimed 0 4]"
  }
}

# Each SRAM lies in the core, fixed, on the manufacturing grid, with its M4 pins on track, and clear
# of every other SRAM.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set step [expr {round($::sram_step * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {$x0 % $grid || $y0 % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    if {$y0 % $step} {
      error "macros: the pins of $name are off the M4 tracks"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
}

# Every supply pin is on its net, and each net's grid is one connected piece. Cells reach the rails
# only once they are legal, so the grid is left out before detailed placement.
proc check_supplies {{grid 1}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  if {$grid} {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
