source flow/settings.tcl
source flow/tech.tcl
source flow/back_end_settings.tcl

# Endpoints that fail setup on extraction of the routed database, before any post-route repair, as the ECO stage
# lists them. Each must have failed its setup margin at global route too.
set failing_file [expr {[info exists ::env(FAILING_FILE)] ? $::env(FAILING_FILE) : "$backend_reports/eco_setup_failing_before.tsv"}]
set database [expr {[info exists ::env(MARGIN_DB)] ? $::env(MARGIN_DB) : "$build_dir/grt.odb"}]
foreach file [list $failing_file $database] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
set failing {}
set channel [open $failing_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^(\S+)\t(-?[0-9.]+)$} $line -> endpoint slack]} {
    error "unparsed line in $failing_file: $line"
  }
  lappend failing $endpoint $slack
}
close $channel

# GLOBAL ROUTE TIMING
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
if {![grt::have_routes]} {
  error "$database holds no global route"
}
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en test_mode}]

set escapes {}
foreach {endpoint extracted} $failing {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
  }
  if {$pin eq ""} {
    error "endpoint $endpoint is not in $database"
  }
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  set estimated [sta::time_sta_ui [$path_end slack]]
  if {$estimated >= $setup_margin_grt} {
    lappend escapes [list $endpoint $estimated $extracted]
  }
}

# REPORT
set commit [string trim [exec git rev-parse --short HEAD]]
set report [open $backend_reports/margin_check.txt w]
puts $report "commit $commit, global route $database, extraction before the ECO $failing_file"
puts $report "setup margins: placement $setup_margin_place ns, clock tree $setup_margin_cts ns, global route $setup_margin_grt ns, ECO $eco_setup_margin ns"
puts $report "endpoints failing after extraction  [expr {[llength $failing] / 2}]"
puts $report "of them meeting the global route margin  [llength $escapes]"
foreach escape [lsort -real -index 2 $escapes] {
  lassign $escape endpoint estimated extracted
  puts $report [format "  %-70s global route %+.3f ns, extracted %+.3f ns" $endpoint $estimated $extracted]
}
close $report
puts [exec cat $backend_reports/margin_check.txt]
if {[llength $escapes]} {
  error "[llength $escapes] endpoints met the global route margin and fail after extraction"
}
