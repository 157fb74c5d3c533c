source flow/config.tcl
source flow/backend.tcl

set corner $::env(SKEW_CORNER)
set failures 0
# Misses listed under each failed check, lowest offsets first.
set listed [expr {[info exists ::env(SKEW_LIST)] ? $::env(SKEW_LIST) - 1 : 2}]

# One corner a session, as sign-off times it.
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [expr {$corner eq "ss" ? $liberty_files : $fast_liberty_files}] {
  read_liberty $lib
}
read_def $::env(SKEW_DEF)
set ::clock_tree_built 1
read_sdc $sdc_dir/rtr_core_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# A routed layout is extracted, a placed one estimated with clock wires on M5. The extraction
# reaches the timer only through a SPEF.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $::env(SKEW_DEF)]_$corner.spef
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# Clock arrival of a rising edge at a pin, midway between early and late, in ps.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc result {ok name text} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc spread {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "n %5d  min %7.1f  mean %7.1f  max %7.1f" [llength $values] [lindex $values 0] $mean [lindex $values end]
}

# REGISTER ARRIVALS
# The mean of each clock is taken over its rising-edge registers, without SRAMs and clock gates.
# The SRAM view marks no macro, so SRAMs are found as blocks in the layout.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [get_cells [$inst getName]]
  }
}
set sram_names [lmap sram $srams { get_full_name $sram }]
set arrivals {}
set clock_of {}
foreach clock {core_clk cfg_clk} {
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {$name in $sram_names} continue
    set time [arrival $pin]
    if {$time eq ""} continue
    dict set arrivals $name $time
    dict set clock_of $name $clock
    lappend times $time
  }
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%s at %s: insertion delay %s, skew %.1f ps" $clock $corner [spread $times] [expr {$high - $low}]]
}

# PORT REGISTERS
# Input registers take data from an input port without a register between, output registers drive
# an output port. A register on both kinds of path counts as an output register.
set skip [concat core_clk cfg_clk $reset_ports scan_en]
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $skip || [string match scan_in* $name]} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrivals $register]} {
      dict set inputs $register 1
    }
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[string match scan_out* [get_full_name $port]]} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrivals $register]} {
      dict set outputs $register 1
      dict unset inputs $register
    }
  }
}

foreach clock {core_clk cfg_clk} {
  foreach {kind registers range sign} [list input $inputs $input_lead_range 1 output $outputs $output_lag_range -1] {
    lassign [dict get $range $corner] low high
    set offsets {}
    set missed {}
    dict for {register unused} $registers {
      if {[dict get $clock_of $register] ne $clock} continue
      set offset [expr {$sign * ($mean($clock) - [dict get $arrivals $register])}]
      lappend offsets $offset
      if {$offset < $low || $offset > $high} {
        lappend missed [list $offset $register]
      }
    }
    set misses [llength $missed]
    if {![llength $offsets]} {
      result 0 "$clock $kind registers" "none found"
      continue
    }
    set word [expr {$kind eq "input" ? "lead" : "lag"}]
    result [expr {$misses == 0}] "$clock $kind registers" \
      "$word [spread $offsets], $misses outside $low to $high ps"
    foreach item [lrange [lsort -real -index 0 $missed] 0 $listed] {
      puts [format "       %7.1f  %s" {*}$item]
    }
  }
}

# SRAM CLOCK PINS
# Each SRAM clock pin leads the mean arrival of the registers that drive its inputs or take its
# read data.
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "direction == input && name == clk"]
  set sram_time [arrival $clock_pin]
  set neighbours {}
  set sram_inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
  foreach pin [get_fanin -to $sram_inputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set neighbours [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set read [get_pins -of_objects $sram -filter "direction == output"]
  foreach pin [get_fanout -from $read -endpoints_only -flat] {
    dict set neighbours [get_full_name [get_cells -of_objects $pin]] 1
  }
  set times {}
  dict for {register unused} $neighbours {
    if {[dict exists $arrivals $register]} {
      lappend times [dict get $arrivals $register]
    }
  }
  if {$sram_time eq "" || ![llength $times]} {
    result 0 "sram $name" "clock pin or neighbouring registers not timed"
    continue
  }
  set around [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set lead [expr {$around - $sram_time}]
  if {[dict exists $sram_lead_least $corner]} {
    set least [dict get $sram_lead_least $corner]
    result [expr {$lead >= $least}] "sram [lindex [split $name .] 0]" \
      [format "clock pin %.1f, %d registers around at %.1f, lead %.1f ps (least %s)" \
        $sram_time [llength $times] $around $lead $least]
  } else {
    puts [format "     %-34s clock pin %.1f, %d registers around at %.1f, lead %.1f ps" \
      "sram [lindex [split $name .] 0]" $sram_time [llength $times] $around $lead]
  }
}

# CLOCK BALANCE
# Paths between the two clocks are timed in one core_clk period, so their trees meet at the mean.
set gap [expr {$mean(cfg_clk) - $mean(core_clk)}]
result [expr {abs($gap) <= $clock_balance_range}] "cfg_clk against core_clk" \
  [format "mean arrival %.1f ps later (at most %s either way)" $gap $clock_balance_range]

if {$failures} {
  puts "clock skew at $corner: $failures checks failed"
  exit 1
}
puts "clock skew at $corner: all checks passed"
