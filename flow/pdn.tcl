source flow/settings.tcl
source flow/tech.tcl

read_db $build_dir/scan.odb
apply_dont_use

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 straps alternate VDD and VSS every half pitch, and the pitch divides the SRAM pair pitch. A VDD strap is
# centred on the 38.8 um VDD! band at the pin edge of each west strip. One pitch on it falls in the channel and two
# on the east strip's VDD! band (the outer strips stand where a neighbouring pair's strip would), with VSS straps between, because the channel rows reach the grid only inside their
# channel and the short VDD! pins only under a strap of their own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# West strips (pins on their east edge) repeat at the pair pitch along the band, the outer east one included.
set west_strips [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq [lindex $sram_orientations 0]
        ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]
set pair_start [expr {double([lindex $west_strips 0 0]) / $dbu}]
set pair_pitch [expr {double([lindex $west_strips 1 0]) / $dbu - $pair_start}]
set channel_x1 [expr {double([[[lindex $west_strips 0 1] getBBox] xMax]) / $dbu}]
set vdd_band 38.8
set topmetal1_strap_pitch [expr {round(200.0 * $pair_pitch / $topmetal1_straps_per_sram_pair) / 200.0}]
set core_x1 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set vdd_centre [expr {$channel_x1 - $vdd_band / 2}]
set topmetal1_offset [expr {round(200.0 * fmod($vdd_centre - $core_x1, $topmetal1_strap_pitch)) / 200.0}]
puts "TopMetal1 straps: pitch $topmetal1_strap_pitch um, first VDD [expr {$core_x1 + $topmetal1_offset}] um"

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -spacing [expr {$topmetal1_strap_pitch / 2 - $topmetal1_strap_width}] -offset $topmetal1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps run parallel to the rails, so each one is centred in a row, clear of both rails. A strap over a
# rail blocks that rail's via stacks to TopMetal1 (PDN-0179), or shorts them when built in a grid of its own.
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}] -offset $metal5_strap_offset
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Turned R90, the SRAM supply pins run east to west on Metal4, parallel to Metal5, so they join only by via stacks
# from the TopMetal1 straps above them. Full via arrays left Metal5 pads of 2.2 x 2.8 um at every crossing, which
# took more than half the Metal5 tracks over the strips, the only layer that signals can cross them on. Single cuts
# leave pads of about 0.6 um.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1

pdngen

# CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

write_db $build_dir/pdn.odb
