# MODE
# A mode file sets ::timing_mode and sources this one. The flow reads this file alone, with the functional periods.
if {![info exists ::timing_mode]} {
  set ::timing_mode func
}
set periods [dict get {func {clk 8.333 time_clk 8.0} shift {clk 40.0 time_clk 40.0}} $::timing_mode]

# CLOCKS
create_clock -name clk -period [dict get $periods clk] [get_ports clk]
create_clock -name time_clk -period [dict get $periods time_clk] [get_ports time_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set time_clock [at_mean_arrival time_clk]

# Queue manager
set_input_delay {*}$core_clock -max 3.3 [get_ports {qm_req_ready qm_rsp_*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {qm_req_ready qm_rsp_*}]
set_output_delay {*}$core_clock -max 3.3 [get_ports {qm_req_valid qm_req_port* qm_req_stream*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {qm_req_valid qm_req_port* qm_req_stream*}]

# Grants
set_input_delay {*}$core_clock -max 4.2 [get_ports {gnt_ready* gnt_pready*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {gnt_ready* gnt_pready*}]
set_output_delay {*}$core_clock -max 4.2 [get_ports {gnt_valid* gnt_stream* gnt_express* gnt_hold*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {gnt_valid* gnt_stream* gnt_express* gnt_hold*}]

# Configuration
set_input_delay {*}$core_clock -max 4.6 [get_ports {cfg_in_tdata* cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {cfg_in_tdata* cfg_in_tvalid cfg_in_tlast cfg_out_tready}]
set_output_delay {*}$core_clock -max 4.6 [get_ports {cfg_in_tready cfg_out_tdata* cfg_out_tvalid cfg_out_tlast}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {cfg_in_tready cfg_out_tdata* cfg_out_tvalid cfg_out_tlast}]

# Time
set_input_delay {*}$time_clock -max 3.6 [get_ports time_ns*]
set_input_delay {*}$time_clock -min 0.0 [get_ports time_ns*]

# Test
# Chain 22 shifts on time_clk, every other chain on clk.
set scan_core_in [get_ports {scan_en test_mode}]
set scan_core_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend scan_core_in {*}[get_ports scan_in[$chain]]
  lappend scan_core_out {*}[get_ports scan_out[$chain]]
}
set_input_delay {*}$core_clock -max 2.0 $scan_core_in
set_input_delay {*}$core_clock -min 0.0 $scan_core_in
set_output_delay {*}$core_clock -max 2.0 $scan_core_out
set_output_delay {*}$core_clock -min 0.0 $scan_core_out
set_input_delay {*}$time_clock -max 2.0 [get_ports {scan_in[22]}]
set_input_delay {*}$time_clock -min 0.0 [get_ports {scan_in[22]}]
set_output_delay {*}$time_clock -max 2.0 [get_ports {scan_out[22]}]
set_output_delay {*}$time_clock -min 0.0 [get_ports {scan_out[22]}]

# TIME CROSSING
# The time sample crosses as held data behind a synchronized toggle, so it is bounded by the capturing period rather than timed as a synchronous path.
set_max_delay -ignore_clock_latency [dict get $periods clk] -from [get_clocks time_clk] -to [get_clocks clk]
# The held sample is stable when the toggle selects it, so the crossing has no hold check.
set_false_path -hold -from [get_clocks time_clk] -to [get_clocks clk]
# The toggle acknowledge and the core's reset state go back to the time domain through synchronizers.
set_max_delay -ignore_clock_latency [dict get $periods time_clk] -from [get_clocks clk] -to [get_clocks time_clk]
# Synchronized signals into the time domain have no hold relation to clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks time_clk]

# ASYNCHRONOUS RESETS
# Resets assert without a clock and reach the reset synchronizers, and every register only in test mode; half a core period bounds that spread.
# In test mode rst_n also reaches the data inputs of the calendar's edge-reset registers through the bypass, so the same bound covers them.
# In functional mode the edge-reset chain samples the synchronized core reset as ordinary clk data.
set_max_delay -ignore_clock_latency [expr {[dict get $periods clk] / 2.0}] -from [get_ports {rst_n time_rst_n}]
# An unclocked reset input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n time_rst_n}]
