# GENERAL
# Router runs repeat exactly only at a fixed thread count.
set backend_threads 8
set_thread_count $backend_threads

# Each stage reads the database that make names in STAGE_INPUT, else the one before it.
proc stage_input {default} {
  if {[info exists ::env(STAGE_INPUT)]} {
    return $::env(STAGE_INPUT)
  }
  return $::build_dir/$default
}

# A step that only the router has is sourced from the hook that make names, if any.
proc run_hook {name} {
  set variable [string toupper $name]_HOOK
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    uplevel #0 [list source $::env($variable)]
    return 1
  }
  return 0
}

# CORNERS
# Setup is timed at SS and hold at SS and FF. The SRAM has a typical view only, which serves both
# corners under the SDC's 10% derate. The platform gives the SIMPLE RVT FF view under two names,
# so the first is taken.
set corners {ss ff}
set fast_liberty_files {}
foreach vt $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend fast_liberty_files \
      [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
lappend fast_liberty_files $platform_dir/lib/NLDM/fakeram7_64x256.lib

# The typical corner serves only the hand-off views.
set typical_liberty_files {}
foreach vt $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend typical_liberty_files \
      [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
  }
}
lappend typical_liberty_files $platform_dir/lib/NLDM/fakeram7_64x256.lib

proc read_corner_libraries {} {
  define_corners {*}$::corners
  foreach lib $::liberty_files {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_liberty_files {
    read_liberty -corner ff $lib
  }
}

# Clock arrival at a pin in one corner, in ps, midway between the early and the late edge.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Once the tree stands, the SDC gives every input a delay against a reference pin, and the timer
# then lists the inputs that drive nothing (the two low AXI address bits of each channel) as
# unconstrained endpoints. Those are set aside; any other finding of check_constraints stops the
# stage.
proc check_constraints_with_tree {} {
  if {![catch {check_constraints} message]} {
    return
  }
  with_output_to_variable report { check_setup -verbose }
  set listed 0
  set idle {}
  foreach line [split $report \n] {
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
      set listed 1
    } elseif {[regexp {^Warning} $line]} {
      set listed 0
    } elseif {$listed && [regexp {^\s+(\S+)$} $line -> name]} {
      set port [[ord::get_db_block] findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
        lappend idle $name
      }
    }
  }
  if {![llength $idle] || ![regexp {^constraints: (\d+) untimed} $message -> count] || $count != [llength $idle]} {
    error $message
  }
  puts "constraints: [llength $idle] inputs that drive nothing are left untimed: $idle"
}

# CLOCK TREE
# Each scan output takes this buffer in front of its port.
set port_buffer_cell BUFx4_ASAP7_75t_R

# Clock wires are estimated on M5, where the tree is routed, since the platform's default of
# 51 ohm/um is more than twice M5's.
set clock_wire_layer M5
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_buffer_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Skew bound of the tree builder, in ps, port register offsets aside. Without one it spends skew on
# data paths.
set clock_max_skew 40
# The cfg_clk chain is made of this cell.
set clock_delay_cell BUFx4_ASAP7_75t_L

# Port register offsets that the tree builds, in ps from the clock's mean, as a lead of the input
# registers and a lag of the output registers. Clock buffers run about twice as slow at SS as at
# FF, so these SS figures give about half at FF. cfg_clk's mean is mostly its own port registers
# and sits between them, so its two kinds stand further apart.
set input_lead_aim {core_clk 22 cfg_clk 32}
set output_lag_aim {core_clk 10 cfg_clk 12}
# A port register is found within this many cells of its pin.
set port_register_depth 6

# Each SRAM clock pin gets its own buffer on the tap of the register tree that gives it its lead,
# aimed at FF. Taps lie within this many um of the buffer. Each um weighs as much as a tenth of a
# ps of lead, and an M5 wire of L um is taken to add about 0.0016 L^2 ps.
set sram_clock_cell BUFx4_ASAP7_75t_L
set sram_lead_aim {ff 60}
set tap_reach 80
set tap_distance_weight 0.1
set tap_wire_delay 0.0016
set tap_short_weight 3
set tap_tolerance 4
set tap_rounds 5

# Checks of scripts/clock_skew.tcl, in ps at each corner. Hold at the ports sets each port
# register's lower edge, and sign-off's hold check times it. The upper edge is sign-off's bar of
# 50 ps from the mean, far inside what setup allows.
set input_lead_range {ss {-50 50} ff {-50 50}}
set output_lag_range {ss {-50 50} ff {-50 50}}
set sram_lead_least {ff 40}
set clock_balance_range 30

# TIMING REPAIR
set setup_margin 0
set hold_margin 8
set hold_buffer_percent 20

# ROUTING
set global_route_iterations 100
set congestion_report congestion.rpt
set detail_route_iterations 64
set detail_route_passes 3

# Markers of the router's report, counted as those that touch a signal net and those between
# supply shapes alone, with the nets and instances that they name.
proc count_markers {report} {
  set in [open $report]
  set counts [dict create signal 0 supply 0 nets {} insts {}]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    set kind supply
    foreach source $sources {
      if {$source ni {net:VDD net:VSS}} {
        set kind signal
      }
      if {[regexp {^net:(.*)$} $source -> net] && $net ni {VDD VSS}} {
        dict lappend counts nets $net
      }
      if {[regexp {^inst:(.*)$} $source -> inst]} {
        dict lappend counts insts $inst
      }
    }
    dict incr counts $kind
  }
  close $in
  return $counts
}

# Routed parasitics by the platform's extraction rules, written as SPEF and read back at every
# corner. The kit has one set of rules, so both corners take the same file. The extraction takes
# cut resistance from the technology layers, which the LEF leaves at zero, so they get the
# platform's values in ohms.
set extraction_rules $platform_dir/rcx_patterns.rules
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract_routed {spef} {
  dict for {layer ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# ECO
# Hold repair on the extracted layout adds at most this share of buffers.
set eco_buffer_percent 5

# FINISH
# Fillers of both flavours, since the placer fills each gap with the flavour of its neighbours.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
