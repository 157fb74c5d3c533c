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

# A clock gate is untouchable since the tree was built, and only its enable may be rewired here, so
# the mark is lifted for the one connection.
proc patch_connect {inst pin net} {
  set iterm [find_iterm $inst $pin]
  set cell [$iterm getInst]
  set untouchable [$cell isDoNotTouch]
  $cell setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    lappend ::patched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [find_net $net]
  lappend ::patched_nets [$iterm getNet]
  $cell setDoNotTouch $untouchable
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

# LEGALIZATION
# Cells that kept their master and place since the snapshot stay locked, so that only new and
# resized cells move.
proc legalize {snapshot} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName]} {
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

proc cell_snapshot {} {
  set snapshot {}
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# ROUTING
# Every net on a cell that is new or changed since the snapshot, and every net in extra, loses its
# wires and is routed again. Signal nets that keep markers are routed once more without their wires.
proc route_changes {snapshot extra report} {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name]} {
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict get $snapshot $name] eq $now} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file [file rootname $report]_congestion.rpt

  detailed_route -output_drc $report -droute_end_iter $::detail_route_iterations \
    -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
  set markers [count_markers $report]
  if {[dict get $markers signal]} {
    puts "eco: [dict get $markers signal] markers on signal nets, routed again"
    global_route -start_incremental
    foreach name [lsort -unique [dict get $markers nets]] {
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter $::detail_route_iterations \
      -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
    set markers [count_markers $report]
  }
  puts "eco: [dict get $markers signal] markers on signal nets, [dict get $markers supply] between supply shapes alone"
  dict set markers touched [dict keys $touched]
  return $markers
}
