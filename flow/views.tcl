source flow/common.tcl
source flow/backend.tcl

# One corner a session, because with several corners loaded every view would take the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [expr {$corner eq "ss" ? $liberty_files : $fast_liberty_files}] {
  read_liberty $lib
}
read_db [stage_input final.odb]
set views $build_dir/views
file mkdir $views/sdc

# CONSTRAINTS
# The views are timed from copies of the functional SDC without set_driving_cell, which would
# count the clock port's driver into every arc of the model.
foreach name {rtr_core_func rtr_core_common} {
  set in [open constraints/$name.sdc]
  set text [join [lmap line [split [read $in] \n] {
    expr {[string match set_driving_cell* $line] ? [continue] : $line}
  }] \n]
  close $in
  set out [open $views/sdc/$name.sdc w]
  puts -nonewline $out $text
  close $out
}
set ::clock_tree_built 1
read_sdc $views/sdc/rtr_core_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_spef $views/$design.spef
}
