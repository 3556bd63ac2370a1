if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/scan_shift.tcl NETLIST WORK_DIR"
  exit 2
}
lassign $argv netlist work_dir
set root [file dirname [file dirname [file normalize [info script]]]]
set work_dir [file normalize $work_dir]
file mkdir $work_dir
set start_time [clock seconds]

# SPECIFICATION
set chain_count 23
set max_length 1000
set time_chain 22                       ;# chains 0 to 21 are clocked by clk
set margin 64                           ;# shift cycles beyond the longest chain

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  set elapsed [expr {[clock seconds] - $::start_time}]
  if {[llength $::failures]} {
    puts "SCAN SHIFT FAIL ([llength $::failures] failures, $elapsed s)"
    exit 1
  }
  puts "SCAN SHIFT PASS ($elapsed s)"
  exit 0
}

proc run {log args} {
  if {[catch {exec {*}$args >& $log} message]} {
    fail "[lindex $args 0] failed, see $log"
    puts [exec tail -n 20 $log]
    finish
  }
}

# CELL MODELS
# Yosys writes the kit's cells from their Liberty functions. It leaves out the clock gates, which have no function
# there, so the gate comes from the bench's own model. The SRAM is the kit's model, read where it lies.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_dir $pdk/sg13g2_sram/verilog
set cell_models $work_dir/cells.v
run $work_dir/models.log yosys -q -p "read_liberty -ignore_miss_func $liberty; opt_clean; write_verilog -noattr $cell_models"
set model_files [list $cell_models $root/tb/sg13g2_slgcp_1.v]

proc read_models {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach block [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\w+)} $block -> name]} continue
    set ::model_text($name) $block
    foreach {- direction pin} [regexp -all -inline \
        {(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $block] {
      set ::pin_direction($name,$pin) $direction
    }
  }
}
foreach path $model_files {
  read_models $path
}

# NETLIST
set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all -line {^\s*//.*$} $text "" text

# An escaped name that is also a plain identifier is the same net in Verilog. Any other escaped name keeps its
# backslash, so that an escaped "a[0]" never meets bit 0 of a bus named a.
proc net_key {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\\"} {
    set name [string range $expression 1 end]
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
      return $name
    }
    return "\\$name"
  }
  if {[regexp {^[0-9]+'[bB]([01xXzZ])$} $expression -> bit]} {
    return "const:[incr ::constant_count]:$bit"
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?$} $expression]} {
    return $expression
  }
  error "cannot read net expression '$expression'"
}

# Pins are read by hand, which in Tcl is several times faster than a regular expression per instance.
proc read_pins {inst body} {
  set pins {}
  set at [string first . $body]
  while {$at >= 0} {
    set open [string first ( $body $at]
    if {$open < 0} {
      error "cannot read the pins of $inst at '[string range $body $at $at+40]'"
    }
    set pin [string trim [string range $body $at+1 $open-1]]
    set start $open
    while {[string is space [string index $body [incr start]]]} {}
    switch -- [string index $body $start] {
      "\{" {
        set stop [string first "\}" $body $start]
      }
      "\\" {
        regexp -start $start -indices {\s} $body space
        set stop [lindex $space 0]
      }
      default {
        set stop [expr {[string first ) $body $start] - 1}]
      }
    }
    set close [string first ) $body $stop]
    if {$stop < $start - 1 || $close < 0 || [string trim [string range $body $stop+1 $close-1]] ne ""} {
      error "cannot read pin $pin of $inst"
    }
    lappend pins $pin [string trim [string range $body $start $stop]]
    set at [string first . $body $close]
    if {[string trim [string range $body $close+1 [expr {$at < 0 ? "end" : $at - 1}]] " \t\n,"] ne ""} {
      error "cannot read the pins of $inst after pin $pin"
    }
  }
  return $pins
}

