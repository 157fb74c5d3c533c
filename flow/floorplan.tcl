source flow/common.tcl

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# DIE AND ROWS
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_left $core_margin_x
set core_right [expr {$core_margin_x + $core_width}]
set core_bottom $core_margin_y
set core_top [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# BANDS
# Five bands of equal height, north to south: the X slice, the Y slice, the center, the Z slice and
# the W slice. Data flows west to east inside each band.
set band_names {X Y C Z W}
set center [lsearch $band_names C]
set band_height [expr {$core_height / $band_count}]
foreach name $band_names {
  set index [lsearch $band_names $name]
  set top [expr {$core_top - $index * $band_height}]
  dict set bands $name [list [expr {$top - $band_height}] $top]
}

# SRAMS
# Column A faces east across the buffer channel at column B, which faces west. The ejection SRAM
# stands against the east port channel in the center band.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set column_a [expr {$core_left + $port_channel}]
set column_b [expr {$column_a + $sram_width + $buffer_channel}]
set column_e [expr {$core_right - $port_channel - $sram_width}]
set columns [dict create A [list $column_a MY] B [list $column_b R0] E [list $column_e R0]]
set sram_slots {
  u_rx_xp {A X}  u_rx_xm {B X}
  u_rx_yp {A Y}  u_rx_ym {B Y}
  u_host  {A C}  u_eject {E C}
  u_rx_zp {A Z}  u_rx_zm {B Z}
  u_rx_wp {A W}  u_rx_wm {B W}
}

# SRAMs stack at a pitch of their height and two halos, centred on the core, so that no rows are
# left between stacked SRAMs. Their pins lie on M4 at a multiple of its pitch from the origin, so
# every origin takes that step.
set stack_pitch [expr {ceil(($sram_height + 2 * $sram_halo) / $sram_step) * $sram_step}]
set stack_middle [expr {($core_bottom + $core_top - $sram_height) / 2}]
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  set owner [lindex [split $name ./] 0]
  if {![dict exists $sram_slots $owner]} {
    error "floorplan: no slot for SRAM $name"
  }
  if {[dict exists $placed $owner]} {
    error "floorplan: $owner holds a second SRAM $name"
  }
  lassign [dict get $sram_slots $owner] column band
  lassign [dict get $columns $column] x orientation
  set y [expr {$stack_middle + ($center - [lsearch $band_names $band]) * $stack_pitch}]
  set y [expr {floor($y / $sram_step) * $sram_step}]
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  dict set placed $owner [list $column $x $y]
}
if {[dict size $placed] != [dict size $sram_slots]} {
  error "floorplan: found SRAMs of [dict keys $placed], expected [dict keys $sram_slots]"
}

