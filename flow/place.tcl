source flow/settings.tcl
source flow/tech.tcl
source flow/repair.tcl

read_db $build_dir/gpl.odb
apply_dont_use
read_sdc $sdc_file
source $flow_constraints
source $rc_script
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set block [ord::get_db_block]

set placed_cells {}
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}

# CLOCK GATE CLONES
# A gate in front of 66 to 176 registers heads a subtree of three or four levels, so its clock arrived 1.6 to
# 2.0 ns before its registers' clock and its enable lost that time. Each gate is cloned until no copy drives more
# than the fanout limit or spans more than clock_gate_span, with the registers split by position and every copy
# placed among its own registers. Without the span limit the copies of one gate held registers up to 900 um apart,
# and 59 register clock pins broke the slew limit. At 100 um there were 5,465 copies. At 200 um a copy's
# wire comes to about 100 fF, which its sg13g2_buf_8 drives in about 0.12 ns at the slow corner.
proc split_by_position {pins limit span} {
  set count [llength $pins]
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && max($width, $height) <= $span} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [split_by_position [lrange $sorted 0 $first-1] $limit $span] \
    [split_by_position [lrange $sorted $first end] $limit $span]]
}

set gates [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $clock_gate_master ? $inst : [continue]}
}]
set clones 0
foreach gate $gates {
  set output_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_by_position $pins $clock_gate_fanout [expr {round($clock_gate_span * [$block getDbUnitsPerMicron])}]] {
    set xs [lmap pin $group {lindex $pin 1}]
    set ys [lmap pin $group {lindex $pin 2}]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output_net getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach pin $group {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "[llength $gates] clock gates, $clones copies added"
global_connect
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
repair_design

# CHANNEL FENCES
# The fences kept other logic out of the SRAM channels during global placement. Repair and the clock tree may
# buffer inside them, so they go now. Until the spreading below, their cells stay in place and the channels are
# blocked, since incremental placement with fences left every cell where it stood.
set channel_cells {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend channel_cells $inst
    }
  }
  odb::dbGroup_destroy $group
}
# An outer channel, which has a strip on one side only, stays open to the spreading. After the clock tree of closure
# run U the east corner's rows beside the east one were 93 to 103% full and the channel's own rows 3 to 20%, and the
# global route stage's legalisations moved cells there up to 314 um.
set dbu [$block getDbUnitsPerMicron]
set tolerance [expr {10 * $dbu}]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set channel_blockages {}
set open_channels 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set west 0
    set east 0
    foreach sram $srams {
      if {abs([$sram xMax] - [$box xMin]) <= $tolerance} { set west 1 }
      if {abs([$sram xMin] - [$box xMax]) <= $tolerance} { set east 1 }
    }
    if {$west && $east} {
      lappend channel_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      incr open_channels
    }
  }
  odb::dbRegion_destroy $region
}
puts "channels blocked during spreading: [llength $channel_blockages], open: $open_channels"
if {[llength $channel_blockages] == 0} {
  error "no channel between two strips found"
}
# Partial blockages hold part of each box's sites empty during the spreading only, so that the cells that the clock
# tree, the global route stage's repairs and its antenna diodes add later find room near their nets.
foreach limit $spread_limit_boxes {
  lassign $limit x1 y1 x2 y2 max_density
  set x1 [expr {max(round($x1 * $dbu), [[$block getCoreArea] xMin])}]
  set y1 [expr {max(round($y1 * $dbu), [[$block getCoreArea] yMin])}]
  set x2 [expr {min(round($x2 * $dbu), [[$block getCoreArea] xMax])}]
  set y2 [expr {min(round($y2 * $dbu), [[$block getCoreArea] yMax])}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $max_density
  lappend channel_blockages $blockage
  puts "spreading limited to $max_density% of the sites in [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] um"
}

# SPREADING
# Clock gate copies and electrical repair added 17 to 20% of the row area around the configuration unit on run T's
# placement, against 4 to 8% elsewhere, and those rows were 95% full after the clock tree. An incremental global
# placement places the added cells and then spreads every cell. It does nothing when all cells are placed, so the
# added ones are taken up first.
foreach inst [$block getInsts] {
  if {![dict exists $placed_cells [$inst getName]]} {
    $inst setPlacementStatus UNPLACED
  }
}
global_placement -incremental -density $place_density -timing_driven -routability_driven \
  -routability_target_rc_metric $routability_target -pad_left $place_pad -pad_right $place_pad \
  -keep_resize_below_overflow $keep_resize_overflow -overflow $spread_overflow
foreach inst $channel_cells {
  $inst setPlacementStatus PLACED
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
repair_design

set_placement_padding -global -left $legalize_pad -right $legalize_pad
detailed_placement -max_displacement $legalize_displacement

# SETUP REPAIR
# After the rebuffer chains are taken out, a second pass may size and swap but not buffer, so that it cannot
# build them again.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_place -repair_tns $repair_tns_percent
if {[remove_rebuffer_chains]} {
  repair_design
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin_place -repair_tns $repair_tns_percent -skip_buffering
}
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/place.odb

# REPORTS
# Setup is read in mode func, with scan and test mode held off as sign-off holds them.
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set timing_report $report_dir/place_timing.txt
tee -file $timing_report "report_worst_slack -max -digits 3"
tee -file $timing_report -append "report_tns -max -digits 3"
tee -file $timing_report -append "report_worst_slack -min -digits 3"
tee -file $timing_report -append "report_tns -min -digits 3"
tee -file $timing_report -append "report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded"
tee -file $timing_report -append "report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded"
tee -file $report_dir/place_design.txt "report_design_area"
tee -file $report_dir/place_design.txt -append "report_cell_usage"

# PICTURE
# Qt draws without a display only on its offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 3 -display_option {Layers/* false} -display_option {Nets/* false} $report_dir/placed.png
