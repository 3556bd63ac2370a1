# Per-layer wire resistance and capacitance for the estimates before extraction, in the library's units (kohm and pF
# per um). Metal2 to Metal5 are the per-layer least-squares fit of scripts/rc_correlation.tcl on the first routed run
# of commit 7e16aa3 (record First routed pass and whole sign-off): each net's OpenRCX capacitance at the nominal rules
# and each two-pin net's resistance against its global route length on each layer, vias lumped into the layers.
# The platform's own values, a fit over small designs, put Metal5 at 8.57e-05 pF/um against the 2.173e-04 fitted here,
# and the global-route estimate of the total wire capacitance was 19.6% under the extraction. Metal1 carries no signal
# wire; the vias and the clock wire keep the platform's values. The default signal wire is the fit averaged by
# global-route length.
set layer_rc {
  Metal1 {8.54576E-03 1e-10}
  Metal2 {1.538E-03 1.785E-04}
  Metal3 {1.247E-03 2.142E-04}
  Metal4 {6.853E-04 1.993E-04}
  Metal5 {8.352E-04 2.173E-04}
}
set signal_wire_rc {1.162E-03 2.011E-04}
set clock_wire_rc {2.48603E-03 1.44812E-04}
set via_resistance {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3 TopVia2 0.22E-3}

# Sign-off extracts each corner at the nominal rules with its own capacitance scale, so every corner's estimate
# takes the same scale. An estimate at the slow corner then compares with the slow SPEF.
foreach {corner scale} $rcx_capacitance_scale {
  dict for {layer values} $layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  lassign $signal_wire_rc resistance capacitance
  set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  lassign $clock_wire_rc resistance capacitance
  set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  dict for {via resistance} $via_resistance {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }
}