# A hard blockage fills the gap between stacked SRAMs of one column, halos included.
foreach column {A B} {
  set stack {}
  dict for {owner slot} $placed {
    lassign $slot slot_column x y
    if {$slot_column eq $column} {
      lappend stack [list $y $x]
    }
  }
  set stack [lsort -real -index 0 $stack]
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    lassign $lower lower_y x
    set gap_bottom [expr {$lower_y + $sram_height}]
    set gap_top [lindex $upper 0]
    if {$gap_top - $gap_bottom > 2 * ($sram_halo + $sram_step)} continue
    odb::dbBlockage_create $block \
      [to_dbu [expr {$x - $sram_halo}]] [to_dbu $gap_bottom] \
      [to_dbu [expr {$x + $sram_width + $sram_halo}]] [to_dbu $gap_top]
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
# Ports are laid out in name order along a span of one edge, on the given layers in turn.
proc place_port_row {edge patterns low high layers} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {![llength $group]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$high - ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_width $along] }
      south { set location [list [expr {$low + $high - $along}] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# West edge: link receive and host injection, east edge: link transmit and host ejection, each
# link in the band of its dimension.
set west_groups {X {rx_xp_* rx_xm_*} Y {rx_yp_* rx_ym_*} C {inj_*} Z {rx_zp_* rx_zm_*} W {rx_wp_* rx_wm_*}}
set east_groups {X {tx_xp_* tx_xm_*} Y {tx_yp_* tx_ym_*} C {ej_*} Z {tx_zp_* tx_zm_*} W {tx_wp_* tx_wm_*}}
foreach band $band_names {
  lassign [dict get $bands $band] bottom top
  set low [expr {$bottom + $band_pin_margin}]
  set high [expr {$top - $band_pin_margin}]
  place_port_row west [dict get $west_groups $band] $low $high $side_pin_layers
  place_port_row east [dict get $east_groups $band] $low $high $side_pin_layers
}

# South edge: core_clk at the middle with the other clock and the resets beside it, the AXI ports
# on either side, and the scan ports outside them. The AXI and scan spans are shares of half the
# edge, so that they follow the outline.
set middle [expr {$die_width / 2}]
set half [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $south_pin_layer -location [list $middle 0] -force_to_die_boundary
place_port_row south {cfg_rst_n cfg_clk} [expr {$middle - 3}] [expr {$middle - 0.5}] $south_pin_layer
place_port_row south {core_rst_n} [expr {$middle + 0.5}] [expr {$middle + 3}] $south_pin_layer
place_port_row south {axi_aw* axi_w* axi_b*} [expr {$middle - 0.535 * $half}] [expr {$middle - 0.035 * $half}] \
  $south_pin_layer
place_port_row south {axi_ar* axi_r*} [expr {$middle + 0.035 * $half}] [expr {$middle + 0.535 * $half}] \
  $south_pin_layer
place_port_row south {scan_en scan_in*} [expr {$middle - 0.8 * $half}] [expr {$middle - 0.555 * $half}] \
  $south_pin_layer
place_port_row south {scan_out*} [expr {$middle + 0.555 * $half}] [expr {$middle + 0.8 * $half}] $south_pin_layer

# POWER GRID
# M9 straps carry both supplies, with an M8 and M9 ring in the core margin, and via stacks run from
# them to the M2 rails and to the SRAMs' M4 supply pins. There are no M8 straps, because a
# horizontal strap of one net would stop the other net's stacks and leave the rails under it
# floating. Every cut of a stack takes one pitch that the kit's deck accepts on V2 to V8, so each
# landing stays one shape; cuts split at the V6 spacing left M6 landings 32 nm apart.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths [list $ring_width $ring_width] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# No strap may stand over the pin edge of an SRAM, because the stacks to its supply pins would then
# crowd the router's way into the signal pins there. Of the strap offsets within one step, the one
# farthest from every pin edge is taken.
set strap_step [expr {$strap_pitch / 2}]
set pin_edges {}
dict for {owner slot} $placed {
  lassign $slot column x
  set pin_x [expr {[lindex [dict get $columns $column] 1] eq "MY" ? $x + $sram_width : $x}]
  lappend pin_edges [expr {$pin_x - $core_left}]
}
set strap_offset ""
for {set trial 0} {$trial < round($strap_step * 100)} {incr trial} {
  set offset [expr {$strap_width / 2 + $trial / 100.0}]
  set clearance $strap_step
  foreach edge [lsort -unique $pin_edges] {
    set phase [expr {fmod($edge - $offset + 10 * $strap_step, $strap_step)}]
    set clearance [expr {min($clearance, $phase, $strap_step - $phase)}]
  }
  if {$strap_offset eq "" || $clearance > $best_clearance + 0.005} {
    set strap_offset $offset
    set best_clearance $clearance
  }
}
puts [format "floorplan: M9 straps from %.2f um, %.2f um clear of the SRAM pin edges" $strap_offset $best_clearance]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_cuts -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M9} -max_columns $stack_cuts -cut_pitch $stack_cut_pitch
pdngen

# CHECKS
check_macros
check_supplies
save_stage 1_floorplan
