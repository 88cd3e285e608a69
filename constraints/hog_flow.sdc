# Flow constraints: function mode with scan_en and test_mode left free, so that repair also sees the
# shift and reset bypass paths. Sign-off holds both by case analysis in each mode.

source [file join [file dirname [info script]] hog_func.sdc]

# Free the scan and test controls again for the flow
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Reset bypass
# With test_mode free, rst_n also reaches every register's reset pin through the bypass. Shift mode
# times that route at 40 ns with 10 ns of input delay, so the flow bounds it at the remaining 30 ns
# instead of the one period that holds rst_n to the synchronizer in function mode.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins */RESET_B]

# Scan and test controls
# scan_en and test_mode are constant in both sign-off modes and change only between shift and capture,
# at the tester's pace. The flow bounds their routes at the shift mode's 30 ns, like the reset bypass,
# so that repair builds their buffer trees for slew and hold rather than for one function-mode period.
set_max_delay 30.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
