source flow/common.tcl
source flow/backend.tcl
source flow/reserve_procs.tcl
# Four threads, fixed, so that the router's result repeats.
set_thread_count 4

set base_dir $::env(ECO_BASE)
set build_dir $::env(ECO_DIR)
set reports $build_dir/reports
file mkdir $reports

read_corner_libraries
# A start from a filled layout loses its fill here, and the fill comes back after the patch.
if {[info exists ::env(ECO_START)]} {
  read_db $::env(ECO_START)
} else {
  read_db $base_dir/8_eco.odb
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}
if {[info exists ::env(ECO_GUIDE)]} {
  read_guides $::env(ECO_GUIDE)
} else {
  read_guides $base_dir/6_global.guide
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The base's cells as they stand, for the counts of the report.
set base_cells [cell_snapshot]
set file [open $build_dir/base_cells.txt w]
dict for {name place} $base_cells {
  puts $file [list $name {*}$place]
}
close $file

# PATCH
global_route -start_incremental
source $build_dir/patch.tcl
global_connect

# Every net that the patch made has one driver and a load. A copied full adder can use only one of
# its two outputs, and the other output's net is then taken off.
set prefixes [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "reserve_eco"}]
foreach net [$block getNets] {
  if {1 ni [lmap prefix $prefixes { string match ${prefix}_net_* [$net getName] }]} continue
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm } else { incr loads }
  }
  if {[llength $drivers] == 1 && $loads == 0 && [[[lindex $drivers 0] getMTerm] getName] in {CON SN}} {
    [lindex $drivers 0] disconnect
    set patched_nets [lsearch -all -inline -exact -not $patched_nets $net]
    odb::dbNet_destroy $net
    continue
  }
  if {[llength $drivers] != 1 || $loads == 0} {
    error "eco: net [$net getName] has [llength $drivers] drivers and $loads loads"
  }
}
legalize $base_cells

# ROUTE
# The patch is routed before any repair, so that repair sees extracted wires.
set names [lsort -unique [lmap net $patched_nets { $net getName }]]
set markers [route_changes $base_cells $names $reports/eco_route_drc.rpt]
set file [open $build_dir/patched_nets.txt w]
puts $file [join $names \n]
close $file
set file [open $build_dir/routed_nets.txt w]
puts $file [join [dict get $markers touched] \n]
close $file
if {[dict get $markers signal]} {
  error "eco: [dict get $markers signal] markers on signal nets, listed in $reports/eco_route_drc.rpt"
}

global_connect
check_supplies
save_stage reserve_routed
# The base's guides name nets that the patch removed, so the repair session reads these instead.
write_guides $build_dir/reserve_routed.guide

# Extraction comes after the database is written, since it drops the router's patches.
extract_routed $build_dir/reserve_routed.spef
with_output_to_variable timing {
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $reports/eco_route.rpt w]
puts $file $timing
close $file
puts $timing
