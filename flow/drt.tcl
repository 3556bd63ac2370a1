source flow/settings.tcl
source flow/tech.tcl
source flow/back_end_settings.tcl

read_db $build_dir/grt.odb
apply_dont_use
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
if {![grt::have_routes]} {
  error "$build_dir/grt.odb holds no global route"
}

# DETAILED ROUTE
# A pass limit from make (ROUTE_PASSES) ends the route early, with its violations, and leaves out the antenna rounds.
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
  set drt_end_iteration [expr {$::env(ROUTE_PASSES) - 1}]
  set drt_antenna_rounds 0
}
# The routing layers come from set_routing_layers above; the router no longer takes them as arguments (DRT-0509).
set route_arguments [list -droute_end_iter $drt_end_iteration -output_drc $backend_reports/drt_violations.rpt \
  -output_maze $backend_reports/drt_maze.log -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# A diode round reruns the router's first passes on the changed nets, so the rounds are few.
for {set round 0} {$round < $drt_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route {*}$route_arguments
}
check_antennas -report_file $backend_reports/drt_antennas.txt
global_connect

write_db $build_dir/drt.odb

# REPORTS
set report [open $backend_reports/drt_summary.txt w]
puts $report "antenna rounds after routing  $round"
puts $report "nets with antenna violations  [check_antennas]"
puts $report "router violations             [drt::detailed_route_num_drvs]"
close $report
puts [exec cat $backend_reports/drt_summary.txt]
tee -file $backend_reports/drt_design.txt "report_design_area"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
