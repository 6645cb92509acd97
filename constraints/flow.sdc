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

