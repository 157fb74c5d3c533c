source flow/config.tcl

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

# HOLD CELLS
# Timing repair names its hold buffers hold<n>.
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict set hold_cells [$inst getName] $inst
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_hold {inst} {
  dict exists $::hold_cells [$inst getName]
}

proc is_register {master} {
  regexp {^(SDF|DFF|fakeram)} [$master getName]
}

# Endpoint kinds behind a net, through hold buffers and up to a few gates of logic.
proc endpoints {net depth} {
  set kinds {}
  if {$net eq "NULL"} {
    return $kinds
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds output_port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_hold $inst]} {
      lappend kinds {*}[endpoints [output_net $inst] $depth]
    } elseif {[$master isBlock]} {
      lappend kinds sram_input
    } elseif {[is_register $master]} {
      lappend kinds [expr {$pin eq "SI" ? "scan_in" : ($pin eq "SE" ? "scan_enable" : "data")}]
    } elseif {$depth > 0} {
      lappend kinds {*}[endpoints [output_net $inst] [expr {$depth - 1}]]
    } else {
      lappend kinds logic
    }
  }
  lsort -unique $kinds
}

proc start {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return input_port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold $inst]} {
      return [start [input_net $inst]]
    }
    if {[[$inst getMaster] isBlock]} {
      return sram_output
    }
    if {[is_register [$inst getMaster]]} {
      return register
    }
    return logic
  }
  return none
}

# CLASSES
# Each hold cell is counted once, by where its string starts and by the endpoints behind it.
set counts [dict create]
foreach {name inst} $hold_cells {
  set key "[start [input_net $inst]] -> [join [endpoints [output_net $inst] 3] +]"
  dict incr counts $key
}

puts "hold cells: [dict size $hold_cells]"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "%7d  %s" $count $key]
}
