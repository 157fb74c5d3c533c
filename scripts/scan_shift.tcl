proc fail {message} {
  puts "scan shift FAIL: $message"
  exit 1
}

proc run {log args} {
  if {[catch {exec {*}$args > $log 2>@1}]} {
    fail "[lindex $args 0] failed, see $log"
  }
}

if {[llength $argv] < 4} {
  fail "usage: tclsh scripts/scan_shift.tcl NETLIST WORK_DIR THREADS LIBERTY..."
}
set liberty_files [lassign $argv netlist work_dir threads]
set bench tests/scan/scan_shift_tb.sv
set models [lsort [glob -nocomplain models/*.sv]]
foreach file [list $netlist $bench {*}$models {*}$liberty_files] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
file mkdir $work_dir
file delete -force $work_dir/obj $work_dir/run.log

# NETLIST
# Work on a copy, since the flow may rewrite the netlist during the run.
set source $work_dir/source.v
file copy -force $netlist $source

set cell_count [dict create]
set pinless [dict create]
set instance_names [dict create]
set net_names [dict create]
set stream [open $source]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;} $line -> net]} {
    dict set net_names $net 1
    continue
  }
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $line -> cell name rest]} continue
  if {$cell in {module input output inout wire assign}} continue
  dict incr cell_count $cell
  dict set instance_names $name 1
  if {[regexp {^\s*\)\s*;} $rest]} {
    dict incr pinless $cell
  }
}
close $stream

set scan_flops 0
set plain_flops 0
set scan_cells {}
set clock_gates {}
dict for {cell count} $cell_count {
  if {[string match SDF* $cell]} {
    incr scan_flops $count
    lappend scan_cells $cell
  } elseif {[string match DFF* $cell]} {
    incr plain_flops $count
  } elseif {[string match ICG* $cell]} {
    lappend clock_gates $cell
  }
}
set instances [tcl::mathop::+ {*}[dict values $cell_count]]
puts "read $netlist: $instances instances of [dict size $cell_count] cells, $scan_flops scan flops, $plain_flops plain flops"
if {$scan_flops == 0} {
  fail "no scan flops in $netlist"
}

# Verilog gives nets and instances one name space, and the simulator rejects a netlist in which
# they share a name. Such instances are renamed in the copy, which changes no connection.
set clashes {}
foreach name [dict keys $instance_names] {
  if {[dict exists $net_names $name]} {
    lappend clashes $name
  }
}
set renamed $work_dir/renamed.v
if {[llength $clashes]} {
  puts "netlist fault: [llength $clashes] instances share their name with a net ([lindex $clashes 0] ...),\
    renamed with the suffix _cell for simulation"
  set input [open $source]
  set output [open $renamed w]
  while {[gets $input line] >= 0} {
    if {[regexp {^(\s*[A-Za-z_][A-Za-z0-9_]*\s+)([A-Za-z_][A-Za-z0-9_$]*)(\s*\(.*)$} $line -> head name tail]
        && [dict exists $net_names $name] && [dict exists $instance_names $name]} {
      set line "$head${name}_cell$tail"
    }
    puts $output $line
  }
  close $input
  close $output
} else {
  file copy -force $source $renamed
}

# CELL MODELS
# Liberty gives every combinational cell and flop. The clock gate and the SRAM have models of
# their own in models/, and cells without pins get empty modules.
set cells_file $work_dir/cells.v
set script {}
foreach file $liberty_files {
  append script "read_liberty -ignore_miss_func $file\n"
}
append script "write_verilog -noattr $cells_file\n"
set handle [open $work_dir/cells.ys w]
puts -nonewline $handle $script
close $handle
run $work_dir/cells.log yosys -q -s $work_dir/cells.ys
puts "read [llength $liberty_files] Liberty files for cell models from [lsort -unique [lmap file $liberty_files {file dirname $file}]]"

set modeled {}
foreach file [list $cells_file {*}$models] {
  set stream [open $file]
  foreach {-> module} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read $stream]] {
    lappend modeled $module
  }
  close $stream
}

set stubs_file $work_dir/stubs.v
set stubs [open $stubs_file w]
set missing {}
dict for {cell count} $cell_count {
  if {$cell in $modeled} continue
  if {[dict exists $pinless $cell] && [dict get $pinless $cell] == $count} {
    puts $stubs "module $cell;\nendmodule"
    puts "not simulated: $count $cell (no pins)"
  } else {
    lappend missing $cell
  }
}
close $stubs
if {[llength $missing]} {
  fail "no model for [join $missing {, }]"
}
puts "models: [join $models {, }]"

# SHIFT CONE
# Keep what scan_out and the scan flops' SI, SE and CLK pins depend on. The D pins of scan flops
# and the enables of clock gates are cut and tied low, so a flop or gate that does not see scan_en
# high breaks its chain instead of passing by luck. The full netlist took over ten minutes to build.
set cone_file $work_dir/cone.v
set script {}
foreach file $liberty_files {
  append script "read_liberty -lib -ignore_miss_func $file\n"
}
append script "read_verilog -sv -lib $models\n"
append script "read_verilog -lib $stubs_file\n"
append script "read_verilog $renamed\n"
append script "hierarchy -top rtr_core\n"
set rule ":-[join $scan_cells ,]\[D\]"
if {[llength $clock_gates]} {
  append rule ":-[join $clock_gates ,]\[ENA\]"
}
append script "select -set shift t:SDF* o:scan_out %u %ci*$rule\n"
append script "select -set drop c:* @shift %d\n"
append script "delete @drop\n"
append script "opt_clean\n"
append script "setundef -zero -undriven\n"
append script "tee -o $work_dir/cone.stat stat\n"
append script "write_verilog -noattr $cone_file\n"
set handle [open $work_dir/cone.ys w]
puts -nonewline $handle $script
close $handle
set start [clock seconds]
run $work_dir/cone.log yosys -q -s $work_dir/cone.ys
set kept 0
set stream [open $work_dir/cone.stat]
regexp {(\d+)\s+cells\n} [read $stream] -> kept
close $stream
puts "shift cone: $kept of $instances instances kept in [expr {[clock seconds] - $start}] s"
if {$kept == 0} {
  fail "no cells in the shift cone, see $work_dir/cone.log"
}

# BUILD
# The bench is compiled without C++ optimization, which cuts the build from about six minutes to
# under one and adds seconds to the run.
set start [clock seconds]
run $work_dir/build.log verilator --binary --timing -j $threads --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb -Mdir $work_dir/obj $cells_file $stubs_file {*}$models $cone_file $bench
puts "built the bench in [expr {[clock seconds] - $start}] s"

# RUN
# Flops start from random values, so the flush has something to clear.
set max_length [expr {$scan_flops + $plain_flops + 128}]
set start [clock seconds]
set status [catch {exec $work_dir/obj/Vscan_shift_tb +max_length=$max_length +verilator+rand+reset+2 \
  +verilator+seed+1 > $work_dir/run.log 2>@1}]
puts "ran the bench in [expr {[clock seconds] - $start}] s, with a flush of $max_length pulses"

# RESULTS
# One line a chain, and every scan flop of the netlist on exactly one chain.
set stream [open $work_dir/run.log]
set chains 0
set failed 0
set total 0
while {[gets $stream line] >= 0} {
  if {[string match "scan chain*" $line]} {
    if {![regexp {^scan chain +(\d+) +(\S+) +length +(\d+) +(\S+) +(PASS|FAIL.*)$} $line -> chain clock length polarity result]} {
      close $stream
      fail "unparsed line in $work_dir/run.log: $line"
    }
    puts $line
    incr chains
    incr total $length
    if {$result ne "PASS"} {
      incr failed
    }
  } elseif {[string match "scan shift:*" $line]} {
    puts $line
  }
}
close $stream

puts "not checked: timing (zero delay), capture with scan_en low, logic outside the shift cone"
if {$status != 0 && $failed == 0} {
  fail "the bench ended with an error, see $work_dir/run.log"
}
if {$chains != 16} {
  fail "$chains chain results in $work_dir/run.log, 16 expected"
}
if {$failed != 0} {
  fail "$failed of 16 chains failed"
}
if {$total != $scan_flops} {
  fail "the chains hold $total flops, the netlist has $scan_flops scan flops, [expr {$scan_flops - $total}] of them on no chain"
}
puts "scan shift PASS: 16 chains hold all $scan_flops scan flops"