set constant_count 0
set top ""
set connections {}
set ports {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || $statement eq "endmodule"} continue
  if {[regexp {^wire\s} $statement]} continue
  if {[regexp {^(?:endmodule\s+)?module\s+([\w$]+)} $statement -> name]} {
    if {$top ne ""} {
      fail "$netlist holds more than one module"
      finish
    }
    set top $name
    continue
  }
  if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction msb lsb names]} {
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
    continue
  }
  if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
    lappend aliases [list [net_key $left] [net_key $right]]
    continue
  }
  if {![regexp {^([\w$]+)\s+(\\\S+|[\w$]+)\s*\(} $statement header cell inst] || [string index $statement end] ne ")"} {
    fail "cannot read statement '[string range $statement 0 80]'"
    finish
  }
  set inst [string trimleft $inst \\]
  set inst_cell($inst) $cell
  if {[catch {read_pins $inst [string range $statement [string length $header] end-1]} pins]} {
    fail $pins
    finish
  }
  foreach {pin expression} $pins {
    if {$expression eq ""} continue
    if {[string index $expression 0] eq "\{"} {
      set bits [split [string range $expression 1 end-1] ,]
      set index [expr {[llength $bits] - 1}]
      foreach bit $bits {
        lappend connections $inst "$pin\[$index\]" $pin [net_key $bit]
        incr index -1
      }
    } else {
      lappend connections $inst $pin $pin [net_key $expression]
    }
  }
}
if {$top eq ""} {
  fail "$netlist holds no module"
  finish
}

# CONNECTIVITY
# Assignments join nets. Every connection then counts as a driver or a load of the joined net.
proc find {net} {
  while {[info exists ::alias($net)]} {
    set net $::alias($net)
  }
  return $net
}
if {[info exists aliases]} {
  foreach pair $aliases {
    set left [find [lindex $pair 0]]
    set right [find [lindex $pair 1]]
    if {$left ne $right} {
      set alias($left) $right
    }
  }
}

set missing_models {}
foreach {inst pin base net} $connections {
  set cell $inst_cell($inst)
  set net [find $net]
  set inst_pin($inst,$pin) $net
  if {![info exists pin_direction($cell,$base)]} {
    if {[string match RM_IHPSG13_* $cell] && ![info exists model_text($cell)] && [file exists $sram_dir/$cell.v]} {
      read_models $sram_dir/$cell.v
      lappend model_files $sram_dir/$cell.v
      set sram_core $sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    }
    if {![info exists pin_direction($cell,$base)]} {
      dict set missing_models $cell 1
      continue
    }
  }
  if {$pin_direction($cell,$base) eq "output"} {
    lappend net_drivers($net) "$inst/$pin"
  } else {
    lappend net_loads($net) [list $inst $pin]
  }
}
if {[dict size $missing_models]} {
  fail "no model or pin for cells [dict keys $missing_models]"
  finish
}
if {[info exists sram_core]} {
  lappend model_files $sram_core
}
dict for {port direction} $ports {
  set net [find $port]
  set port_net($port) $net
  if {$direction eq "input"} {
    lappend net_drivers($net) "port $port"
  } else {
    lappend net_output_ports($net) $port
  }
}

# CELL CLASSES
set scan_flops {}
set other_state {}
foreach inst [array names inst_cell] {
  set cell $inst_cell($inst)
  if {[info exists pin_direction($cell,SCD)] && [info exists pin_direction($cell,SCE)]} {
    lappend scan_flops $inst
  } elseif {[info exists pin_direction($cell,GCLK)] || [string match RM_IHPSG13_* $cell]} {
    continue
  } elseif {[regexp {\mreg\M} $model_text($cell)]} {
    lappend other_state $inst
  }
}
set scan_flops [lsort $scan_flops]

# Buffers, inverters and delay cells pass a scan or clock signal on, the clock gate only a clock.
proc pass_through {cell} {
  if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$} $cell]} {
    return {A X 0}
  }
  if {[regexp {^sg13g2_inv_\d+$} $cell]} {
    return {A Y 1}
  }
  return {}
}

proc single_driver {net} {
  set drivers [expr {[info exists ::net_drivers($net)] ? $::net_drivers($net) : {}}]
  if {[llength $drivers] != 1} {
    set ports [expr {[info exists ::net_output_ports($net)] ? " (port [join $::net_output_ports($net) {, }])" : ""}]
    error "net $net$ports has [llength $drivers] drivers ([join [lrange $drivers 0 3] {, }])"
  }
  return [lindex $drivers 0]
}

