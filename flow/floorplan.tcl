source flow/settings.tcl
source flow/tech.tcl
file mkdir $report_dir

read_verilog $build_dir/synth.v
link_design $design
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# ABC leaves about one buffer for every logic cell; they are removed here and repair places its own later.
set buffers_before [llength [$block getInsts]]
remove_buffers
set buffers_removed [expr {$buffers_before - [llength [$block getInsts]]}]

# OUTLINE
# Utilization counts each flop at its scan twin's area, as it will be after scan replacement.
set db [ord::get_db]
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 8 || [[[lindex $srams 0] getMaster] getName] ne $sram_master} {
  error "expected eight $sram_master instances, found [llength $srams] blocks"
}

foreach lib [$db getLibs] {
  if {[set site [$lib findSite $row_site]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
lassign $core_box margin_x margin_y core_x core_y
set core_width [expr {$core_x - $margin_x}]
set core_height [expr {$core_y - $margin_y}]
initialize_floorplan -site $row_site -die_area [list 0 0 {*}$die_size] -core_area $core_box

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# KEEP-OUT
set keepout_x1 [expr {$margin_x + $keepout_x_fraction * $core_width - $keepout_size / 2}]
set keepout_y1 [expr {$margin_y + $keepout_y_fraction * $core_height - $keepout_size / 2}]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 [expr {$keepout_y1 + $keepout_size}]
set keepout_dbu [lmap value [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2] {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
set tech [$db getTech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Rows through the keep-out are split at its edges, so that no rail crosses it.
lassign $keepout_dbu cut_x1 cut_y1 cut_x2 cut_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} continue
  set name [$row getName]
  set row_site_db [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x_end [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x1 - $x0) / $step}]
  set east_start [expr {$x0 + (($cut_x2 - $x0 + $step - 1) / $step) * $step}]
  set east_sites [expr {($x_end - $east_start) / $step}]
  odb::dbRow_create $block ${name}_west $row_site_db $x0 $y0 $orient HORIZONTAL $west_sites $step
  odb::dbRow_create $block ${name}_east $row_site_db $east_start $y0 $orient HORIZONTAL $east_sites $step
}

# SRAM BAND
# Three face-to-face pairs stand in the middle of the south edge, and one single strip at each end of them faces
# outwards into the corner beside the band. A west strip (R90) has its pins on its east edge and an east strip
# (MXR90) on its west edge. The band therefore has five channels: three between the pairs' pin edges and the two
# corners, each of which opens onto an outer strip's pins. Strips stand back to back, 10 um apart, between them.
set srams [lmap entry [lsort -dictionary -index 0 [lmap inst $srams {list [$inst getName] $inst}]] {lindex $entry 1}]
set sram_master_db [[lindex $srams 0] getMaster]
set strip_width [expr {double([$sram_master_db getHeight]) / $dbu}]
set strip_height [expr {double([$sram_master_db getWidth]) / $dbu}]
set pair_width [expr {2 * $strip_width + $sram_channel}]
set band_width [expr {8 * $strip_width + 3 * $sram_channel + 4 * $sram_pair_gap}]
if {$band_width + 2 * $sram_channel > $core_width} {
  error "core width $core_width um leaves no room for a band of $band_width um and its outer channels"
}
proc place_strip {inst orientation x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# The band stands in the middle of the south edge, so that the read buses leave the channels close to the walker and
# both corners keep the same width.
set band_start [expr {$site_width * round(($margin_x + ($core_width - $band_width) / 2) / $site_width)}]
set band_end [expr {$band_start + $band_width}]
set band_top [expr {$margin_y + $strip_height}]
if {$band_top + $sram_keepout_clearance > $keepout_y1 && $band_end + $sram_keepout_clearance > $keepout_x1
    && $band_start - $sram_keepout_clearance < $keepout_x2} {
  error "the SRAM band comes within $sram_keepout_clearance um of the keep-out"
}
lassign $sram_orientations west_orientation east_orientation
# SRAM 0 faces west into the west corner.
place_strip [lindex $srams 0] $east_orientation $band_start $margin_y
set pair_starts {}
for {set pair 0} {$pair < 3} {incr pair} {
  set start [expr {$site_width * round(($band_start + $strip_width + $sram_pair_gap
                                        + $pair * ($pair_width + $sram_pair_gap)) / $site_width)}]
  lappend pair_starts $start
  place_strip [lindex $srams [expr {2 * $pair + 1}]] $west_orientation $start $margin_y
  place_strip [lindex $srams [expr {2 * $pair + 2}]] $east_orientation [expr {$start + $strip_width + $sram_channel}] \
    $margin_y
}
# SRAM 7 faces east into the east corner.
set last_start [expr {$site_width * round(($band_end - $strip_width) / $site_width)}]
place_strip [lindex $srams 7] $west_orientation $last_start $margin_y
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo

# Channels and the SRAMs whose pins open into each, west to east. The outer channels take the width of an inner one
# beside the outer strips' pin edges, inside the corners.
set channel_boxes [list [list [expr {$band_start - $sram_channel}] $band_start]]
set channel_srams [list [lrange $srams 0 0]]
for {set pair 0} {$pair < 3} {incr pair} {
  set start [lindex $pair_starts $pair]
  lappend channel_boxes [list [expr {$start + $strip_width}] [expr {$start + $strip_width + $sram_channel}]]
  lappend channel_srams [lrange $srams [expr {2 * $pair + 1}] [expr {2 * $pair + 2}]]
}
lappend channel_boxes [list $band_end [expr {$band_end + $sram_channel}]]
lappend channel_srams [lrange $srams 7 7]

# The strips block Metal1 to Metal4, so a cell between two strips' backs reaches the rest of the block only over
# Metal5. Inside the band, rows stand only in the inner channels; the corners outside it keep their rows. Rows rather
# than blockages are removed, because global placement counts every blockage against each fence below.
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($band_top * $dbu)} continue
  if {[$box xMax] <= round($band_start * $dbu) || [$box xMin] >= round($band_end * $dbu)} continue
  set in_channel 0
  foreach channel [lrange $channel_boxes 1 3] {
    lassign $channel channel_x1 channel_x2
    if {[$box xMin] >= round($channel_x1 * $dbu) && [$box xMax] <= round($channel_x2 * $dbu)} {
      set in_channel 1
    }
  }
  if {!$in_channel} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "$removed_rows row segments removed from the band outside the channels"

# WEST CORNER
# Beside the band the west corner keeps rows only in the west channel. Logic placed further west reached the rest of
# the block only over the first two strips or through the rows north of them, which then filled on Metal3 and Metal5.
# On the same netlist the global route of the placed database ended with 119 overflow this way and 1,131 with the
# corner open, most of those over and north of the first two strips.
set channel_west [expr {round(($band_start - $sram_channel) * $dbu)}]
set corner_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round($band_top * $dbu) || [$box xMax] > round($band_start * $dbu)} continue
  if {[$box xMin] >= $channel_west} continue
  set step [$row getSpacing]
  set start [expr {[$box xMin] + (($channel_west - [$box xMin] + $step - 1) / $step) * $step}]
  set sites [expr {([$box xMax] - $start) / $step}]
  set name [$row getName]
  set row_site_db [$row getSite]
  set orient [$row getOrient]
  set y0 [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_channel $row_site_db $start $y0 $orient HORIZONTAL $sites $step
  incr corner_rows
}
puts "$corner_rows west corner rows cut back to the west channel"

# PINS
# West and east pins stay north of the SRAM band, the test pins go to the south edge east of it.
lassign $die_size die_x die_y
foreach {patterns side span} $pin_groups {
  lassign $span low high
  switch $side {
    north {set region "top:[expr {$low * $die_x}]-[expr {$high * $die_x}]"}
    west - east {
      set edge [expr {$side eq "west" ? "left" : "right"}]
      set height [expr {$die_y - $band_top}]
      set region "$edge:[expr {$band_top + $low * $height}]-[expr {$band_top + $high * $height}]"
    }
    south {set region "bottom:[expr {$band_end + 5}]-[expr {$core_x - 5}]"}
  }
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# TIE CELLS
# Synthesis leaves one tie cell of each kind, whose nets reach about 2,400 reset pins and 1,100 constant inputs
# across the die. Each load gets a tie cell of its own beside it.
foreach {tie_cell tie_pin} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout $tie_library/$tie_cell/$tie_pin
}

# The SRAMs' unused test inputs, about 140 to a strip, would fill the channels with tie cells. Neighbouring pins
# share one, eight to a cell, the fanout limit.
set tie_masters {sg13g2_tiehi sg13g2_tielo}
foreach sram $srams {
  set tied {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} continue
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] in $tie_masters} {
        lassign [$iterm getAvgXY] found pin_x pin_y
        dict lappend tied [[[$pin getInst] getMaster] getName] [list $pin_y $iterm [$pin getInst]]
      }
    }
  }
  dict for {master pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
      set shared [[[lindex $pins $first 2] findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
      foreach entry [lrange $pins $first+1 $first+7] {
        lassign $entry pin_y iterm tie
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $shared
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    }
  }
}

# The new tie cells stand on their loads' pins, off the rows, until global placement places them with the rest.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && [$inst isPlaced]} {
    $inst setPlacementStatus NONE
  }
}

