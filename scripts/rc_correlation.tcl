source flow/settings.tcl
source flow/tech.tcl
source flow/back_end_settings.tcl

set database [expr {[info exists ::env(CORRELATION_DB)] ? $::env(CORRELATION_DB) : "$build_dir/final.odb"}]
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
if {![grt::have_routes] || ![design_is_routed]} {
  error "$database needs both its global route and its detailed routing"
}
set tech [ord::get_db_tech]
set scene [sta::find_scene slow]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer getName] in $track_layers} {
    # The routers' per-layer lengths are indexed by the technology's layer number, cut layers included.
    lappend layers [$layer getNumber] [$layer getName]
  }
}

# Signal and clock nets with wiring, as STA nets.
set nets {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {SIGNAL CLOCK} && [$db_net getWire] ne "NULL"} {
    lappend nets $net
  }
}

# Wire capacitance and resistance of every net, and the arrival at each given endpoint, under the present parasitics.
proc record_parasitics {nets endpoints} {
  set record {}
  foreach net $nets {
    dict set record net [get_full_name $net] [list [$net wire_capacitance $::scene max] \
      [rsz::sum_parasitic_network_resist $net]]
  }
  foreach {endpoint pin} $endpoints {
    set path_end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    dict set record path $endpoint [sta::time_sta_ui [$path_end data_arrival_time]]
  }
  return $record
}

# Least-squares fit of one value per layer, by the normal equations: rows are lists of per-layer lengths.
proc fit_per_layer {rows targets} {
  set size [llength [lindex $rows 0]]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach row $rows target $targets {
    for {set i 0} {$i < $size} {incr i} {
      set matrix($i,$size) [expr {$matrix($i,$size) + [lindex $row $i] * $target}]
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $row $i] * [lindex $row $j]}]
      }
    }
  }
  # A layer that no net uses (Metal1 carries no signal wire here) has an empty row and column; it is fitted to 0.
  for {set i 0} {$i < $size} {incr i} {
    if {$matrix($i,$i) == 0.0} {
      set matrix($i,$i) 1.0
      set matrix($i,$size) 0.0
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    if {abs($matrix($i,$i)) < 1e-30} {
      return [lrepeat $size 0.0]
    }
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} continue
      set factor [expr {$matrix($k,$i) / $matrix($i,$i)}]
      for {set j $i} {$j <= $size} {incr j} {
        set matrix($k,$j) [expr {$matrix($k,$j) - $factor * $matrix($i,$j)}]
      }
    }
  }
  set values {}
  for {set i 0} {$i < $size} {incr i} {
    lappend values [expr {$matrix($i,$size) / $matrix($i,$i)}]
  }
  return $values
}

# GLOBAL-ROUTE ESTIMATE
estimate_parasitics -global_routing
set endpoints {}
# The path list holds the worst paths of every path group, so the worst endpoints over all groups are taken from it.
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count $correlation_paths -endpoint_path_count 1 \
    -sort_by_slack] 0 [expr {$correlation_paths - 1}]] {
  lappend endpoints [get_full_name [$path_end pin]] [$path_end pin]
}
set estimate [record_parasitics $nets $endpoints]

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $backend_reports/rc_correlation_nominal.spef
read_spef $backend_reports/rc_correlation_nominal.spef
set nominal [record_parasitics $nets $endpoints]
set slow_scale [dict get $rcx_capacitance_scale slow]
adjust_rc -res_factor 1.0 -cc_factor $slow_scale -gndc_factor $slow_scale
write_spef $backend_reports/rc_correlation_slow.spef
read_spef $backend_reports/rc_correlation_slow.spef
set extracted_slow [record_parasitics $nets $endpoints]

# PER LAYER
# Each net's extracted wire capacitance, and the resistance of its two-pin nets, are fitted to its global-route
# length on each layer. Via capacitance and resistance fall into the layers' figures.
set rows {}
set capacitances {}
set two_pin_rows {}
set resistances {}
foreach {number name} $layers {
  dict set global_lengths $name 0.0
  dict set routed_lengths $name 0.0
}
foreach net $nets {
  set db_net [sta::sta_to_db_net $net]
  set global [grt::route_layer_lengths $db_net]
  set routed [drt::route_layer_lengths [$db_net getWire]]
  set row {}
  foreach {number name} $layers {
    set length [ord::dbu_to_microns [lindex $global $number]]
    lappend row $length
    dict set global_lengths $name [expr {[dict get $global_lengths $name] + $length}]
    dict set routed_lengths $name [expr {[dict get $routed_lengths $name] + [ord::dbu_to_microns [lindex $routed $number]]}]
  }
  lassign [dict get $nominal net [get_full_name $net]] capacitance resistance
  lappend rows $row
  lappend capacitances [expr {$capacitance * 1e12}]
  if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] == 2 && $resistance > 0} {
    lappend two_pin_rows $row
    lappend resistances $resistance
  }
}
set fitted_capacitance [fit_per_layer $rows $capacitances]
set fitted_resistance [fit_per_layer $two_pin_rows $resistances]

