# Hsinchu-REG capture constraints with scan_en free

# Read capture as the release times it, but leave scan_en without case analysis
# scan_en then reaches the scan multiplexers and the clock gates' test enables from its clk-referenced input
# delay at the 100 MHz test clock, which no mode of the release times. test_mode stays at 1, as in capture.
set SIGNOFF_MODE capture
set test_ports_free 1
source [file join [file dirname [info script]] .. .. constraints hsinchu_reg.sdc]
set_case_analysis 1 [get_ports test_mode]
