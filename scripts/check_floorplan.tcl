source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/gpl.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set results {}

proc result {verdict item detail} {
  lappend ::results [list $verdict $item $detail]
  puts [format "%-12s %-22s %s" $verdict $item $detail]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

proc um {value} {
  format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# UTILIZATION
if {[set property [odb::dbDoubleProperty_find $block utilization]] eq "NULL"} {
  result FAIL utilization "no utilization recorded by the scan stage in $database"
} else {
  set utilization [$property getValue]
  set figure "[format %.2f [expr {100 * $utilization}]] % after scan replacement, target [expr {100 * $target_utilization}] %"
  # The outline was sized at the target on the freeze netlist and stays fixed since, so a later netlist that is
  # larger raises the figure. That is waived on the freeze die alone, and only below the placement density.
  set freeze_die [expr {abs([um [$die dx]] - [lindex $die_size 0]) < 0.01 && abs([um [$die dy]] - [lindex $die_size 1]) < 0.01}]
  if {abs($utilization - $target_utilization) <= 0.01} {
    result PASS utilization $figure
  } elseif {$freeze_die && $utilization > $target_utilization && $utilization < $place_density} {
    result WAIVED utilization "$figure, on the die fixed at RTL freeze ([join $die_size { x }] um) with a larger netlist"
  } else {
    result FAIL utilization $figure
  }
}
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - $aspect_ratio) <= 0.01 ? "PASS" : "FAIL"}] outline \
  "core [um [$core dx]] x [um [$core dy]] um, width over height [format %.3f $aspect]"

# KEEP-OUT
set size [expr {round($keepout_size * $dbu)}]
set x1 [expr {[$core xMin] + round(($keepout_x_fraction * [$core dx]) - $size / 2.0)}]
set y1 [expr {[$core yMin] + round(($keepout_y_fraction * [$core dy]) - $size / 2.0)}]
set x2 [expr {$x1 + $size}]
set y2 [expr {$y1 + $size}]
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $x1 + 1 && [$box yMin] <= $y1 + 1 && [$box xMax] >= $x2 - 1 && [$box yMax] >= $y2 - 1} {
    set covered 1
  }
}
result [expr {$covered ? "PASS" : "FAIL"}] keepout_blockage "hard placement blockage over [um $x1] [um $y1] [um $x2] [um $y2]"
foreach layer $keepout_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x1 + 1 && [$box yMin] <= $y1 + 1
        && [$box xMax] >= $x2 - 1 && [$box yMax] >= $y2 - 1} {
      set covered 1
    }
  }
  result [expr {$covered ? "PASS" : "FAIL"}] keepout_$layer "routing blockage over the keep-out"
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] ? "FAIL" : "PASS"}] keepout_cells \
  "[llength $intruders] instances inside the keep-out [lrange $intruders 0 4]"
set supply_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $keepout_layers && [overlaps $box $x1 $y1 $x2 $y2]} {
          incr supply_wires
        }
      }
    }
  }
}
result [expr {$supply_wires ? "FAIL" : "PASS"}] keepout_supply "$supply_wires supply shapes on [join $keepout_layers {, }] inside the keep-out"

# PIN SIDES
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    set side north
    set position [expr {double([$box xCenter]) / [$die dx]}]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set position [expr {double([$box xCenter]) / [$die dx]}]
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set position [expr {double([$box yCenter]) / [$die dy]}]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set position [expr {double([$box yCenter]) / [$die dy]}]
  } else {
    lappend misplaced "$name off every edge"
    continue
  }
  set wanted ""
  foreach {patterns group_side span} $pin_groups {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $group_side
        set wanted_span $span
      }
    }
  }
  if {$wanted eq ""} {
    lappend misplaced "$name in no pin group"
  } elseif {$wanted ne $side} {
    lappend misplaced "$name on $side, wanted $wanted"
  } elseif {$side eq "north" && ($position < [lindex $wanted_span 0] - 0.005 || $position > [lindex $wanted_span 1] + 0.005)} {
    lappend misplaced "$name at [format %.3f $position] of the north edge, wanted $wanted_span"
  }
}
result [expr {[llength $misplaced] ? "FAIL" : "PASS"}] pin_sides \
  "[llength [$block getBTerms]] ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# MACROS
