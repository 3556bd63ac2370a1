source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final.odb"}]
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build_dir/$design.lef"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set results {}

proc result {verdict item detail} {
  lappend ::results [list $verdict $item $detail]
  puts [format "%-6s %-22s %s" $verdict $item $detail]
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# READ THE LEF
# Geometry is kept in database units. Inside a PORT or OBS only LAYER, RECT and END are expected, and any other
# statement fails the check, because its shapes would go uncounted.
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel
set size ""
set pins {}
set obstructions {}
set section ""
set pin ""
set layer ""
set unparsed {}
foreach line $lines {
  set words [regexp -all -inline {[^\s;]+} $line]
  set keyword [lindex $words 0]
  if {$section in {port obstructions}} {
    switch $keyword {
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {[llength $words] != 5 || [catch {lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}} box]} {
          lappend unparsed $line
        } elseif {$section eq "port"} {
          dict lappend pins $pin [list $layer {*}$box]
        } else {
          dict lappend obstructions $layer $box
        }
      }
      END {
        set section [expr {$section eq "port" ? "pin" : ""}]
      }
      default {
        lappend unparsed $line
      }
    }
    continue
  }
  switch $keyword {
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set pin [lindex $words 1]
      set section pin
      if {![dict exists $pins $pin]} {
        dict set pins $pin {}
      }
    }
    PORT {
      if {$section eq "pin"} {
        set section port
      }
    }
    OBS {
      set section obstructions
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section ""
      }
    }
  }
}
result [expr {[llength $unparsed] ? "FAIL" : "PASS"}] lef_syntax \
  "[llength $lines] lines of $lef_file, [llength $unparsed] unparsed in PORT or OBS [lrange $unparsed 0 2]"

# OUTLINE
set wanted_size [list [um [$die dx]] [um [$die dy]]]
set verdict [expr {[llength $size] == 2 && abs([lindex $size 0] - [lindex $wanted_size 0]) < 0.001
                   && abs([lindex $size 1] - [lindex $wanted_size 1]) < 0.001 ? "PASS" : "FAIL"}]
result $verdict size "SIZE [join $size { BY }], die [join $wanted_size { BY }] um"

# KEEP-OUT
# The box is derived from the core and the specification's fractions, not from the database's blockage.
set keepout [expr {round($keepout_size * $dbu)}]
set keepout_x1 [expr {[$core xMin] + round(($keepout_x_fraction * [$core dx]) - $keepout / 2.0)}]
set keepout_y1 [expr {[$core yMin] + round(($keepout_y_fraction * [$core dy]) - $keepout / 2.0)}]
set keepout_x2 [expr {$keepout_x1 + $keepout}]
set keepout_y2 [expr {$keepout_y1 + $keepout}]
set keepout_text "[um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]"
foreach layer $keepout_layers {
  set covering 0
  if {[dict exists $obstructions $layer]} {
    foreach box [dict get $obstructions $layer] {
      lassign $box x1 y1 x2 y2
      if {$x1 < $keepout_x2 && $x2 > $keepout_x1 && $y1 < $keepout_y2 && $y2 > $keepout_y1} {
        incr covering
      }
    }
  }
  result [expr {$covering ? "FAIL" : "PASS"}] keepout_$layer \
    "$covering $layer obstructions over the keep-out $keepout_text"
}

# OBSTRUCTIONS
# Every layer from Metal1 to the supply pin layer must stay blocked over the outline, less the keep-out on the
# keep-out layers. The rectangles of a layer must not overlap, so that their summed area measures what they cover.
set blocked_layers {}
set counting 0
foreach tech_layer [$tech getLayers] {
  if {[$tech_layer getType] ne "ROUTING"} continue
  if {[$tech_layer getName] eq "Metal1"} {
    set counting 1
  }
  if {$counting} {
    lappend blocked_layers [$tech_layer getName]
  }
  if {[$tech_layer getName] eq $supply_pin_layer} break
}
set die_area [expr {wide([$die dx]) * [$die dy]}]
foreach layer $blocked_layers {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set wanted $die_area
  if {$layer in $keepout_layers} {
    set wanted [expr {$wanted - wide($keepout) * $keepout}]
  }
  set covered 0
  set overlaps 0
  for {set first 0} {$first < [llength $boxes]} {incr first} {
    lassign [lindex $boxes $first] x1 y1 x2 y2
    set x1 [expr {max($x1, [$die xMin])}]
    set y1 [expr {max($y1, [$die yMin])}]
    set x2 [expr {min($x2, [$die xMax])}]
    set y2 [expr {min($y2, [$die yMax])}]
    if {$x2 > $x1 && $y2 > $y1} {
      incr covered [expr {wide($x2 - $x1) * ($y2 - $y1)}]
    }
    foreach other [lrange $boxes $first+1 end] {
      lassign $other other_x1 other_y1 other_x2 other_y2
      if {$x1 < $other_x2 && $x2 > $other_x1 && $y1 < $other_y2 && $y2 > $other_y1} {
        incr overlaps
      }
    }
  }
  set percent [format %.3f [expr {100.0 * $covered / $die_area}]]
  set wanted_percent [format %.3f [expr {100.0 * $wanted / $die_area}]]
  if {$overlaps} {
    result FAIL blocked_$layer "$overlaps overlapping pairs among [llength $boxes] rectangles, coverage not decided"
  } else {
    result [expr {$covered == $wanted ? "PASS" : "FAIL"}] blocked_$layer \
      "[llength $boxes] rectangles cover $percent % of the outline, wanted $wanted_percent %"
  }
}

# PINS
# Every port needs a pin. Signal pins must touch their group's edge on that edge's layer, supply pins stay on the
# supply pin layer.
set missing {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name] || ![llength [dict get $pins $name]]} {
    lappend missing $name
    continue
  }
  set shapes [dict get $pins $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $shapes {
      if {[lindex $shape 0] ne $supply_pin_layer} {
        lappend misplaced "$name has a shape on [lindex $shape 0]"
      }
    }
    continue
  }
  set side ""
  foreach {patterns group_side span} $pin_groups {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $group_side
      }
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name in no pin group"
    continue
  }
  set wanted_layer [expr {$side in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
  set on_edge 0
  foreach shape $shapes {
    lassign $shape shape_layer x1 y1 x2 y2
    set touches [switch $side {
      north {expr {$y2 == [$die yMax]}}
      south {expr {$y1 == [$die yMin]}}
      west {expr {$x1 == [$die xMin]}}
      east {expr {$x2 == [$die xMax]}}
    }]
    if {$shape_layer eq $wanted_layer && $touches} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    lappend misplaced "$name not on the $side edge on $wanted_layer"
  }
}
set extra {}
foreach name [dict keys $pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend extra $name
  }
}
result [expr {[llength $missing] ? "FAIL" : "PASS"}] pins_present \
  "[llength [$block getBTerms]] ports, [llength $missing] without a pin [lrange $missing 0 4]"
result [expr {[llength $extra] ? "FAIL" : "PASS"}] pins_known \
  "[dict size $pins] pins, [llength $extra] not ports of $design [lrange $extra 0 4]"
result [expr {[llength $misplaced] ? "FAIL" : "PASS"}] pins_placed \
  "[llength $misplaced] pins off their edge or layer [lrange $misplaced 0 4]"

# SUMMARY
set failed [llength [lsearch -all -index 0 $results FAIL]]
puts "[expr {[llength $results] - $failed}] of [llength $results] LEF checks pass"
if {$failed} {
  error "$failed LEF checks fail on $lef_file"
}
