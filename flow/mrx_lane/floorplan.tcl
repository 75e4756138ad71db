# ----------------------------------------------------------------------------
# floorplan.tcl : lane outline, pins, taps and power grid
# ----------------------------------------------------------------------------

set block     mrx_lane
set build_dir build/$block

source flow/lib/platform.tcl
source flow/lib/checks.tcl
source flow/lib/save.tcl
source flow/$block/setup.tcl

set_thread_count 4

# ============================================================================
# Netlist and constraints
# ============================================================================

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

set corners {ss}
source flow/lib/corners.tcl

read_verilog $build_dir/1_synth.v
link_design $block

source flow/lib/scan.tcl

read_constraints $sdc_files
check_constrained

# ============================================================================
# Outline
# ============================================================================

# Cell area after scan
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core and die
set core_area   [expr {$cell_area * $placement_growth / $utilization}]
set core_width  [expr {ceil(sqrt($core_area / $aspect_ratio) / $width_step) * $width_step}]
set core_height [expr {ceil($core_area / $core_width / $height_step) * $height_step}]
set die_width   [expr {$margin_west + $core_width + $margin_east}]
set die_height  [expr {$margin_south + $core_height + $margin_north}]
puts [format "floorplan: cell area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_west $margin_south \
                   [expr {$margin_west + $core_width}] [expr {$margin_south + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# One tie cell for each tied pin
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# ============================================================================
# Pins
# ============================================================================

# Pins are spread evenly along the core's height, each centred on an M4
# track so that the router reaches it from M4 as well as M5.
set m4_grid     [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks   [$m4_grid getGridY]
set m4_first    [lindex $m4_tracks 0]
set m4_pitch    [expr {[lindex $m4_tracks 1] - $m4_first}]

# Pin order by edge
set west_names {}
foreach pattern $west_ports {
  lappend west_names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

set east_names {}
foreach pattern [concat $east_ports *] {
  foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
    if {$name ni [concat $west_names $east_names $west_clock $east_clock]} {
      lappend east_names $name
    }
  }
}

# Pin positions
set core_bottom $margin_south
set core_top    [expr {$margin_south + $core_height}]
foreach {edge x clock names} [list \
    west [expr {[lindex $pin_size 0] / 2}]               $west_clock $west_names \
    east [expr {$die_width - [lindex $pin_size 0] / 2}]  $east_clock $east_names] {
  set ordered [linsert $names [expr {[llength $names] / 2}] $clock]
  set pitch   [expr {($core_top - $core_bottom) / [llength $ordered]}]
  set index 0
  foreach port $ordered {
    set y     [expr {$core_bottom + ($index + 0.5) * $pitch}]
    set track [expr {round(($y * $dbu - $m4_first) / $m4_pitch)}]
    set y     [expr {double([lindex $m4_tracks $track]) / $dbu}]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -pin_size $pin_size
    incr index
  }
  puts "floorplan: [llength $ordered] pins on the $edge edge at [format %.3f $pitch] um"
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell

# ============================================================================
# Power grid
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer

# Rails and straps
add_pdn_stripe -grid lane -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid lane -layer M4 -width $m4_strap_width -spacing $m4_strap_spacing \
  -pitch $m4_strap_pitch -offset $m4_strap_offset -snap_to_grid
add_pdn_stripe -grid lane -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset

# Vias
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M4 M5}

pdngen

# Checks
check_supplies -floorplanning
check_macros $macro_orients

save_stage 2_floorplan
