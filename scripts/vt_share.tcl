proc fail {message} {
  puts "vt share FAIL: $message"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: tclsh scripts/vt_share.tcl DEF|NETLIST LIMIT_PERCENT"
}
lassign $argv design limit
if {![file isfile $design]} {
  fail "missing $design"
}
if {![string is double -strict $limit]} {
  fail "limit '$limit' is not a number"
}

if {[string match *.gz $design]} {
  set stream [open "|gzip -dc $design"]
} else {
  set stream [open $design]
}

# CELLS BY MASTER
# A DEF gives its components, each starting with "- NAME MASTER". A Verilog netlist gives its
# instances, one "MASTER NAME (" a statement.
set masters [dict create]
set count 0
set line_number 0
if {[regexp {\.def(\.gz)?$} $design]} {
  set kind DEF
  set declared -1
  set section 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {!$section} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set section 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set section 2
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      dict incr masters $master
      incr count
    } elseif {![regexp {^\s*(\+|;|$)} $line]} {
      fail "line $line_number of $design is not a component: $line"
    }
  }
  if {$section != 2} {
    fail "$design has no complete COMPONENTS section"
  }
  if {$count != $declared} {
    fail "$design declares $declared components and lists $count"
  }
} else {
  set kind netlist
  set modules 0
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[regexp {^\s*module\s} $line]} {
      incr modules
      continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master name]} continue
    if {$master in {input output inout wire assign}} continue
    dict incr masters $master
    incr count
  }
  if {$modules != 1} {
    fail "$design holds $modules modules, a flat netlist of one is expected"
  }
}
if {[catch {close $stream} message]} {
  fail "reading $design: $message"
}
if {$count == 0} {
  fail "no cells in $design"
}

# FLAVOURS
# The ASAP7 suffix gives the threshold: _SL, _L, _R and _SRAM. Taps, fillers and decaps are counted
# in their flavour like any cell, and also listed apart. Cells without a suffix are macros.
set flavours {SLVT LVT RVT SRAM macro}
foreach flavour $flavours {
  dict set cells $flavour 0
  dict set physical $flavour 0
}
set macros {}
dict for {master number} $masters {
  switch -regexp -matchvar match -- $master {
    {_ASAP7_75t_SL$} { set flavour SLVT }
    {_ASAP7_75t_L$} { set flavour LVT }
    {_ASAP7_75t_R$} { set flavour RVT }
    {_ASAP7_75t_SRAM$} { set flavour SRAM }
    default {
      set flavour macro
      lappend macros "$master ($number)"
    }
  }
  dict incr cells $flavour $number
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr physical $flavour $number
  }
}

puts "read $design ($kind): $count cells of [dict size $masters] masters"
puts "not read: [expr {$kind eq "DEF" ? "anything outside COMPONENTS" : "nets and assignments"}]"
if {[llength $macros]} {
  puts "no threshold flavour: [join $macros {, }]"
}
puts [format "%-6s %8s %8s %16s" flavour cells share tap/fill/decap]
foreach flavour $flavours {
  puts [format "%-6s %8d %7.2f%% %16d" $flavour [dict get $cells $flavour] \
    [expr {100.0 * [dict get $cells $flavour] / $count}] [dict get $physical $flavour]]
}
set slvt [dict get $cells SLVT]
set share [expr {100.0 * $slvt / $count}]
set physical_total [tcl::mathop::+ {*}[dict values $physical]]
set logic_count [expr {$count - $physical_total - [dict get $cells macro]}]
set logic_slvt [expr {$slvt - [dict get $physical SLVT]}]
if {$logic_count > 0} {
  puts [format "without tap, fill, decap and macros: %d of %d cells SLVT, %.2f%%" \
    $logic_slvt $logic_count [expr {100.0 * $logic_slvt / $logic_count}]]
}

set result [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "vt share %s: SLVT %d of %d cells, %.2f%%, limit %s%% (every cell counted, %d of them tap, fill or decap)" \
  $result $slvt $count $share $limit $physical_total]
exit [expr {$result eq "PASS" ? 0 : 1}]
