# TEST PINS
# Both sign-off modes hold scan enable and test mode by case analysis, so neither times their paths, and an
# exception on them in the SDC would match no path there. The flow leaves them free for hold repair, and bounds their
# setup by the shift period less the tester's 2 ns.
set_max_delay [expr {$shift_period - 2.0}] -from [get_ports {scan_en test_mode}]

# DATA SLEW
set_max_transition $data_max_slew [current_design]
