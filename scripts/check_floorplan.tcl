source flow/config.tcl

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc result {name ok text} {
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# UTILIZATION AND OUTLINE
# The outline is 4:3, taller than wide. Placement with scan flops, taps and buffers may add at most
# the allowed growth to the starting utilization.
set cell_area 0
set sram_area 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]
result outline [expr {abs($aspect - 4.0 / 3) < 0.01}] \
  "core [format %.2f $core_width] x [format %.2f $core_height] um, height over width [format %.3f $aspect]"
result utilization [expr {$utilization >= $start_utilization && $utilization <= $start_utilization + $utilization_growth}] \
  "[format %.1f [expr {100 * $utilization}]]% of the core, from [format %.0f $cell_area] um2 of cells and [format %.0f $sram_area] um2 of SRAM"

# SRAMS
# Column A holds the receive SRAMs of xp, yp, host, zp and wp mirrored (pins east), column B those of
# xm, ym, zm and wm in R0 (pins west), and the ejection SRAM stands in R0 against the east channel.
set expected {
  u_rx_xp {A MY} u_rx_yp {A MY} u_host {A MY} u_rx_zp {A MY} u_rx_wp {A MY}
  u_rx_xm {B R0} u_rx_ym {B R0} u_rx_zm {B R0} u_rx_wm {B R0}
  u_eject {E R0}
}
set columns {}
set wrong {}
foreach inst $srams {
  set owner [lindex [split [$inst getName] ./] 0]
  if {![dict exists $expected $owner]} {
    lappend wrong "[$inst getName] belongs to no slot"
    continue
  }
  lassign [dict get $expected $owner] column orientation
  if {[$inst getOrient] ne $orientation} {
    lappend wrong "$owner is [$inst getOrient], not $orientation"
  }
  dict lappend columns $column [[$inst getBBox] xMin]
  dict unset expected $owner
}
foreach owner [dict keys $expected] {
  lappend wrong "no SRAM in $owner"
}
foreach {column lefts} $columns {
  if {[llength [lsort -unique $lefts]] != 1} {
    lappend wrong "column $column is not aligned"
  }
}
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set east_left [expr {[$core xMax] - round($port_channel * $dbu) - $sram_width}]
if {[dict exists $columns E] && abs([lindex [dict get $columns E] 0] - $east_left) > $dbu} {
  lappend wrong "the ejection SRAM is not against the east port channel"
}
result macros [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong "; "] : "[llength $srams] SRAMs in their columns and orientations"}]

# KEEP-OUTS
# No cell lies within the halo of an SRAM, and a hard blockage fills each gap between stacked SRAMs.
set halo [expr {round($sram_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] by [$sram getName]"
    }
  }
}
set gaps 0
set open {}
foreach lower $srams {
  foreach upper $srams {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {[$low xMin] != [$high xMin] || [$high yMin] < [$low yMax] || [$high yMin] - [$low yMax] > 2 * $halo + $dbu} continue
    incr gaps
    set filled 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= [$low xMin] && [$box xMax] >= [$low xMax]
          && [$box yMin] <= [$low yMax] && [$box yMax] >= [$high yMin]} {
        set filled 1
      }
    }
    if {!$filled} {
      lappend open "[$lower getName] below [$upper getName]"
    }
  }
}
result keep-outs [expr {![llength $intruders] && $gaps && ![llength $open]}] \
  "[llength $intruders] cells in SRAM halos of $sram_halo um[expr {[llength $intruders] ? ", such as [lrange $intruders 0 2]" : ""}], $gaps stacked gaps, [llength $open] without a hard blockage"

# PINS
# West: link receive and injection on M4 and M6. East: link transmit and ejection on M4 and M6.
# South: configuration, clocks, resets and scan on M5. Each link sits in the band of its dimension,
# the host ports in the center band, and core_clk near the middle of the south edge.
set band_height [expr {[$core dy] / double($band_count)}]
set band_of {x 0 y 1 inj 2 ej 2 z 3 w 4}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  if {[regexp {^(rx|inj)_} $name]} {
    set want {west {M4 M6}}
  } elseif {[regexp {^(tx|ej)_} $name]} {
    set want {east {M4 M6}}
  } else {
    set want {south M5}
  }
  if {$edge ne [lindex $want 0] || $layer ni [lindex $want 1]} {
    lappend misplaced "$name on the $edge edge on $layer"
    continue
  }
  if {[regexp {^(?:rx|tx)_([xyzw])[pm]_|^(inj|ej)_} $name -> dimension host]} {
    set band [dict get $band_of [expr {$dimension ne "" ? $dimension : $host}]]
    set top [expr {[$core yMax] - $band * $band_height}]
    if {$y > $top || $y < $top - $band_height} {
      lappend misplaced "$name outside band $band"
    }
  }
  if {$name eq "core_clk" && abs($x - ([$die xMin] + [$die xMax]) / 2.0) > 0.05 * [$die dx]} {
    lappend misplaced "core_clk at [microns $x] um, far from the middle"
  }
}
result pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, such as [lrange $misplaced 0 4]" : "[llength [$block getBTerms]] ports on their edges, layers and bands"}]

