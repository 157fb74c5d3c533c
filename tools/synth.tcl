source flow/config.tcl
lassign $argv out_dir sdc
set sources [lrange $argv 2 end]

set_thread_count $threads

# LIBRARIES
# The SRAM view comes last in the list because the first file sets the units.
foreach lib $liberty_files {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}

# CELL CHOICE
set_dont_use $dont_use_cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and polarity, so that the RTL check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
write_netlist $out_dir/synth.v