# FORWARD TRACE
# From a net through buffers and inverters to every scan input and output port that it reaches, with the parity
# of the inversions on the way.
proc forward {net} {
  set reached {}
  set pending [list $net 0]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    single_driver $net
    if {[info exists ::net_output_ports($net)]} {
      foreach port $::net_output_ports($net) {
        lappend reached [list port $port $parity]
      }
    }
    if {![info exists ::net_loads($net)]} continue
    foreach load $::net_loads($net) {
      lassign $load inst pin
      set cell $::inst_cell($inst)
      if {$pin eq "SCD" && [info exists ::pin_direction($cell,SCE)]} {
        lappend reached [list flop $inst $parity]
        continue
      }
      set through [pass_through $cell]
      if {[llength $through] && $pin eq [lindex $through 0] && [info exists ::inst_pin($inst,[lindex $through 1])]} {
        lappend pending $::inst_pin($inst,[lindex $through 1]) [expr {$parity ^ [lindex $through 2]}]
      }
    }
  }
  return $reached
}

# Instance names may hold slashes, pin names never.
proc driver_inst {driver} {
  return [string range $driver 0 [expr {[string last / $driver] - 1}]]
}

# BACKWARD TRACE
# From a net back to the port or cell pin that drives it. A clock trace also passes clock gates.
proc origin {net {clock 0}} {
  set parity 0
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [single_driver $net]
    if {[string match "port *" $driver]} {
      return [list port [lindex $driver 1] $parity]
    }
    set inst [driver_inst $driver]
    set pin [string range $driver [string length $inst]+1 end]
    set cell $::inst_cell($inst)
    set through [pass_through $cell]
    if {[llength $through] && $pin eq [lindex $through 1]} {
      set net $::inst_pin($inst,[lindex $through 0])
      set parity [expr {$parity ^ [lindex $through 2]}]
    } elseif {$clock && $pin eq "GCLK"} {
      set net $::inst_pin($inst,CLK)
    } else {
      return [list pin $driver $parity]
    }
  }
  error "no source within 256 cells of net $net"
}

# CHAINS
array set on_chain {}
set chains {}
set longest 0
for {set index 0} {$index < $chain_count} {incr index} {
  set expected_clock [expr {$index == $time_chain ? "time_clk" : "clk"}]
  set order {}
  set parities {}
  set clocks {}
  set out_parity ""
  set problem ""
  if {![info exists port_net(scan_in\[$index\])] || ![info exists port_net(scan_out\[$index\])]} {
    set problem "scan_in\[$index\] or scan_out\[$index\] is not a port"
  } else {
    set net $port_net(scan_in\[$index\])
    set parity 0
    while {$problem eq ""} {
      if {[catch {forward $net} reached]} {
        set problem $reached
        break
      }
      set next [lsearch -all -inline -index 0 $reached flop]
      set outs [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $reached port] scan_out*]
      set where [expr {[llength $order] ? "after [lindex $order end]" : "from scan_in\[$index\]"}]
      if {[llength $next] + [llength $outs] == 0} {
        set problem "chain ends $where without reaching scan_out\[$index\]"
      } elseif {[llength $next] + [llength $outs] > 1} {
        set problem "chain forks $where to [lmap item [concat $next $outs] {lindex $item 1}]"
      } elseif {[llength $outs]} {
        lassign [lindex $outs 0] - port out_parity
        if {$port ne "scan_out\[$index\]"} {
          set problem "chain ends at $port"
        }
        set out_parity [expr {$parity ^ $out_parity}]
        break
      } else {
        lassign [lindex $next 0] - flop step
        if {[info exists on_chain($flop)]} {
          set problem "$flop is reached twice, $where and on chain $on_chain($flop)"
          break
        }
        set on_chain($flop) $index
        set parity [expr {$parity ^ $step}]
        lappend order $flop
        lappend parities $parity
        if {[catch {origin $inst_pin($flop,SCE)} enable] || $enable ne {port scan_en 0}} {
          set problem "$flop has scan enable from '$enable'"
        } elseif {[catch {origin $inst_pin($flop,CLK) 1} clock]} {
          set problem $clock
        } else {
          lassign $clock - name inverted
          dict incr clocks [expr {$inverted ? "inverted $name" : $name}]
        }
        if {![info exists inst_pin($flop,Q)]} {
          set problem "$flop has no Q"
        } else {
          set net $inst_pin($flop,Q)
        }
      }
    }
  }
  set length [llength $order]
  set longest [expr {max($longest, $length)}]
  if {$problem eq ""} {
    if {$length == 0} {
      set problem "scan_in\[$index\] reaches scan_out\[$index\] through no flop"
    } elseif {[dict size $clocks] != 1} {
      set problem "chain mixes clocks: $clocks"
    } elseif {[dict keys $clocks] ne $expected_clock} {
      set problem "chain is clocked by [dict keys $clocks], not $expected_clock"
    } elseif {$length > $max_length} {
      set problem "$length flops, over $max_length"
    }
  }
  if {$problem ne ""} {
    fail "chain $index: $problem"
  }
  dict set chains $index [dict create order $order parities $parities out_parity $out_parity \
    clock [join [dict keys $clocks] /] problem $problem]
}

