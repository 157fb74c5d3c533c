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
read_db $build_dir/reserve_routed.odb
read_guides $build_dir/reserve_routed.guide
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer
set block [ord::get_db_block]

foreach corner $corners {
  read_spef -corner $corner $build_dir/reserve_routed.spef
}

set base_cells {}
set file [open $build_dir/base_cells.txt]
while {[gets $file line] >= 0} {
  dict set base_cells [lindex $line 0] [lrange $line 1 end]
}
close $file
set routed_cells [cell_snapshot]

# REPAIR
# Timing is read from the extracted wires of the routed patch. Only the patch and the cells and nets
# that it joins may change, and the rest of the base is marked untouchable for the repair. Hold is
# repaired to zero margin, because the base's endpoints with less than the flow's margin would
# otherwise be padded too.
set open_nets {}
set file [open $build_dir/patched_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set open_nets $net 1
  }
}
close $file
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set open_nets $net 1
    }
  }
}
set open_insts {}
dict for {net -} $open_nets {
  foreach iterm [$net getITerms] {
    dict set open_insts [$iterm getInst] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $open_insts $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets $net] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [dict size $open_insts] cells and [dict size $open_nets] nets open to repair"

# Repaired nets are timed on estimates until they are routed again, and those read a few ps short
# of the extraction, so setup is repaired with a margin.
set reserve_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 15}]
# Sign-off's extraction read one new pin's slew 5% above the flow's (335 ps against the 320 ps
# limit, on a NOR5 that drives one input), so the patch's slews and loads are repaired to a fifth
# below the limits.
set reserve_slew_margin 20
global_route -start_incremental
repair_design -slew_margin $reserve_slew_margin -cap_margin $reserve_slew_margin
repair_timing -setup -setup_margin $reserve_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin 0 -max_buffer_percent $eco_buffer_percent
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize $routed_cells

# REROUTE
set markers [route_changes $routed_cells {} $reports/eco_drc.rpt]

# FILL
# The base's fill stays where the patch left its room, and new fill, named apart, closes the gaps,
# so that the layout changes only around the patch.
if {[info exists ::env(ECO_FILL_DEF)]} {
  restore_fill $::env(ECO_FILL_DEF)
} else {
  restore_fill $base_dir/final.def
}
set fill_prefix [expr {[info exists ::env(ECO_FILL_PREFIX)] ? $::env(ECO_FILL_PREFIX) : "ECO_FILLER_"}]
filler_placement -prefix $fill_prefix $fill_cells
check_placement
global_connect
check_supplies

# OUTPUTS
save_stage final
write_verilog $build_dir/final.v
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final_logic.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/final_pg.v

# REPORT
# Counts against the base: cells added, resized, moved and removed, and every net routed again
# in either pass.
set report_name [expr {[info exists ::env(ECO_REPORT)] ? $::env(ECO_REPORT) : "eco_reserve"}]
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  set was [dict get $base_cells $name]
  if {[lindex $was 0] ne $master} {
    lappend resized $name
  } elseif {$was ne [list $master {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed {}
dict for {name place} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set file [open $build_dir/routed_nets.txt]
set rerouted [split [string trim [read $file]] \n]
close $file
set rerouted [lsort -unique [concat $rerouted [dict get $markers touched]]]
set changed [expr {[llength $added] + [llength $resized] + [llength $moved]}]
# The specification's limit for the ECO.
set change_limit 300

extract_routed $build_dir/final.spef
with_output_to_variable timing {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set file [open $reports/$report_name.rpt w]
puts $file "cells added [llength $added]"
puts $file "cells resized [llength $resized]"
puts $file "cells moved [llength $moved]"
puts $file "cells removed [llength $removed]"
puts $file "cells added, resized or moved $changed, limit $change_limit"
puts $file "nets rerouted [llength $rerouted]"
puts $file "markers on signal nets [dict get $markers signal]"
puts $file "markers between supply shapes [dict get $markers supply]"
puts $file $timing
puts $file "added: [lsort $added]"
puts $file "resized: [lsort $resized]"
puts $file "moved: [lsort $moved]"
puts $file "removed: [lsort $removed]"
puts $file "rerouted: $rerouted"
close $file
puts $timing
report_checks -path_delay max -group_path_count $report_paths -no_line_splits > $reports/${report_name}_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -no_line_splits > $reports/${report_name}_hold.rpt

if {[dict get $markers signal]} {
  error "eco: [dict get $markers signal] markers on signal nets, listed in $reports/eco_drc.rpt"
}
if {$changed > $change_limit} {
  error "eco: $changed cells added, resized or moved, over the limit of $change_limit"
}
if {![regexp {worst slack max (-?[0-9.]+)} $timing -> setup] || ![regexp {worst slack min (-?[0-9.]+)} $timing -> hold]} {
  error "eco: no worst slack in the timing report"
}
if {$setup < 0 || $hold < 0} {
  error "eco: setup $setup ps, hold $hold ps after extraction, listed in $reports/${report_name}_setup.rpt and _hold.rpt"
}
if {[string match *VIOLATED* $timing]} {
  error "eco: slew, capacitance or fanout violations, listed in $reports/$report_name.rpt"
}
