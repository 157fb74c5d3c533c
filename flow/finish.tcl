source flow/common.tcl
source flow/backend.tcl

read_corner_libraries
read_db [stage_input 8_eco.odb]
set reports $build_dir/reports
file mkdir $reports

# FILL
# Every row gap takes a filler. Decap cells stay out, since placed after routing they can come
# too close to the wires.
filler_placement $fill_cells
check_placement
global_connect
check_supplies

# OUTPUTS
# The database and DEF are written before any extraction, which would drop the router's patches.
# The netlist leaves out taps and fillers, which have no function.
save_stage final
write_verilog $build_dir/final.v
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $build_dir/final_logic.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $build_dir/final_pg.v
with_output_to_variable text { report_design_area }
set file [open $reports/finish.rpt w]
puts $file $text
close $file
puts $text