set unchained {}
foreach flop $scan_flops {
  if {![info exists on_chain($flop)]} {
    lappend unchained $flop
  }
}
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops are on no chain, for example [lrange $unchained 0 2]"
}
if {[llength $other_state]} {
  fail "[llength $other_state] state cells have no scan, for example [lrange [lsort $other_state] 0 2]"
}
puts "[llength $scan_flops] scan flops, [array size on_chain] on chains, longest chain $longest"
set handle [open $work_dir/chains.txt w]
foreach {index chain} $chains {
  puts $handle "chain $index [dict get $chain clock] [join [dict get $chain order] { }]"
}
close $handle
if {[llength $failures]} {
  foreach {index chain} $chains {
    puts [format "chain %2d  %4d flops  %-8s  %s" $index [llength [dict get $chain order]] [dict get $chain clock] \
      [expr {[dict get $chain problem] eq "" ? "traced" : [dict get $chain problem]}]]
  }
  puts "The netlist was not simulated, because its chains are not intact."
  finish
}

# SRAM PRECONDITION
# The SRAM's output register powers up unknown, so the first capture loads X into its read capture register. The
# first load therefore sets each SRAM's A_REN and A_WEN, whose write-through gives A_DOUT a known value at that
# capture, and a second capture must then be free of X.
array set forced {}
array set memory_fed {}
foreach inst [array names inst_cell] {
  if {![string match RM_IHPSG13_* $inst_cell($inst)]} continue
  foreach pin {A_REN A_WEN} {
    if {[catch {origin $inst_pin($inst,$pin)} origin]} {
      fail "$inst/$pin: $origin"
      continue
    }
    lassign $origin kind driver parity
    set flop [driver_inst $driver]
    if {$kind ne "pin" || ![info exists on_chain($flop)] || $driver ne "$flop/Q"} {
      fail "$inst/$pin comes from $driver, which no chain loads"
      continue
    }
    set forced($flop) [expr {1 ^ $parity}]
  }
}
foreach flop $scan_flops {
  if {[catch {origin $inst_pin($flop,D)} origin]} continue
  lassign $origin kind driver
  if {$kind eq "pin" && [string match RM_IHPSG13_* $inst_cell([driver_inst $driver])] && [string match */A_DOUT* $driver]} {
    set memory_fed($flop) 1
  }
}
if {[llength $failures]} {
  finish
}
puts "SRAM controls set through [array size forced] chain flops, [array size memory_fed] flops capture A_DOUT"

# PATTERNS
# Each chain gets an alternating run, its own index in eight bits and a walking one whose gaps grow by one, so no
# shift of the pattern matches itself.
proc pattern {index length invert} {
  set bits {}
  for {set k 0} {$k < 16} {incr k} {
    lappend bits [expr {($k + $index) % 2}]
  }
  for {set k 7} {$k >= 0} {incr k -1} {
    lappend bits [expr {($index >> $k) & 1}]
  }
  set gap 1
  while {[llength $bits] < $length} {
    lappend bits 1
    for {set k 0} {$k < $gap && [llength $bits] < $length} {incr k} {
      lappend bits 0
    }
    incr gap
  }
  return [lmap bit [lrange $bits 0 $length-1] {expr {$bit ^ $invert}}]
}

