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

# FILL
# The base's fill cells stand again under their own names wherever the patch left every site that
# they covered free, read from the base's final DEF. Returns the number restored; new fill then
# closes the gaps that remain.
proc restore_fill {def} {
  set db [ord::get_db]
  set first [lindex [$::block getRows] 0]
  set origin_x [[$first getBBox] xMin]
  set origin_y [[$first getBBox] yMin]
  set width [[$first getSite] getWidth]
  set height [[$first getSite] getHeight]
  foreach row [$::block getRows] {
    if {([[$row getBBox] xMin] - $origin_x) % $width || ([[$row getBBox] yMin] - $origin_y) % $height} {
      error "eco: row [$row getName] is off the first row's grid"
    }
  }
  # Sites that a cell covers, by row and site index. The SRAMs never move and the base has no fill
  # under them, so they are left out.
  set occupied [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::fill_cells || [$master getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    for {set r [expr {([$box yMin] - $origin_y) / $height}]} {$r * $height + $origin_y < [$box yMax]} {incr r} {
      for {set s [expr {([$box xMin] - $origin_x) / $width}]} {$s * $width + $origin_x < [$box xMax]} {incr s} {
        dict set occupied $r,$s 1
      }
    }
  }
  set orients {N R0 S R180 FN MY FS MX}
  set restored 0
  set skipped 0
  set file [open $def]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*- (\S+) (FILLER\S*) \+ SOURCE DIST \+ PLACED \( (\d+) (\d+) \) (\S+) ;} $line -> name master_name x y orient]} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || ($y - $origin_y) % $height || ($x - $origin_x) % $width} {
      error "eco: fill cell $name of the base ($master_name at $x $y) has no master or is off the rows"
    }
    set r [expr {($y - $origin_y) / $height}]
    set free 1
    for {set s [expr {($x - $origin_x) / $width}]} {$s * $width + $origin_x < $x + [$master getWidth]} {incr s} {
      if {[dict exists $occupied $r,$s]} {
        set free 0
        break
      }
    }
    if {!$free || [$::block findInst $name] ne "NULL"} {
      incr skipped
      continue
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  close $file
  puts "eco: $restored fill cells of the base restored, $skipped left out where the patch needs their room"
  return $restored
}