# TOTALS
proc totals {record} {
  set capacitance 0.0
  dict for {name values} [dict get $record net] {
    set capacitance [expr {$capacitance + [lindex $values 0]}]
  }
  return [expr {$capacitance * 1e12}]
}

# TABLE
# The estimate's per-layer values are those that the placement and routing stages read, at the nominal rules.
set capacitance_unit [sta::capacitance_ui_sta 1.0]
set resistance_unit [sta::resistance_ui_sta 1.0]
set report [open $backend_reports/rc_correlation.txt w]
puts $report "database $database"
puts $report "nets [llength $nets], two-pin nets in the resistance fit [llength $resistances]"
puts $report ""
puts $report [format "%-8s %14s %14s %16s %16s %14s %14s" layer "global um" "routed um" "estimate pF/um" "fitted pF/um" "estimate ohm/um" "fitted ohm/um"]
set index 0
foreach {number name} $layers {
  lassign [dict get $layer_rc $name] estimate_resistance estimate_capacitance
  puts $report [format "%-8s %14.0f %14.0f %16.3e %16.3e %14.3e %14.3e" $name [dict get $global_lengths $name] \
    [dict get $routed_lengths $name] [expr {$estimate_capacitance * $capacitance_unit * 1e12}] \
    [lindex $fitted_capacitance $index] [expr {$estimate_resistance * $resistance_unit}] [lindex $fitted_resistance $index]]
  incr index
}
puts $report ""
set estimated_total [totals $estimate]
puts $report [format "%-44s %12.3f pF" "total wire capacitance, global-route estimate" $estimated_total]
foreach {label record} [list "extracted, nominal rules" $nominal "extracted, slow corner scale" $extracted_slow] {
  set total [totals $record]
  puts $report [format "%-44s %12.3f pF  estimate %+6.1f %%" "total wire capacitance, $label" $total \
    [expr {100.0 * ($estimated_total - $total) / $total}]]
}
puts $report ""
puts $report "$correlation_paths worst setup endpoints at the slow corner, data arrival in ns"
puts $report [format "%-60s %10s %10s %8s %10s %8s" endpoint estimate nominal error "slow RC" error]
foreach {label record} [list nominal $nominal slow $extracted_slow] {
  set within($label) 0
  set sum($label) 0.0
  set worst($label) 0.0
}
foreach {endpoint pin} $endpoints {
  set estimated [dict get $estimate path $endpoint]
  set line [format "%-60s %10.3f" $endpoint $estimated]
  foreach label {nominal slow} record [list $nominal $extracted_slow] {
    set extracted [dict get $record path $endpoint]
    set error [expr {100.0 * ($estimated - $extracted) / $extracted}]
    append line [format " %10.3f %+7.1f%%" $extracted $error]
    if {abs($error) <= 5.0} {
      incr within($label)
    }
    set sum($label) [expr {$sum($label) + $error}]
    set worst($label) [expr {abs($error) > abs($worst($label)) ? $error : $worst($label)}]
  }
  puts $report $line
}
foreach label {nominal slow} {
  puts $report [format "against %-8s mean error %+6.2f %%, worst %+6.2f %%, within 5 %%: %d of %d" $label \
    [expr {$sum($label) / ([llength $endpoints] / 2)}] $worst($label) $within($label) [expr {[llength $endpoints] / 2}]]
}

# VERDICT
# The requirement holds the global-route estimate to 5% of the extraction after detailed routing, on each of the
# worst setup paths (arrival at the endpoint, slow corner, against the slow SPEF) and in total net capacitance.
set slow_total [totals $extracted_slow]
set capacitance_error [expr {100.0 * ($estimated_total - $slow_total) / $slow_total}]
set paths [expr {[llength $endpoints] / 2}]
set failures {}
if {abs($capacitance_error) > 5.0} {
  lappend failures [format "total capacitance %+.1f %%" $capacitance_error]
}
if {$within(slow) < $paths} {
  lappend failures "[expr {$paths - $within(slow)}] of $paths paths outside 5 %"
}
set commit [string trim [exec git rev-parse --short HEAD]]
puts $report ""
puts $report [format "commit %s: total capacitance %+.1f %%, paths within 5 %%: %d of %d, worst %+.1f %%: %s" $commit \
  $capacitance_error $within(slow) $paths $worst(slow) [expr {[llength $failures] ? "FAIL" : "PASS"}]]
close $report
puts [exec head -n 12 $backend_reports/rc_correlation.txt]
puts [exec tail -n 4 $backend_reports/rc_correlation.txt]
if {[llength $failures]} {
  error "RC correlation misses: [join $failures {, }]"
}
