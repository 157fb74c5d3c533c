source flow/common.tcl
source flow/scan.tcl

read_libraries
read_db $build_dir/1_floorplan.odb
read_constraints

# SCAN FLOPS
# Every flop takes its scan twin (DFFHQNxN to SDFHxN of the same Vt) with its enable on scan_en.
# The reset synchronizers stay plain, so that no chain runs through or ends on one.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set synchronizers [synchronizer_flops $reset_ports]
puts "scan: [llength $synchronizers] synchronizer flops stay plain: $synchronizers"
set swapped 0
foreach inst [$block getInsts] {
  if {![is_flop $inst] || [$inst getName] in $synchronizers} continue
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name {SDFH\1_\2} twin]} {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }
  swap_to_scan $inst [[ord::get_db] findMaster $twin] $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

# Clock gates pass the clock in shift.
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  set enable [[$inst findITerm SE] getNet]
  if {$enable ne $scan_enable} {
    error "scan: clock gate [$inst getName] takes its test enable from [expr {$enable eq "NULL" ? "nothing" : [$enable getName]}]"
  }
}

global_connect
check_supplies
save_stage 2_scan