# SCAN CHAINS
# Each chain runs from scan_in[N] through SI and QN pins to scan_out[N], through buffers and
# inverters only, and holds flops of one clock. Chains 0 to 14 take core_clk and 15 cfg_clk.
proc is_port {object} {
  string match *dbBTerm $object
}

proc signal_pins {inst direction} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin getIoType] eq $direction && [[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins $pin
    }
  }
  return $pins
}

proc through_repeaters {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set outputs [signal_pins $inst OUTPUT]
    if {[llength [signal_pins $inst INPUT]] == 1 && [llength $outputs] == 1
        && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      lappend sinks {*}[through_repeaters [[lindex $outputs 0] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [clock_source [[$inst findITerm CLK] getNet]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      return [clock_source [$iterm getNet]]
    }
  }
  return ""
}

# The gate in front of scan_out[N], which holds it low while scan_en is low.
proc scan_out_gate {iterm} {
  set inst [$iterm getInst]
  set outputs [signal_pins $inst OUTPUT]
  if {[llength $outputs] != 1 || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    return ""
  }
  foreach pin [signal_pins $inst INPUT] {
    if {$pin ne $iterm && [clock_source [$pin getNet]] ne "scan_en"} {
      return ""
    }
  }
  foreach sink [through_repeaters [[lindex $outputs 0] getNet]] {
    if {[is_port $sink] && [string match scan_out* [$sink getName]]} {
      return $sink
    }
  }
  return ""
}

# Flops whose D a reset port reaches are the synchronizers' first stages.
set first_stages {}
foreach port $reset_ports {
  foreach sink [through_repeaters [[$block findBTerm $port] getNet]] {
    if {![is_port $sink] && [[$sink getMTerm] getName] eq "D"} {
      lappend first_stages [[$sink getInst] getName]
    }
  }
}

set chain_count [expr {$core_chains + $cfg_chains}]
set problems {}
set lengths [dict create]
set on_chain 0
for {set index 0} {$index < $chain_count} {incr index} {
  set want [expr {$index < $core_chains ? "core_clk" : "cfg_clk"}]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set length 0
  set last ""
  while 1 {
    set sinks {}
    foreach sink [through_repeaters $net] {
      if {[is_port $sink]} {
        if {[string match scan_out* [$sink getName]]} {
          lappend sinks $sink
        }
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        lappend sinks $sink
      } elseif {[set port [scan_out_gate $sink]] ne ""} {
        lappend sinks $port
      }
    }
    if {[llength $sinks] != 1} {
      lappend problems "chain $index forks or breaks after $length flops"
      break
    }
    set sink [lindex $sinks 0]
    if {[is_port $sink]} {
      if {[$sink getName] ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends on [$sink getName]"
      }
      break
    }
    set inst [$sink getInst]
    set last [$inst getName]
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock ne $want} {
      lappend problems "chain $index holds $last on '$clock'"
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$length > 100000} {
      lappend problems "chain $index loops"
      break
    }
  }
  if {$last in $first_stages} {
    lappend problems "chain $index ends on synchronizer $last"
  }
  dict lappend lengths $want $length
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  incr scan_flops
  if {[$inst getName] in $first_stages} {
    lappend problems "synchronizer [$inst getName] is a scan flop"
  }
  if {[clock_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend problems "[$inst getName] takes SE from elsewhere than scan_en"
  }
}
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads > $max_fanout} {
  lappend problems "scan_en drives $enable_loads pins without a buffer tree"
}
if {$scan_flops != $on_chain} {
  lappend problems "$scan_flops scan flops, $on_chain on chains"
}
set spread {}
dict for {clock list} $lengths {
  set low [tcl::mathfunc::min {*}$list]
  set high [tcl::mathfunc::max {*}$list]
  if {$high - $low > 1} {
    lappend problems "$clock chains from $low to $high flops"
  }
  lappend spread "$clock [llength $list] x $low..$high"
}
result scan [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$chain_count chains ([join $spread ", "]), $on_chain flops"}]

# ROUTING LAYERS
# Signals route on M2 to M7. The supplies use M1 and M2 rails, M8 and M9 straps and ring, and
# only via stacks in between.
set limits [read [open signoff/rtr_core.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set bad {}
if {$max_layer ne $top_layer} {
  lappend bad "signals reach $max_layer, the limit is $top_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # Pads of the via stacks count with their vias.
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni [list M1 M2 M8 $top_supply_layer]} {
        lappend bad "[$net getName] has a wire on $layer"
        break
      }
    }
  }
}
result layers [expr {![llength $bad]}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 4] "; "] : "signals $min_layer to $max_layer, supplies M1, M2, M8 and $top_supply_layer"}]

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures of 7"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
