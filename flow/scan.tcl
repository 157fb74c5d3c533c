# NETLIST WALKS
proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc is_clock_gate {inst} {
  expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

# A cell with one signal input and one output passes its net on: a buffer or an inverter.
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_repeater {inst} {
  expr {![is_flop $inst] && ![[$inst getMaster] isBlock] \
    && [llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}
}

# Input pins that a net reaches through buffers and inverters.
proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend loads {*}[net_loads [[lindex [signal_pins $inst OUTPUT] 0] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The port whose clock reaches a pin, through buffers, inverters and clock gates.
proc clock_port {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[is_clock_gate $inst]} {
    return [clock_port [[$inst findITerm CLK] getNet]]
  }
  if {[is_repeater $inst]} {
    return [clock_port [[lindex [signal_pins $inst INPUT] 0] getNet]]
  }
  return ""
}

# Both stages of each reset synchronizer: the flops that a reset port reaches at D, and the flops
# that those reach at D.
proc synchronizer_flops {ports} {
  set block [ord::get_db_block]
  set flops {}
  foreach port $ports {
    set first {}
    foreach load [net_loads [[$block findBTerm $port] getNet]] {
      set inst [$load getInst]
      if {[is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
        lappend first $inst
      }
    }
    if {![llength $first]} {
      error "scan: $port reaches no synchronizer"
    }
    foreach inst $first {
      lappend flops [$inst getName]
      foreach load [net_loads [[$inst findITerm QN] getNet]] {
        set next [$load getInst]
        if {[is_flop $next] && [[$load getMTerm] getName] eq "D"} {
          lappend flops [$next getName]
        }
      }
    }
  }
  return [lsort -unique $flops]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# SWAP
# The scan twin keeps the name and nets of the flop it replaces.
proc swap_to_scan {inst master scan_enable} {
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [ord::get_db_block] $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
}

# CHAINS
# A domain's flops are cut by x into strips of equal count, one strip a chain. Each chain climbs the
# west half of its strip and comes back down the east half, so it starts and ends at the south edge
# beside the scan pins.
proc order_chains {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set rising [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set falling [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend chains [lmap flop [concat $rising $falling] { lindex $flop 0 }]
  }
  return $chains
}

proc stitch_chain {index insts} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm scan_in\[$index\]] getNet]
  set position 0
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_${index}_$position]
      [$inst findITerm QN] connect $previous
    }
    incr position
  }

  # scan_out is tied low in the netlist. Its tie cell and buffers go with the old net, and an AND
  # with scan_en takes their place, so that scan_out stays low in functional mode as the RTL has it.
  set port [$block findBTerm scan_out\[$index\]]
  set old [$port getNet]
  $port disconnect
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate_$index]
  set output [odb::dbNet_create $block scan_out_net_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  [$gate findITerm Y] connect $output
  $port connect $output
  while {$old ne "NULL" && ![has_loads $old]} {
    set driver [$old getFirstOutput]
    odb::dbNet_destroy $old
    set old NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs [signal_pins $inst INPUT]
      if {[llength $inputs]} {
        set old [[lindex $inputs 0] getNet]
      }
      odb::dbInst_destroy $inst
    }
  }
}

# Chains 0 to 14 take the core_clk scan flops and chain 15 the cfg_clk ones.
proc stitch_chains {} {
  set domains [dict create core_clk {} cfg_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![is_flop $inst]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
      error "scan: [$inst getName] is clocked by '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
  }
  set index 0
  foreach {clock count} [list core_clk $::core_chains cfg_clk $::cfg_chains] {
    foreach chain [order_chains [dict get $domains $clock] $count] {
      stitch_chain $index $chain
      puts "scan chain $index: $clock, [llength $chain] flops"
      incr index
    }
  }
}

# LEAF ORDER
# Once the tree stands, each chain takes the flops of one clock leaf in a row. Flops on one leaf
# are clocked within a picosecond or two of each other, while a step between leaves can reach 25 ps
# at FF, so the order by location alone gave nine shift paths in ten a hold buffer. A chain keeps
# its flops, and its leaves follow in the order of their flops' mean place in it. Each flop's SI
# then takes its predecessor's QN net straight, past any buffer or inverter that repair put on
# the way, and the scan shift check finds each chain's polarity.
proc chain_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      error "scan: [$inst getName] stands between two flops of a chain"
    }
    set net [[lindex [signal_pins $inst INPUT] 0] getNet]
  }
}

proc remove_unloaded {net} {
  while {$net ne "NULL" && ![has_loads $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set inst [$driver getInst]
    set input [[lindex [signal_pins $inst INPUT] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc order_by_leaf {} {
  set block [ord::get_db_block]
  set heads [dict create]
  set next [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![is_flop $inst]} continue
    set from [chain_driver [[$inst findITerm SI] getNet]]
    if {[string match scan_in* $from]} {
      dict set heads $from $inst
    } else {
      dict set next [$from getName] $inst
    }
  }

  for {set index 0} {$index < $::core_chains + $::cfg_chains} {incr index} {
    set inst [dict get $heads scan_in\[$index\]]
    set head [[$inst findITerm SI] getNet]
    set flops {}
    while {1} {
      lappend flops $inst
      if {![dict exists $next [$inst getName]]} break
      set inst [dict get $next [$inst getName]]
    }
    set gate [[$block findInst scan_out_gate_$index] findITerm A]
    if {[chain_driver [$gate getNet]] ne [lindex $flops end]} {
      error "scan: chain $index does not end at its output gate"
    }

    set leaves [dict create]
    set position 0
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop $position]
      incr position
    }
    set groups {}
    dict for {leaf members} $leaves {
      set total 0
      foreach member $members {
        incr total [lindex $member 1]
      }
      lappend groups [list [expr {double($total) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $groups] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 0]
      }
    }

    set old [list [$gate getNet]]
    foreach flop $flops {
      lappend old [[$flop findITerm SI] getNet]
      [$flop findITerm SI] disconnect
    }
    $gate disconnect
    set previous $head
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $gate connect $previous
    foreach net [lsort -unique $old] {
      remove_unloaded $net
    }
    puts "scan chain $index: [llength $flops] flops on [dict size $leaves] clock leaves"
  }
}
