source flow/common.tcl
source flow/scan.tcl
source flow/backend.tcl

read_corner_libraries
read_db [stage_input 4_placed.odb]
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of a tree from its root net, through buffers and inverters but not through clock gates.
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [[lindex [signal_pins $inst OUTPUT] 0] getNet]
      }
    }
  }
  return $found
}

# Registers that take a port's data (forward) or drive a port (backward) within a few cells.
proc port_walk {net depth direction} {
  set found {}
  if {$net eq "NULL" || $depth == 0} {
    return $found
  }
  set from [expr {$direction eq "forward" ? "INPUT" : "OUTPUT"}]
  set onward [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne $from} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        lappend found $inst
      }
      continue
    }
    foreach next [signal_pins $inst $onward] {
      lappend found {*}[port_walk [$next getNet] [expr {$depth - 1}] $direction]
    }
  }
  return [lsort -unique $found]
}

# Mean clock arrival of the rising-edge registers of each clock, SRAMs left out, at every corner.
proc register_means {} {
  set means {}
  foreach clock {core_clk cfg_clk} {
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend pins $pin
      }
    }
    foreach corner $::corners {
      set total 0.0
      set count 0
      foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
          set total [expr {$total + $time}]
          incr count
        }
      }
      dict set means $clock $corner [expr {$total / $count}]
    }
  }
  return $means
}

# NET NAMES
# A net that bears the name of an instance (the scan output gates' nets) stops Verilog and SPEF
# readers, so it takes a suffix.
set instance_names {}
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    puts "cts: net [$net getName] renamed, since an instance has its name"
    $net rename [$net getName]_net
  }
}

# SCAN OUTPUT BUFFERS
# The chains are stitched after the ports got their buffers, so each scan output is driven straight
# by its chain's gate. Sign-off wants a buffer at every port that switches.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [is_repeater [$driver getInst]]} continue
  lassign [iterm_location $driver] x y
  insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name scan_out_buffer -net_name scan_out_buffered
}

# PORT REGISTERS
# Input registers take a port's data within a few cells and output registers drive a port. A
# register on both kinds of path counts as an output register.
set skip [concat core_clk cfg_clk $reset_ports scan_en]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $skip || [string match scan_* $name]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs {*}[port_walk [$bterm getNet] $port_register_depth forward]
  } else {
    lappend outputs {*}[port_walk [$bterm getNet] $port_register_depth backward]
  }
}
set outputs [lsort -unique $outputs]
set inputs [lmap inst [lsort -unique $inputs] { expr {$inst in $outputs ? [continue] : $inst} }]
set port_register_pins {}
foreach {kind insts} [list input $inputs output $outputs] {
  foreach inst $insts {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend port_register_pins $clock,$kind [sta_pin [$inst findITerm CLK]]
  }
}
puts "cts: [llength $inputs] input and [llength $outputs] output registers"

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, far ahead of the registers. Their
# clock pins are taken off here and hung on the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# ROOT BUFFER
# core_clk enters at the middle of the south edge. A root buffer at the die center drives the whole
# tree, so that every branch starts from the middle, and dont_touch keeps the tree builder from
# moving or replacing it.
set die [$block getDieArea]
set center [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set root [insert_buffer -buffer_cell $clock_root_cell -net core_clk -location $center \
  -buffer_name core_clk_root -net_name core_clk_tree]
set_dont_touch $root

# TREE
# The router's own tree builder takes the port register offsets as latencies to build. Without
# it, a plain tree is built and the offsets are left to the check.
if {![run_hook clock_tree]} {
  puts "cts: no tree hook, so port registers get no offsets"
  clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf $clock_root_cell
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CFG_CLK BALANCE
# cfg_clk drives about a hundred registers through a tree of two levels. A chain of buffers at its
# port brings them to core_clk's arrival, since paths between the two clocks are timed in one
# core_clk period.
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_x [expr {[[[$block findBTerm cfg_clk] getBBox] xMin] / double($dbu)}]
set cfg_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set means [register_means]
set gap [expr {[dict get $means core_clk ss] - [dict get $means cfg_clk ss]}]
set step 0.0
set links 0
while {$gap > $step / 2} {
  insert_buffer -buffer_cell $clock_delay_cell -net [$cfg_net getName] \
    -location [list $cfg_x [expr {$cfg_bottom + 1.0 + 1.5 * $links}]] \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
  incr links
  estimate_parasitics -placement
  set means [register_means]
  set before $gap
  set gap [expr {[dict get $means core_clk ss] - [dict get $means cfg_clk ss]}]
  set step [expr {$before - $gap}]
}
puts [format "cts: cfg_clk chain of %d buffers, %.1f ps ahead of core_clk at SS" $links $gap]

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer beside its clock pin, hung on the tap of the register tree whose arrival
# gives it its lead. A round measures each SRAM and moves it, where it misses its aim, to the tap
# whose arrival, with the buffer's own delay and an estimate of the wire to it, comes nearest. A
# lead short of the aim weighs more than one beyond it, since routing moved the estimated leads by
# up to 18 ps either way.
set sram_buffers {}
foreach sram $srams {
  set owner [lindex [split [$sram getName] .] 0]
  set pin_box [[$sram findITerm clk] getBBox]
  lassign [iterm_location [$sram findITerm clk]] x y
  set buffer_x [expr {[$pin_box xMin] < $x ? [$pin_box xMin] - 2 * $dbu : [$pin_box xMax] + 2 * $dbu}]
  set buffer_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_cell] sram_clock_buffer_$owner]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$owner]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  dict set sram_buffers [$sram getName] [list [$buffer findITerm A] [$sram findITerm clk]]
}

