# Hsinchu-REG capture constraints with scan_en free

# Read capture as the release times it, but leave scan_en without case analysis
# scan_en then reaches the scan multiplexers and the clock gates' test enables from its clk-referenced input
# delay at the 100 MHz test clock, which no mode of the release times. test_mode stays at 1, as in capture.
set SIGNOFF_MODE capture
set test_ports_free 1
source [file join [file dirname [info script]] .. .. constraints hsinchu_reg.sdc]
set_case_analysis 1 [get_ports test_mode]

# Bound scan_en into the hclk registers by the test period
# In the test modes one 100 MHz test clock drives clk and hclk, so scan_en, which the constraints time on
# clk, reaches the hclk registers within one test period too. The 741 ps bound between the two clocks is
# kept for the functional crossings, and would else apply to scan_en's paths into 988 hclk registers.
set_max_delay $hclk_period -from [get_ports scan_en] -to [get_clocks hclk]
