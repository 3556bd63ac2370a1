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
# TopMetal1 straps alternate every half pitch. At this pitch a VDD and a VSS strap fall inside every SRAM channel
# and across the 38.8 um VDD! band of every strip, wherever the strips stand.
set topmetal1_spacing [expr {$topmetal1_strap_pitch / 2 - $topmetal1_strap_width}]
set topmetal1_offset [expr {$topmetal1_strap_pitch / 4}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -spacing $topmetal1_spacing -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps run parallel to the rails, so each one is centred in a row, clear of both rails. A strap over a
# rail blocks that rail's via stacks to TopMetal1 (PDN-0179), or shorts them when built in a grid of its own.
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}] -offset $metal5_strap_offset
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Turned R90, the SRAM supply pins run east to west on Metal4, parallel to Metal5, so they join only by via stacks
# from the TopMetal1 straps above them. A pin every 5.6 um meets a strap every 17.1 um. Full via arrays left Metal5
# pads of 2.2 x 2.8 um at every crossing, which took more than half the Metal5 tracks over the strips, the only
# layer that signals can cross them on. Single cuts leave pads of about 0.6 um and still give each SRAM several
# hundred cuts a net.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1} -max_rows 1 -max_columns 1

pdngen

# CONNECTIVITY
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

write_db $build_dir/pdn.odb