proc tap_nets {} {
  set taps {}
  foreach net [tree_nets [[[ord::get_db_block] findBTerm core_clk] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sram_clock_buffer_* [[$driver getInst] getName]]} continue
    set times {}
    foreach corner $::corners {
      dict set times $corner [clock_arrival [sta_pin $driver] $corner]
    }
    if {"" in [dict values $times]} continue
    dict set taps $net [list {*}[iterm_location $driver] $times]
  }
  return $taps
}

proc wire_delay {from_x from_y to_x to_y} {
  set length [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($::dbu)}]
  expr {$::tap_wire_delay * $length * $length}
}

set taps [tap_nets]
dict for {name pins} $sram_buffers {
  lassign $pins input
  lassign [iterm_location $input] input_x input_y
  set nearest ""
  dict for {net tap} $taps {
    lassign $tap x y
    set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  $input connect [lindex $nearest 0]
}

for {set round 1} {$round <= $tap_rounds} {incr round} {
  estimate_parasitics -placement
  set reference [dict get [register_means] core_clk]
  set taps [tap_nets]
  set worst 0.0
  dict for {name pins} $sram_buffers {
    lassign $pins input clock_pin
    lassign [iterm_location $input] input_x input_y
    lassign [dict get $taps [$input getNet]] tap_x tap_y tap_times
    set wire [wire_delay $tap_x $tap_y $input_x $input_y]
    set inside {}
    set miss 0.0
    set report "cts: round $round $name"
    dict for {corner aim} $sram_lead_aim {
      set arrival [clock_arrival [sta_pin $clock_pin] $corner]
      dict set inside $corner [expr {$arrival - [dict get $tap_times $corner] - $wire}]
      set lead [expr {[dict get $reference $corner] - $arrival}]
      set miss [expr {max($miss, abs($lead - $aim))}]
      append report [format " %s lead %.1f (aim %.1f)" $corner $lead $aim]
    }
    puts $report
    set worst [expr {max($worst, $miss)}]
    if {$round == $tap_rounds || $miss <= $tap_tolerance} continue
    set best ""
    dict for {net tap} $taps {
      lassign $tap x y times
      set distance [expr {(abs($x - $input_x) + abs($y - $input_y)) / double($dbu)}]
      if {$distance > $tap_reach} continue
      set wire [wire_delay $x $y $input_x $input_y]
      set score [expr {$tap_distance_weight * $distance}]
      dict for {corner aim} $sram_lead_aim {
        set arrival [expr {[dict get $times $corner] + $wire + [dict get $inside $corner]}]
        set short [expr {$aim - ([dict get $reference $corner] - $arrival)}]
        set score [expr {$score + ($short > 0 ? $tap_short_weight * $short : -$short)}]
      }
      if {$best eq "" || $score < [lindex $best 1]} {
        set best [list $net $score]
      }
    }
    $input disconnect
    $input connect [lindex $best 0]
  }
  puts [format "cts: round %d, worst SRAM miss of the aimed lead %.1f ps" $round $worst]
}

# SCAN ORDER
order_by_leaf

# TIMING REPAIR
# The tree is held as built, or hold repair would delay the input registers' clocks and undo their
# lead. The SDC is read again with the tree built, so that port budgets count from the mean arrival.
set clock_cells {}
set queue [list [[$block findBTerm core_clk] getNet] [[$block findBTerm cfg_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend clock_cells [$inst getName]
      lappend queue [[lindex [signal_pins $inst OUTPUT] 0] getNet]
    }
  }
}
set_dont_touch [get_cells $clock_cells]
puts "cts: [llength $clock_cells] clock buffers and gates held"
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set reports $build_dir/reports
file mkdir $reports
with_output_to_variable text {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_clock_skew
  report_design_area
}
set file [open $reports/cts.rpt w]
puts $file $text
close $file
puts $text
report_checks -path_delay max -group_path_count $report_paths -no_line_splits > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -no_line_splits > $reports/cts_hold.rpt

# CHECKS
global_connect
check_constraints_with_tree
check_macros
check_supplies
save_stage 5_cts
