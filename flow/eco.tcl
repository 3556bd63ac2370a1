source flow/settings.tcl
source flow/tech.tcl
source flow/back_end_settings.tcl

read_db $build_dir/fill.odb
apply_dont_use
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction is used where it exists, so that the repair sees the slack that sign-off reports.
# Its SPEF may use '|' as the divider, because the flat layout has slashes inside names.
set signoff_spefs {}
foreach corner [dict keys $corner_libs] {
  set found [glob -nocomplain $signoff_parasitics/${corner}_*.spef]
  if {[llength $found] == 1} {
    dict set signoff_spefs $corner [lindex $found 0]
  }
}
if {[dict size $signoff_spefs] == [dict size $corner_libs]} {
  dict for {corner spef} $signoff_spefs {
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0 && ![string match "\*D_NET*" $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $channel
    sta::set_path_divider $divider
    read_spef -corner $corner $spef
    sta::set_path_divider /
  }
  set parasitics "sign-off SPEF [join [dict values $signoff_spefs] {, }]"
} else {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
}
puts "ECO parasitics: $parasitics"

proc worst_slacks {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}
lassign [worst_slacks] setup_before hold_before

# The master and place of each instance, to find what the edits changed.
proc placement_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

# The pins of each net, to find the nets whose wiring no longer fits.
proc connection_record {} {
  set record {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set record [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $record
}

# EDITS
remove_fillers
set placed_before [placement_record]
set connected_before [connection_record]
global_route -start_incremental

repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# repair_timing -hold can leave a few endpoints short (RSZ-0064). Each gets a delay cell at its own pin.
unset_dont_use $eco_delay_cell
set index 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
  set pin [get_full_name [$path_end pin]]
  insert_buffer -buffer_cell $eco_delay_cell -load_pins [list $pin] \
    -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
  incr index
}
apply_dont_use
set delay_cells_added $index

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The router does not reroute a net whose pins moved or changed unless its old wiring is gone.
set placed_after [placement_record]
set connected_after [connection_record]
set moved {}
dict for {name record} $placed_after {
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $record} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $connected_before $name] || [dict get $connected_before $name] ne [dict get $connected_after $name]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
global_route -end_incremental -congestion_report_file $backend_reports/eco_congestion.rpt
detailed_route \
  -droute_end_iter $drt_end_iteration -output_drc $backend_reports/eco_violations.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]

# FILL
filler_placement $filler_cells
check_placement -verbose
global_connect

write_db $build_dir/eco.odb

# RECORD
# Slack after the edits is read on global-route estimates for the changed nets; sign-off extracts it again.
estimate_parasitics -global_routing
lassign [worst_slacks] setup_after hold_after
set report [open $backend_reports/eco_summary.txt w]
puts $report "parasitics before the edits    $parasitics"
puts $report "setup slack before             [format %.3f $setup_before] ns"
puts $report "hold slack before              [format %.3f $hold_before] ns"
puts $report "delay cells at single pins     $delay_cells_added"
puts $report "cells moved, added or resized  [dict size $moved]"
puts $report "nets rerouted                  $touched"
puts $report "router violations              $violations"
puts $report "setup slack after, estimated   [format %.3f $setup_after] ns"
puts $report "hold slack after, estimated    [format %.3f $hold_after] ns"
close $report
puts [exec cat $backend_reports/eco_summary.txt]
