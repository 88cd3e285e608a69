# Flow constraints: function mode with scan_en and test_mode left free, so that repair also sees the
# shift and reset bypass paths. Sign-off holds both by case analysis in each mode.

source [file join [file dirname [info script]] hog_func.sdc]

# Free the scan and test controls again for the flow
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
