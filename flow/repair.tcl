# REBUFFER CHAINS
# Setup repair can string dozens of rebuffer cells in a row on a side path, which then becomes the worst path
# (23 sg13g2_buf_1 in a row, 2.4 ns, on the first placement with copied clock gates). A rebuffer cell that drives
# only another rebuffer cell, or is driven by one that drives nothing else, is part of such a chain and is removed.
proc rebuffer_chain_cells {} {
  set block [ord::get_db_block]
  set rebuffers {}
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      dict set rebuffers $inst 1
    }
  }
  set chain {}
  dict for {inst unused} $rebuffers {
    set loads [lmap iterm [[[$inst getFirstOutput] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
    }]
    if {[llength $loads] == 1 && [dict exists $rebuffers [lindex $loads 0]]} {
      dict set chain $inst 1
      dict set chain [lindex $loads 0] 1
    }
  }
  return [lmap inst [dict keys $chain] {$inst getName}]
}

# remove_buffers with an empty list strips every buffer, the clock tree too, so the list is checked first.
proc remove_rebuffer_chains {} {
  set names [rebuffer_chain_cells]
  puts "rebuffer chain cells: [llength $names]"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
