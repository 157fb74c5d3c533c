source flow/config.tcl
set_thread_count 4

set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set files [dict get {
  model {model/rtr_core_func.sdc}
  func {sdc/rtr_core_func.sdc}
  shift {sdc/rtr_core_shift.sdc}
  scan {sdc/rtr_core_func.sdc sdc/rtr_core_scan.sdc}
} $mode]

# PLAIN SESSION
# The views' netlist and SS parasitics on the kit's own LEF and Liberty, as a chip flow reads them.
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_ss.spef

if {[llength [info commands at_mean_arrival]] || [info exists ::clock_tree_built]} {
  puts "views sdc $mode: FAIL, the session already has the sign-off helper"
  exit 1
}

# READ
# A file may source only files of the views. Every query must match something, and any warning
# or error while the files are read fails the check.
rename ::source ::views_source
proc ::source {args} {
  set file [file normalize [lindex $args end]]
  if {![string match [file normalize $::views]/* $file]} {
    error "sources $file, outside the views"
  }
  uplevel 1 [list ::views_source {*}$args]
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::views_$query
  proc ::$query {args} [format {
    set found [::views_%1$s {*}$args]
    if {![llength $found] && [lsearch -regexp $args {^-(of_objects|quiet)$}] < 0} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}

set log $::env(VIEWS_LOG)
log_begin $log
set failed [catch {
  foreach file $files {
    if {$file eq "sdc/rtr_core_scan.sdc"} {
      unset_case_analysis [views_get_ports {scan_en scan_in*}]
    }
    read_sdc $views/$file
  }
} message]
log_end
set in [open $log]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} [read $in]]
close $in
if {$failed || [llength $warnings]} {
  puts "views sdc $mode: FAIL reading $files"
  if {$failed} {
    puts "  $message"
  }
  foreach line [lrange $warnings 0 9] {
    puts "  $line"
  }
  exit 1
}

# SLACK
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
set slacks [worst_slacks]

# The views session read the project's SDC on the same SPEF, so its figures may differ from these
# only in the last digit printed.
set in [open $::env(VIEWS_SLACK)]
set flow {}
foreach line [lrange [split [string trim [read $in]] \n] 1 end] {
  dict set flow [lindex [split $line ,] 0] [lrange [split $line ,] 1 end]
}
close $in
set flow_slacks [dict get $flow $mode]

set result PASS
foreach slack $slacks flow_slack $flow_slacks {
  if {![string is double -strict $slack] || ![string is double -strict $flow_slack] || abs($slack - $flow_slack) > 0.002} {
    set result FAIL
  }
}
puts "views sdc $mode: $result"
foreach figure {setup hold "port setup" "port hold"} slack $slacks flow_slack $flow_slacks {
  puts [format "  %-10s %9s ps, flow %9s ps" $figure $slack $flow_slack]
}
exit [expr {$result ne "PASS"}]