# STIMULUS
# Phase 1 shifts a pattern through every chain and leaves the SRAM controls set, phase 2 follows the first
# capture and phase 3 the second.
set phase_length [expr {$longest + $margin}]
set stimulus {}
foreach {phase invert} {1 0 2 1 3 0} {
  if {$phase > 1} {
    lappend stimulus [list 0 [lrepeat $chain_count 0]]
  }
  set columns {}
  foreach {index chain} $chains {
    set bits [pattern $index $phase_length $invert]
    if {$phase == 1} {
      set order [dict get $chain order]
      set parities [dict get $chain parities]
      for {set position 0} {$position < [llength $order]} {incr position} {
        set flop [lindex $order $position]
        if {[info exists forced($flop)]} {
          lset bits [expr {$phase_length - 1 - $position}] [expr {$forced($flop) ^ [lindex $parities $position]}]
        }
      }
    }
    lappend columns $bits
  }
  for {set cycle 0} {$cycle < $phase_length} {incr cycle} {
    lappend stimulus [list 1 [lmap column $columns {lindex $column $cycle}]]
  }
}
set stimulus_path $work_dir/stimulus.txt
set handle [open $stimulus_path w]
foreach line $stimulus {
  lassign $line enable bits
  puts $handle "$enable [join [lreverse $bits] {}]"
}
close $handle
puts "[llength $stimulus] cycles: three shifts of $phase_length, each of the last two after a capture"

# SIMULATION
set record_path $work_dir/record.txt
file delete -force $record_path
set sources [concat [list $root/tb/scan/scan_shift_tb.sv] $model_files [list $netlist]]
run $work_dir/compile.log iverilog -g2012 -DFUNCTIONAL -o $work_dir/scan_shift.vvp -s scan_shift_tb {*}$sources
set simulation_start [clock seconds]
run $work_dir/simulation.log vvp -n $work_dir/scan_shift.vvp +stimulus=$stimulus_path +record=$record_path
puts "simulation [expr {[clock seconds] - $simulation_start}] s"

set handle [open $record_path]
set record [split [string trim [read $handle]] \n]
close $handle
if {[llength $record] != [llength $stimulus] + 1} {
  fail "the harness recorded [llength $record] cycles of [expr {[llength $stimulus] + 1}]"
  finish
}

# COMPARISON
# A tape of each chain's expected contents: a known bit, "u" for the unknown state before the first load, "c" for
# a captured bit that must be known, and "m" for a captured SRAM output that may be X at the first capture.
foreach {index chain} $chains {
  set order [dict get $chain order]
  set length [llength $order]
  set invert [dict get $chain out_parity]
  set tape [lrepeat $length u]
  set mismatches {}
  set unknown {}
  set tolerated 0
  set compared 0
  set captured 0
  set captures 0
  set column [expr {$chain_count - 1 - $index}]
  for {set cycle 0} {$cycle <= [llength $stimulus]} {incr cycle} {
    set seen [string index [lindex $record $cycle] $column]
    set expected [lindex $tape end-[expr {$length - 1}]]
    switch -- $expected {
      u {}
      c - m {
        incr captured
        if {$seen ni {0 1}} {
          set position [expr {$length - 1 - ($cycle - $capture_cycle - 1)}]
          if {$expected eq "m"} {
            incr tolerated
          } else {
            lappend unknown "[lindex $order $position] ($seen)"
          }
        }
      }
      default {
        incr compared
        if {$seen ne ($expected ^ $invert)} {
          lappend mismatches "cycle $cycle expected [expr {$expected ^ $invert}] saw $seen"
        }
      }
    }
    if {$cycle == [llength $stimulus]} break
    lassign [lindex $stimulus $cycle] enable bits
    if {$enable} {
      lappend tape [lindex $bits $index]
    } else {
      incr captures
      set capture_cycle $cycle
      for {set position 0} {$position < $length} {incr position} {
        set token [expr {$captures == 1 && [info exists memory_fed([lindex $order $position])] ? "m" : "c"}]
        lset tape end-$position $token
      }
    }
  }
  set result "pass"
  if {[llength $mismatches]} {
    set result "[llength $mismatches] shift mismatches, first [lindex $mismatches 0]"
    fail "chain $index: $result"
  }
  if {[llength $unknown]} {
    set result "[llength $unknown] unknown after capture, first [lindex $unknown 0]"
    fail "chain $index: $result"
  }
  puts [format "chain %2d  %4d flops  %-8s  %4d shifted bits compared  %4d captured bits  %3d SRAM X  %s" \
    $index $length [dict get $chain clock] $compared $captured $tolerated $result]
}
finish
