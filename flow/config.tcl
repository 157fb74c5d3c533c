# GENERAL
set design rtr_core
set build_dir build/rtr_core
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
# Runs repeat exactly only at a fixed thread count.
set threads 8
# A revision made by an ECO is timed with the constraints of its patched copy.
set sdc_dir constraints
if {[info exists ::env(SDC_DIR)]} { set sdc_dir $::env(SDC_DIR) }

# LIBRARIES
# Slow corner, LVT and RVT. SLVT stays out, which keeps it far under its 25% share. The SRAM view
# comes last, because synthesis takes its units from the first file.
set vt_flavours {LVT RVT}
set liberty_files {}
foreach vt $vt_flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend liberty_files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram7_64x256.lib
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lef_files [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram7_64x256.lef]
set sram_master fakeram7_64x256

# SYNTHESIS
# Flops without a scan twin are barred, and scan flops and clock gates come only from the scan swap and
# the RTL's wrappers.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# FLOORPLAN
# The core is 4:3 and holds the cells and SRAMs of the frozen RTL's synthesis at 46%.
set start_utilization 0.46
# Scan flops, taps, port buffers and repair may add this much by the end of placement.
set utilization_growth 0.10
set site asap7sc7p5t
set core_width 216.486
set core_height 288.63
# The die is 4:3 around the core within the outline's area. Margins are whole multiples of two
# sites (0.108 um) east and west and of two rows (0.54 um) north and south, so that the core keeps
# the site, row and M2 track grids of the die.
set core_margin_x 5.076
set core_margin_y 7.02
set band_count 5
set port_channel 16.2
set buffer_channel 32.4
set sram_halo 1.62
# The SRAM pins sit on the M4 tracks when the origin is a multiple of the M4 pitch.
set sram_step 0.048
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set side_pin_layers {M4 M6}
set south_pin_layer M5
# Pins keep this distance from band edges, so that two bands' buses never meet.
set band_pin_margin 1.0

# POWER GRID
# The M9 straps alternate between the nets every half pitch, so that a rail meets a stack of its
# own net every 5.4 um. The rails carry most of the drop, and a pitch of 10.8 left cells beside the
# SRAM halos at twice the drop of this one.
set rail_width 0.018
set strap_width 1.6
set strap_pitch 5.4
# The ring takes 1.2 + 1.2 + 1.0 + 1.2 = 4.6 um of the 5.076 um east and west margins. M8 and M9
# wires as long as the core need 1.0 um of spacing.
set ring_width 1.2
set ring_spacing 1.0
set ring_offset 1.2
# Two cuts a stack keep the vertical tracks under the straps free.
set stack_cuts 2
# One cut pitch for every via layer of a stack, the one that V8 needs.
set stack_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# SCAN
set reset_ports {core_rst_n cfg_rst_n}
set core_chains 15
set cfg_chains 1
set max_fanout 24
set scan_out_gate AND2x2_ASAP7_75t_R

# PLACEMENT
set place_density 0.45
set min_layer M2
set max_layer M7

# REPORTS
set report_paths 20
set report_endpoints 500
