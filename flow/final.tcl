source flow/settings.tcl
source flow/tech.tcl
source flow/back_end_settings.tcl

# Each view session loads one view's data alone: with both corners loaded, a corner's Liberty view would take
# clock-to-output times from the other. The Liberty views therefore run in sta, which reads one corner's files.
set view [expr {[info exists ::env(FINAL_VIEW)] ? $::env(FINAL_VIEW) : ""}]

# The hand-off views add the typical corner, which the flow does not time.
set view_libs [dict merge $corner_libs [list \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]]]

# LIBERTY VIEW
if {[dict exists $view_libs $view]} {
  foreach lib [dict get $view_libs $view] {
    read_liberty $lib
  }
  read_verilog $build_dir/final.v
  link_design $design
  read_spef $build_dir/${design}_$view.spef

  # The views carry no driving cell on the ports: the top counts its own drivers, and one here would enter
  # every arc of the model.
  rename set_driving_cell ""
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # The views describe functional use, in which the chip holds the test pins low.
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  write_timing_model -library_name ${design}_$view -cell_name $design $build_dir/${design}_$view.lib

} elseif {$view eq "lef"} {
  # LEF VIEW
  read_db $build_dir/final.odb
  set lef_file $build_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # MONITOR KEEP-OUT
  # The writer blocks every layer that the block uses over the whole outline, the keep-out included. Its Metal1 to
  # Metal3 rectangles are cut around the keep-out, so that the chip can place its monitor there. The keep-out is the
  # hard placement blockage that has an obstruction of the same box on each of those layers.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layers [lmap obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne $corners} continue
      [$shape getTechLayer] getName
    }]
    if {[lsort $layers] eq [lsort $keepout_layers]} {
      lappend keepouts [lmap value $corners {expr {double($value) / $dbu}}]
    }
  }
  if {[llength $keepouts] != 1} {
    error "found [llength $keepouts] placement blockages with obstructions on $keepout_layers, expected one"
  }
  lassign [lindex $keepouts 0] hole_x1 hole_y1 hole_x2 hole_y2

  set channel [open $lef_file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set rewritten {}
  set in_obstructions 0
  set layer ""
  set opened {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {!$in_obstructions || $layer ni $keepout_layers || [regexp {^\s*(LAYER|END)\M} $line]} {
      lappend rewritten $line
      continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
      error "cannot cut the keep-out from this $layer obstruction: $line"
    }
    if {$x1 >= $hole_x2 || $x2 <= $hole_x1 || $y1 >= $hole_y2 || $y2 <= $hole_y1} {
      lappend rewritten $line
      continue
    }

    # South, north, west and east of the keep-out
    set pieces [list \
      [list $x1 $y1 $x2 [expr {min($y2, $hole_y1)}]] \
      [list $x1 [expr {max($y1, $hole_y2)}] $x2 $y2] \
      [list $x1 [expr {max($y1, $hole_y1)}] [expr {min($x2, $hole_x1)}] [expr {min($y2, $hole_y2)}]] \
      [list [expr {max($x1, $hole_x2)}] [expr {max($y1, $hole_y1)}] $x2 [expr {min($y2, $hole_y2)}]]]
    foreach piece $pieces {
      lassign $piece piece_x1 piece_y1 piece_x2 piece_y2
      if {$piece_x2 > $piece_x1 && $piece_y2 > $piece_y1} {
        lappend rewritten [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
    }
    dict set opened $layer 1
  }
  foreach layer $keepout_layers {
    if {![dict exists $opened $layer]} {
      error "$lef_file has no $layer obstruction over the keep-out to open"
    }
  }
  set channel [open $lef_file w]
  puts $channel [join $rewritten \n]
  close $channel
  puts "keep-out [format {%.3f %.3f %.3f %.3f} $hole_x1 $hole_y1 $hole_x2 $hole_y2] opened on $keepout_layers"

} elseif {$view ne ""} {
  error "FINAL_VIEW is '$view', not lef or one of [dict keys $view_libs]"

} else {
  # DATABASE
  set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$build_dir/fill.odb"}]
  read_db $source
  global_connect

  # PORT NAMES
  # Synthesis names the shared constant-low net after the tied scan_out port, and buffering the port leaves that
  # name on the tie net. Written out, such a net reads as the port bit with a second driver, so it is renamed.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![llength [$net getBTerms]] && [$block findBTerm $name] ne "NULL"} {
      $net rename "internal_$name"
      puts "net $name renamed internal_$name, since it is not on the port of that name"
    }
  }
  write_db $build_dir/final.odb

  # NETLISTS AND DEF
  # The router's patches are dropped by extraction, so the database and the DEF are written first.
  write_def $build_dir/final.def
  write_verilog -remove_cells $filler_cells $build_dir/final.v
  write_verilog -include_pwr_gnd $build_dir/final_physical.v

  # GDS
  # Cells and SRAMs come from the kit's GDS, and every layer follows the platform's map.
  set gds_files [list $platform_dir/gds/sg13g2_stdcell.gds $platform_dir/gds/$sram_master.gds]
  exec strm2gds --lefdef-map $platform_dir/sg13g2.map \
    --lefdef-lefs [join [concat $tech_lef $cell_lef $macro_lefs] ,] --lefdef-no-implicit-lef \
    --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts [join $gds_files ,] \
    $build_dir/final.def $build_dir/final.gds >@ stdout 2>@ stderr

  # PARASITICS
  # One extraction with the nominal rules, written once for each corner with its capacitance scale. The typical
  # view takes the nominal capacitance.
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $rcx_rules
  set applied 1.0
  foreach {corner scale} [concat {typ 1.0} $rcx_capacitance_scale] {
    adjust_rc -res_factor 1.0 -cc_factor [expr {$scale / $applied}] -gndc_factor [expr {$scale / $applied}]
    set applied $scale
    write_spef $build_dir/${design}_$corner.spef

    # write_spef only logs a message when nothing was extracted, so an empty result is caught here. The name map
    # ahead of the first net takes 11 MB at full size, so the file is read line by line up to that net.
    set channel [open $build_dir/${design}_$corner.spef]
    set found 0
    while {[gets $channel line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set found 1
        break
      }
    }
    close $channel
    if {!$found} {
      error "$build_dir/${design}_$corner.spef holds no extracted net"
    }
  }
}
