source flow/common.tcl
source flow/backend.tcl
set_thread_count 4

set base_dir $::env(ECO_BASE)
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# A start from a filled layout loses its fill here, and the fill comes back after the patch.
if {[info exists ::env(ECO_START)]} {
  read_db $::env(ECO_START)
} else {
  read_db $base_dir/8_eco.odb
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
  }
}

# NETLIST
# Taps have no function. The cut-point search reads this netlist beside the new synthesis.
write_verilog -remove_cells [list $tap_cell] $eco_dir/base.v

# PLACES
# Cell centres in um, and each flop's clock and scan nets, for placing and splicing the new cells.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set file [open $eco_dir/base_places.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  puts $file "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]"
}
close $file
