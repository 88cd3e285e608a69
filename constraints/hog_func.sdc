# Benue-HOG function mode, 117.5 MHz

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 8.51 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan and the reset bypass are off in function mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hog_board.sdc]

# Port budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Reset
# rst_n is asynchronous and reaches only the first stage of the reset synchronizer. Its input delay
# gives the path a start, the maximum delay replaces the setup check with a bound of one period
# without clock latency, and the hold check is dropped because the second stage absorbs a late or
# metastable capture.
set_input_delay {*}$outside -max 3.4 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Pixel input
set pixel_inputs [get_ports {pix_tdata[*] pix_tuser[*] pix_tlast pix_tvalid}]
set_input_delay {*}$outside -max 3.4 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 3.4 [get_ports pix_tready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_tready]

# Level output
set level_outputs [get_ports {lvl_tdata[*] lvl_tlast lvl_tvalid}]
set_output_delay {*}$outside -max 3.4 $level_outputs
set_output_delay {*}$outside -min 0.0 $level_outputs
set_input_delay {*}$outside -max 3.4 [get_ports lvl_tready]
set_input_delay {*}$outside -min 0.0 [get_ports lvl_tready]

# Detection output
set detection_outputs [get_ports {det_tdata[*] det_tlast det_tvalid}]
set_output_delay {*}$outside -max 4.3 $detection_outputs
set_output_delay {*}$outside -min 0.0 $detection_outputs
set_input_delay {*}$outside -max 4.3 [get_ports det_tready]
set_input_delay {*}$outside -min 0.0 [get_ports det_tready]

# Memory test
set test_inputs [get_ports {bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*]}]
set_input_delay {*}$outside -max 3.4 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.4 [get_ports {bist_dout[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_dout[*]}]

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 3.4 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.4 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
