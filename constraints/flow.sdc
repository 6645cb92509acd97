# Hsinchu-REG flow constraints

# Read the functional mode with scan_en and test_mode left free
# Synthesis and layout then time and repair the shift paths too. Only sign-off holds them by case analysis.
set SIGNOFF_MODE func
set test_ports_free 1
source [file join [file dirname [info script]] hsinchu_reg.sdc]

# test_mode is static: it is set before a test starts and held through it, and sign-off times each of its
# two values by case analysis. Cut its setup paths here, which would else run through the reset bypass into
# every register at the core period, and keep its hold checks.
set_false_path -setup -from [get_ports test_mode]


# scan_en moves only at the 10 ns shift clock, and sign-off holds it at one value in each mode. The flow
# leaves it free for hold repair, so bound its setup into fabric registers by the fabric period instead of
# the 741 ps crossing bound, which it would else take from its clk-referenced input delay.
set_max_delay 2500 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
