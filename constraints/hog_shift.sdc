# Benue-HOG scan shift mode, 25 MHz

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift with the reset synchronizer bypassed, so the tester drives rst_n directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hog_board.sdc]

# Reset synchronizer input
# In shift the first stage loads its scan input, since its next state is (SCE*SCD)+(SCE'*D) and
# scan_en holds SCE at 1, so rst_n at its D pin is never captured. As in function mode, rst_n stays
# asynchronous there, and the hold check on that pin is dropped.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset_sync.stage1$_DFF_P_/D}]

# Port budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
