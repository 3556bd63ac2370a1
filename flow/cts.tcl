source flow/settings.tcl
source flow/tech.tcl
source flow/back_end_settings.tcl
source flow/repair.tcl

read_db $build_dir/place.odb
apply_dont_use
read_sdc $sdc_file
source $flow_constraints
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]

# The cell driving a net, or an empty string for a port or a floating net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The registers that capture an SRAM's read data, found from A_DOUT through any repair buffers.
proc capture_registers {sram} {
  set registers {}
  set pending {}
  foreach iterm [$sram getITerms] {
    if {[string match "${::sram_read_pin}*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  return [lsort -unique $registers]
}

# The latest slow-corner arrival at the registers and SRAMs below a clock net. The loads of every net are kept
# in trim_loads as {instance pins latest}, and registers wired to a net that also drives subtrees form one load.
proc latest_arrival {net} {
  set tree_masters [concat $::clock_buffers $::clock_inverters $::clock_gate_master]
  set latest -1e9
  set loads {}
  set registers {}
  set registers_latest -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {[[$inst getMaster] getName] in $tree_masters} {
      if {[[$inst getFirstOutput] getNet] eq "NULL"} continue
      set below [latest_arrival [[$inst getFirstOutput] getNet]]
      lappend loads [list $inst $pin $below]
    } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      set below [get_property $pin arrival_max_rise]
      lappend ::trim_arrivals $below
      lappend registers $pin
      set registers_latest [expr {max($registers_latest, $below)}]
    } else {
      continue
    }
    set latest [expr {max($latest, $below)}]
  }
  if {[llength $registers] && [llength $loads]} {
    lappend loads [list "" $registers $registers_latest]
  }
  dict set ::trim_loads [$net getName] $loads
  return $latest
}

# Chains of trim buffers in front of every load whose latest sink is early against the target. A chain delays
# the whole subtree, so it counts towards the loads below it.
proc delay_early_loads {net added target delay} {
  foreach load [dict get $::trim_loads [$net getName]] {
    lassign $load inst pins latest
    if {$latest < 0} continue
    set count [expr {max(0, int(floor(($target - $latest - $added) / $delay)))}]
    set location {}
    if {$inst ne ""} {
      lassign [$inst getLocation] x y
      set location [list -location [list [expr {double($x) / [$::block getDbUnitsPerMicron]}] \
        [expr {double($y) / [$::block getDbUnitsPerMicron]}]]]
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::clock_trim_cell -load_pins $pins {*}$location -buffer_name clktrim -net_name clktrim_net
      incr ::trim_count
    }
    if {$inst ne ""} {
      delay_early_loads [[$inst getFirstOutput] getNet] [expr {$added + $count * $delay}] $target $delay
    }
  }
}

# SRAM CLOCK PINS
# Left on the net, the SRAMs would get a macro tree of their own, clocked well apart from the registers that
# capture their read data. Their clock pins leave the net for the build and join a leaf of the register tree
# beside them afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm $sram_clock_pin] disconnect
  }
}

# TREE
# Dummy loads are left out, because the builder makes them of inverters that are not on the clock list. The tree is
# built on the root nets only, so that each clock gate copy drives its registers directly. Left to itself, the
# builder put three buffers in two levels under every copy, 5,200 in all, and the gates' clock arrived 1.2 ns early.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr $clock_ndr -repair_clock_nets \
  -dont_use_dummy_load -clk_nets {clk time_clk}

# Leaves of the free-running tree are nets driven by a clock buffer that reach register clock pins without a
# gate. Each SRAM joins the nearest leaf that still has room under the fanout limit.
set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $clock_buffers} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne $clock_gate_master} {
      incr sinks
    }
  }
  set driver [net_driver $net]
  if {$sinks && $driver ne "" && [[$driver getMaster] getName] in $clock_buffers} {
    dict set leaves $net [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  }
}
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  dict for {net fanout} $leaves {
    if {$fanout >= $clock_cluster_size} continue
    lassign [[net_driver $net] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the clock tree has room for [$sram getName]"
  }
  $pin connect $best
  dict incr leaves $best
  puts "[$sram getName] clocked from [$best getName], [format %.0f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um away"
}