# CHANNEL FENCES
# Each channel holds only the wrappers of the SRAMs whose pins open into it, and the tie cells at their pins, during
# global placement. Left open, a channel drew the walker's read multiplexer, whose inputs then crossed the band from
# every other pair on Metal5. The placement stage removes the fences again, so that repair and the clock tree can
# buffer the channel.
for {set pair 0} {$pair < [llength $channel_boxes]} {incr pair} {
  lassign [lindex $channel_boxes $pair] channel_x1 channel_x2
  set region [odb::dbRegion_create $block channel_$pair]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $channel_x1 $margin_y $channel_x2 $band_top] {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region channel_${pair}_cells]
  set pair_srams [lindex $channel_srams $pair]
  set prefixes [lmap sram $pair_srams {
    string map {\\ ""} [regsub {memory$} [$sram getName] ""]
  }]
  set members 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set member 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set member 1
      }
    }
    if {!$member && [$master getName] in $tie_masters} {
      set net [[$inst getFirstOutput] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $pair_srams} {
          set member 1
        }
      }
    }
    if {$member} {
      $group addInst $inst
      incr members
    }
  }
  puts "channel $pair fence holds $members cells"
}

# ROUTING LAYERS
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# RECORD
set report [open $report_dir/floorplan.txt w]
puts $report "synthesis buffers removed  $buffers_removed"
puts $report "cells                      [expr {[llength [$block getInsts]] - 8}]"
puts $report "cell area, scan twins      [format %.0f $cell_area] um2"
puts $report "SRAM area                  [format %.0f $sram_area] um2"
puts $report "core                       [format %.2f $core_width] x [format %.2f $core_height] um"
puts $report "die                        [format %.2f $die_x] x [format %.2f $die_y] um"
puts $report "utilization estimate       [format %.1f [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]] %"
puts $report "keep-out                   [format %.2f $keepout_x1] [format %.2f $keepout_y1] [format %.2f $keepout_x2] [format %.2f $keepout_y2]"
puts $report "SRAM pairs start at        [join [lmap start $pair_starts {format %.2f $start}] {, }]"
puts $report "channels                   [join [lmap box $channel_boxes {format "%.2f-%.2f" {*}$box}] {, }]"
puts $report "SRAM band                  [format %.2f $band_start] to [format %.2f $band_end] um"
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $build_dir/floorplan.odb
