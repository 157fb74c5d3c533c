source flow/common.tcl
source flow/backend.tcl
# Four threads, fixed, so that the router's result repeats.
set_thread_count 4

set base_dir $::env(ECO_BASE)
set build_dir $::env(ECO_DIR)
set reports $build_dir/reports
file mkdir $reports

read_corner_libraries
read_db $base_dir/8_eco.odb
read_guides $base_dir/6_global.guide
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

foreach corner $corners {
  read_spef -corner $corner $base_dir/8_eco.spef
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# PATCH
# The cut-point search writes the change as calls of these procs.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc patch_net {name} {
  odb::dbNet_create $::block $name
}

proc patch_cell {name master x y} {
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  set left [expr {round($x * $::units - [$lib_master getWidth] / 2.0)}]
  set bottom [expr {round($y * $::units - [$lib_master getHeight] / 2.0)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Nets of the base that lose or gain a pin are routed again.
set patched_nets {}

proc patch_release {inst pin} {
  set iterm [find_iterm $inst $pin]
  lappend ::patched_nets [$iterm getNet]
  $iterm disconnect
}

proc patch_connect {inst pin net} {
  set iterm [find_iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::patched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [find_net $net]
  lappend ::patched_nets [$iterm getNet]
}

# The new flop takes the place of the successor's scan input, and the successor's scan input
# takes the new flop's output, with its enable from the successor's.
proc patch_splice {flop successor} {
  set input [find_iterm $successor SI]
  set chain [$input getNet]
  lappend ::patched_nets $chain
  $input disconnect
  [find_iterm $flop SI] connect $chain
  [find_iterm $flop SE] connect [[find_iterm $successor SE] getNet]
  $input connect [[find_iterm $flop QN] getNet]
}

proc patch_remove {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$iterm getIoType] eq "OUTPUT" && [has_loads_other $net $iterm]} {
      error "eco: $name still drives [$net getName]"
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend ::patched_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      set ::patched_nets [lsearch -all -inline -exact -not $::patched_nets $net]
      odb::dbNet_destroy $net
    }
  }
}

proc has_loads_other {net driver} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

global_route -start_incremental
source $build_dir/patch.tcl
global_connect

# Every net that the patch made has one driver and a load.
foreach net [$block getNets] {
  if {![string match reserve_eco_net_* [$net getName]]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco: net [$net getName] has $drivers drivers and $loads loads"
  }
}

# LEGALIZATION
# Cells of the base that kept their master and place stay locked, so that only the patch moves.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize

# REPAIR
# Only the patch and the cells and nets that it joins may change. The rest of the base is marked
# untouchable for the repair, and hold is repaired to zero margin, because the base's endpoints
# with less than the flow's margin would otherwise be padded too.
set open_nets {}
foreach net $patched_nets {
  dict set open_nets $net 1
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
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
# Setup and slew repair can be left out to see the patch alone. Copied gates keep the size that
# synthesis gave them for their own loads, which can be far weaker than a re-driven base net needs.
if {![info exists ::env(ECO_SETUP_REPAIR)] || $::env(ECO_SETUP_REPAIR)} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
repair_timing -hold -hold_margin 0 -max_buffer_percent $eco_buffer_percent
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize

# REROUTE
set touched {}
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[dict get $before $name] ne $now} {
    lappend changed $name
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
set live {}
foreach net [$block getNets] {
  dict set live $net 1
}
foreach net $patched_nets {
  if {[dict exists $live $net] && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $added] cells added, [llength $changed] resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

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

# FILL
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# OUTPUTS
save_stage final
write_verilog $build_dir/final.v
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final_logic.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/final_pg.v

# REPORT
set removed {}
dict for {name place} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
set resized 0
set moved 0
foreach name $changed {
  set inst [$block findInst $name]
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    incr moved
  }
}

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
set file [open $reports/eco_reserve.rpt w]
puts $file "cells added [llength $added]"
puts $file "cells resized $resized"
puts $file "cells moved $moved"
puts $file "cells removed [llength $removed]"
puts $file "cells added or moved [expr {[llength $added] + $moved + $resized}], limit 300"
puts $file "nets rerouted [dict size $touched]"
puts $file "markers on signal nets [dict get $markers signal]"
puts $file "markers between supply shapes [dict get $markers supply]"
puts $file $timing
puts $file "added: [lsort $added]"
puts $file "resized or moved: [lsort $changed]"
puts $file "removed: [lsort $removed]"
puts $file "rerouted: [lsort [dict keys $touched]]"
close $file
puts $timing
report_checks -path_delay max -group_path_count $report_paths -no_line_splits > $reports/eco_reserve_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -no_line_splits > $reports/eco_reserve_hold.rpt

if {[dict get $markers signal]} {
  error "eco: [dict get $markers signal] markers on signal nets, listed in $reports/eco_drc.rpt"
}
if {[llength $added] + $moved + $resized > 300} {
  error "eco: [expr {[llength $added] + $moved + $resized}] cells added or moved, over the limit of 300"
}
