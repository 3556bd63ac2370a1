source flow/settings.tcl
source flow/tech.tcl

read_db $build_dir/pdn.odb
apply_dont_use
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# Any warning while the SDC is read (a name that matches nothing, above all) stops the flow here.
tee -variable sdc_log "read_sdc $sdc_file"
source $flow_constraints
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend failures "sdc: $line"
  }
}

# MACROS
# Every SRAM must be fixed, inside the core, on the manufacturing grid, upright as a strip and clear of
# the other macros and of every placement blockage.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $sram_orientations} {
    lappend failures "macro $name stands in [$inst getOrient], not one of $sram_orientations"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend failures "macro $name overlaps the placement blockage at [$area xMin] [$area yMin]"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr floating
      if {$floating <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
    lappend failures "grid $net: $message"
  }
}

# ENDPOINTS BEFORE STITCHING
# Scan inputs of the flops float until the chains are stitched below, so only they may be unconstrained here.
tee -variable setup_log "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
set setup_lines [lsearch -all -inline -not -regexp [split [string trim $setup_log] \n] {/SC[DE]$|unconstrained endpoints}]
if {[llength $setup_lines]} {
  lappend failures "check_setup before stitching: [lrange $setup_lines 0 9]"
}

proc stop_on {failures} {
  set report [open $::report_dir/gpl_gates.txt w]
  puts $report [expr {[llength $failures] ? [join $failures \n] : "all gates passed"}]
  close $report
  if {[llength $failures]} {
    puts [join $failures \n]
    error "[llength $failures] gate failures, listed in $::report_dir/gpl_gates.txt"
  }
}
stop_on $failures

# GLOBAL PLACEMENT
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
global_placement -density $place_density -timing_driven -routability_driven \
  -routability_target_rc_metric $routability_target -pad_left $place_pad -pad_right $place_pad \
  -keep_resize_below_overflow $keep_resize_overflow

# SCAN STITCHING
source flow/stitch.tcl

# LEGALIZATION
# Global placement leaves cells overlapping each other and the keep-out's edges, so the stage hands on a legal
# database that the floorplan check and the early sign-off can read.
set_placement_padding -global -left $legalize_pad -right $legalize_pad
if {[catch {detailed_placement -max_displacement $legalize_displacement} message]} {
  write_db $build_dir/gpl_unlegalized.odb
  error "$message; the globally placed database is $build_dir/gpl_unlegalized.odb"
}
check_placement

# CONSTRAINED ENDPOINTS
# With the chains stitched, every endpoint must be constrained: check_setup reports nothing at all.
tee -file $report_dir/check_setup.txt -variable setup_log \
  "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks"
if {[string trim $setup_log] ne ""} {
  lappend failures "check_setup: [llength [split [string trim $setup_log] \n]] lines in $report_dir/check_setup.txt"
}
stop_on $failures

write_db $build_dir/gpl.odb