# GATE BUFFERS
# sg13g2_slgcp_1, the only gate with a test enable, took 1.3 ns to drive its eight registers directly, all of it
# lost by the enable path. Each copy therefore drives one clock buffer placed beside it.
set dbu [$block getDbUnitsPerMicron]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_master} continue
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $clock_gate_buffer -load_pins $pins -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name clkgatebuf -net_name clkgatebuf_net
}
foreach net [$block getNets] {
  if {[string match clkgatebuf_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}

# The sign-off limit on clock slew is 150 ps at the typical corner. The slow corner is held to its equivalent, so
# that repair splits the long leaf wires that broke it (289 ps at 96 register pins on the first routed run).
set_max_transition -clock_path $clock_max_slew [all_clocks]
repair_clock_nets

# FANOUT
# The builder's top level can drive more loads than the Liberty fanout limit (16 under the time_clk root on the
# first routed run). The loads of such a net are split by position under buffers of the driver's own cell, before
# the trim rebalances the tree.
set tree_nets {}
set pending [lmap port {clk time_clk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      lappend pending [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set split_nets 0
foreach net $tree_nets {
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMaster] getName] ni $clock_buffers} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"] $x $y]
    }
  }
  if {[llength $loads] <= $clock_cluster_size} continue
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + $clock_cluster_size - 1) / $clock_cluster_size}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name clksplit -net_name clksplit_net
  }
  incr split_nets
}
foreach net [$block getNets] {
  if {[string match clksplit_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "clock nets over the fanout limit split: $split_nets"
set_placement_padding -global -left $legalize_pad -right $legalize_pad
detailed_placement -max_displacement $legalize_displacement

# SKEW TRIM
# The builder balances gated and free subtrees on estimated delays, and once placed their registers still arrive
# 0.6 ns apart. Subtrees that are early against the target get chains of buffers in front of them, from the root
# down, and each pass assumes a shorter buffer delay than the one before, so that a chain seldom overshoots.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
source $flow_constraints
set trim_targets {}
foreach delay $clock_trim_delays {
  estimate_parasitics -placement
  foreach port {clk time_clk} {
    set root [[$block findBTerm $port] getNet]
    set trim_loads {}
    set trim_arrivals {}
    set trim_count 0
    latest_arrival $root
    if {![dict exists $trim_targets $port]} {
      set arrivals [lsort -real $trim_arrivals]
      dict set trim_targets $port [lindex $arrivals [expr {int($clock_trim_percentile * ([llength $arrivals] - 1))}]]
    }
    delay_early_loads $root 0.0 [dict get $trim_targets $port] $delay
    puts "$port trimmed to [format %.3f [dict get $trim_targets $port]] ns with $trim_count buffers of $delay ns"
  }
}
foreach net [$block getNets] {
  if {[string match clktrim_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement -max_displacement $legalize_displacement

# TREE CELLS
# Every buffer and inverter between a clock port and its sinks must come from the clock lists.
set tree_masters [concat $clock_buffers $clock_inverters]
set visited {}
set stray {}
set pending {}
foreach port {clk time_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $clock_gate_master || $master in $tree_masters} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend pending [$pin getNet]
        }
      }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend stray "[$inst getName] ($master)"
    }
  }
}
if {[llength $stray]} {
  error "[llength $stray] clock tree cells outside the clock lists: [lrange $stray 0 9]"
}

# PORT BUDGETS AFTER THE TREE
# The SDC counts port delays from the mean register arrival, which the trim has moved, so it is read again.
read_sdc $sdc_file
source $flow_constraints
estimate_parasitics -placement

# SETUP REPAIR
# Repair covers every failing endpoint (back-end settings). Setup is repaired in functional mode. With the test pins free,
# scan_en's input budget counts from clk's mean arrival of 3.5 ns, and its paths into the time_clk flops then
# became the worst endpoint (-3.9 ns) although shift runs at 25 MHz. Hold is repaired with the test pins free, so
# that shift paths are covered.
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns $repair_tns_percent_cts
detailed_placement -max_displacement $legalize_displacement

# HOLD REPAIR
# Legalising the hold cells moves their neighbours, by hundreds of microns where rows are full, so setup is
# repaired once more afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_hold $hold_margin
detailed_placement -max_displacement $legalize_displacement
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns $repair_tns_percent_cts
if {[remove_rebuffer_chains]} {
  repair_design
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin_cts -repair_tns $repair_tns_percent_cts -skip_buffering
}
unset_case_analysis [get_ports {scan_en test_mode}]
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
global_connect

write_db $build_dir/cts.odb

# REPORTS
# Timing is read in mode func, with scan and test mode held off as sign-off holds them.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set timing_report $backend_reports/cts_timing.txt
tee -file $timing_report "report_worst_slack -max -digits 3"
tee -file $timing_report -append "report_tns -max -digits 3"
tee -file $timing_report -append "report_worst_slack -min -digits 3"
tee -file $timing_report -append "report_tns -min -digits 3"
foreach corner {slow fast} {
  tee -file $timing_report -append "report_clock_skew -setup -scenes $corner -digits 3"
  tee -file $timing_report -append "report_clock_latency -scenes $corner -digits 3"
}
tee -file $timing_report -append "report_checks -path_delay max -group_path_count 5 -format full_clock_expanded"
tee -file $timing_report -append "report_checks -path_delay min -group_path_count 5 -format full_clock_expanded"

tee -file $backend_reports/cts_design.txt "report_design_area"
tee -file $backend_reports/cts_design.txt -append "report_cell_usage"

# SRAM CLOCK OFFSETS
# Each SRAM's clock arrival against the mean arrival at its capture registers, taking the latest arrival over
# the corners, which is the slow one's.
set report [open $backend_reports/cts_sram_clock.txt w]
puts $report [format "%-40s %12s %12s %12s" SRAM "A_CLK ns" "capture ns" "lead ns"]
foreach sram $srams {
  set arrivals {}
  foreach register [capture_registers $sram] {
    lappend arrivals [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
  }
  set sram_arrival [get_property [get_pins [$sram getName]/$sram_clock_pin] arrival_max_rise]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $report [format "%-40s %12.3f %12.3f %12.3f" [$sram getName] $sram_arrival $mean [expr {$mean - $sram_arrival}]]
}
close $report
puts [exec cat $backend_reports/cts_sram_clock.txt]