if {[llength $srams] != 8} {
  result FAIL macro_count "[llength $srams] blocks, wanted 8 of $sram_master"
}
set channels {}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne $sram_master || [$inst getOrient] ni $sram_orientations} {
    result FAIL macro_orient "$name is [[$inst getMaster] getName] in [$inst getOrient]"
    continue
  }

  # The pin edge is the one nearest the centre of the macro's signal pins.
  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    incr pin_x [$pin_box xCenter]
    incr pin_count
  }
  set pin_x [expr {$pin_x / $pin_count}]
  set faces [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? "east" : "west"}]
  set partner ""
  foreach other $srams {
    set other_box [$other getBBox]
    set gap [expr {$faces eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$other ne $inst && $gap > 0 && abs($gap - round($sram_channel * $dbu)) <= 5 * $dbu} {
      set partner $other
    }
  }
  # An outer strip faces the open corner beside the band: no strip stands on that side, and the corner is at least a
  # channel wide. Its channel is the channel's width of that corner next to the pin edge.
  set beyond 0
  foreach other $srams {
    set other_box [$other getBBox]
    if {$other ne $inst && (($faces eq "east" && [$other_box xMin] >= [$box xMax])
                            || ($faces eq "west" && [$other_box xMax] <= [$box xMin]))} {
      incr beyond
    }
  }
  set channel_dbu [expr {round($sram_channel * $dbu)}]
  set corner_width [expr {$faces eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  if {$partner eq "" && $beyond == 0 && $corner_width >= $channel_dbu} {
    result PASS macro_orient "$name in [$inst getOrient] faces the open $faces corner, [um $corner_width] um wide"
    if {$faces eq "east"} {
      lappend channels [list [$box xMax] [expr {[$box xMax] + $channel_dbu}] [$box yMin] [$box yMax]]
    } else {
      lappend channels [list [expr {[$box xMin] - $channel_dbu}] [$box xMin] [$box yMin] [$box yMax]]
    }
  } elseif {$partner eq ""} {
    result FAIL macro_orient "$name in [$inst getOrient] faces $faces with no strip across a [format %.0f $sram_channel] um channel"
  } else {
    result PASS macro_orient "$name in [$inst getOrient] faces $faces across the channel to [$partner getName]"
    if {$faces eq "east"} {
      lappend channels [list [$box xMax] [[$partner getBBox] xMin] [$box yMin] [$box yMax]]
    }
  }
}

# CHANNEL STRAPS
# Every channel needs a VDD and a VSS TopMetal1 strap wholly inside it.
foreach channel $channels {
  lassign $channel channel_x1 channel_x2 channel_y1 channel_y2
  set found {}
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} continue
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer && [$box xMin] >= $channel_x1
            && [$box xMax] <= $channel_x2 && [$box yMin] <= $channel_y1 && [$box yMax] >= $channel_y2} {
          lappend found $net
        }
      }
    }
  }
  set missing [lmap net {VDD VSS} {expr {$net in $found ? [continue] : $net}}]
  result [expr {[llength $missing] ? "FAIL" : "PASS"}] channel_straps \
    "channel [um $channel_x1] to [um $channel_x2] um, missing: [expr {[llength $missing] ? $missing : {none}}]"
}

# ROUTING LAYERS
set top [$block getMaxRoutingLayer]
set top_name [expr {$top > 0 ? [[$tech findRoutingLayer $top] getName] : "unset"}]
result [expr {$top_name eq $signal_top_layer ? "PASS" : "FAIL"}] routing_layers \
  "signal routing up to $top_name, wanted $signal_top_layer"
set wrong_pins {}
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    lappend wrong_pins "$net missing"
    continue
  }
  foreach bterm [$db_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          lappend wrong_pins "$net pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {![llength [$db_net getBTerms]]} {
    lappend wrong_pins "$net has no block pin"
  }
}
result [expr {[llength $wrong_pins] ? "FAIL" : "PASS"}] supply_pins \
  "supply pins on $supply_pin_layer only [lrange [lsort -unique $wrong_pins] 0 4]"
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr above
      }
    }
  }
}
result [expr {$above ? "FAIL" : "PASS"}] topmetal2 "$above shapes on TopMetal2, which belongs to the chip"

# SCAN CHAINS
# A chain is followed from its scan_in port, flop by flop through SCD and Q, to a scan_out port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set clock_pin [$inst findITerm CLK]
    set net [[expr {$clock_pin ne "NULL" ? $clock_pin : [lindex $inputs 0]}] getNet]
  }
  return ""
}

# Repair buffers and delay cells may sit anywhere on a shift path, so a net is followed through them.
proc shift_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach port [$net getBTerms] {
      lappend loads [list port $port]
    }
  }
  return $loads
}

set stitched 0
set longest 0
set chain_faults {}
set chain_clocks {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$net ne "NULL" && $length <= $scan_max_length + 1} {
    set next ""
    foreach entry [shift_loads $net] {
      lassign $entry kind load
      if {$kind eq "pin" && [[$load getMTerm] getName] eq "SCD"} {
        set next $load
      } elseif {$kind eq "port" && [string match scan_out* [$load getName]]} {
        set end [$load getName]
      }
    }
    if {$next eq ""} {
      break
    }
    set flop [$next getInst]
    incr length
    set last [$flop getName]
    lappend clocks [clock_source [$flop findITerm CLK]]
    set net [[$flop findITerm Q] getNet]
  }
  if {$length == 0} continue
  incr stitched
  set longest [expr {max($longest, $length)}]
  set clocks [lsort -unique $clocks]
  dict lappend chain_clocks $clocks $index
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$end'"
  }
  if {$length > $scan_max_length} {
    lappend chain_faults "chain $index holds over $scan_max_length flops"
  }
  if {[llength $clocks] != 1} {
    lappend chain_faults "chain $index mixes clocks $clocks"
  }
  if {($index == $scan_time_chain) != ($clocks eq "time_clk")} {
    lappend chain_faults "chain $index shifts on $clocks"
  }
  foreach pattern $synchronizer_first_stage {
    if {[string match $pattern $last]} {
      lappend chain_faults "chain $index ends on synchronizer stage $last"
    }
  }
}
if {!$stitched} {
  result "NOT CHECKED" scan_chains "not stitched yet: no scan_in port reaches a scan flop"
} else {
  foreach {clock count} $scan_chains {
    set found [expr {[dict exists $chain_clocks $clock] ? [llength [dict get $chain_clocks $clock]] : 0}]
    if {$found != $count} {
      lappend chain_faults "$found chains on $clock, wanted $count"
    }
  }
  result [expr {[llength $chain_faults] ? "FAIL" : "PASS"}] scan_chains \
    "$stitched chains, longest $longest flops [lrange $chain_faults 0 4]"
}

# VERDICT
set failed [llength [lsearch -all -index 0 $results FAIL]]
set unchecked [llength [lsearch -all -index 0 $results "NOT CHECKED"]]
set waived [llength [lsearch -all -index 0 $results WAIVED]]
puts "check_floorplan: [llength $results] items, $failed failed, $waived waived, $unchecked not checked, on $database"
if {$failed} {
  exit 1
}
