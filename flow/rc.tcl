# Per-layer wire resistance and capacitance for the estimates before extraction, in the library's units (kohm and pF
# per um). Metal2 to Metal5 are the per-layer least-squares fit of scripts/rc_correlation.tcl on the first routed run
# of commit 7e16aa3 (record First routed pass and whole sign-off): each net's OpenRCX capacitance at the nominal rules
# and each two-pin net's resistance against its global route length on each layer, vias lumped into the layers.
# The platform's own values, a fit over small designs, put Metal5 at 8.57e-05 pF/um against the 2.173e-04 fitted here,
# and the global-route estimate of the total wire capacitance was 19.6% under the extraction. Metal1 carries no signal
# wire; the vias and the clock wire keep the platform's values. The default signal wire is the fit averaged by
# global-route length.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 1.538E-03 -capacitance 1.785E-04
set_layer_rc -layer Metal3 -resistance 1.247E-03 -capacitance 2.142E-04
set_layer_rc -layer Metal4 -resistance 6.853E-04 -capacitance 1.993E-04
set_layer_rc -layer Metal5 -resistance 8.352E-04 -capacitance 2.173E-04
set_wire_rc -signal -resistance 1.162E-03 -capacitance 2.011E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
