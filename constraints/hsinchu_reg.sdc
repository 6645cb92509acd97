# Hsinchu-REG sign-off constraints

# Select the mode
# SIGNOFF_MODE picks func, shift or capture. The flow's own file also sets test_ports_free, which leaves scan_en
# and test_mode without case analysis.
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture}} {
    error "hsinchu_reg.sdc: unknown mode '$mode', expected func, shift or capture"
}
if {![info exists test_ports_free]} {
    set test_ports_free 0
}
if {![info exists test_crossings_cut]} {
    set test_crossings_cut 0
}

# Core clock
# Times are in ps and loads in fF, the units of the ASAP7 libraries.
if {$mode eq "func"} {
    set clk_period 741
} else {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
if {$mode eq "func"} {
    set hclk_period 2500
    set hclk_setup_uncertainty 75
} else {
    set hclk_period 10000
    set hclk_setup_uncertainty 22
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Derates for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has only a typical view, so its own delays get 10% either way instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Hold the test controls at the mode's values
# Only the sign-off modes do this: the flow leaves both free, so that shift and capture paths through the clock
# gates, the scan flops and the reset bypass get hold repair.
if {!$test_ports_free} {
    set scan_en_value [dict get {func 0 shift 1 capture 0} $mode]
    set test_mode_value [dict get {func 0 shift 1 capture 1} $mode]
    set_case_analysis $scan_en_value [get_ports scan_en]
    set_case_analysis $test_mode_value [get_ports test_mode]
}

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports coef_*]

# Read the helpers for clock arrivals
source /opt/signoff/sdc.tcl

# Balance the test clock on both ports
# In shift and capture one 100 MHz test clock drives clk and hclk, and the top delays each pin so that both trees
# reach their registers at the same mean time, within test_clock_tolerance. hclk therefore gets the difference of
# the two mean latencies as source latency, and the tolerance is uncertainty between the two clocks. A session
# with several corners names the one to balance at in test_balance_corner.
set test_clock_tolerance 10
if {$mode ne "func" && !$test_crossings_cut} {
    if {![info exists test_balance_corner]} {
        set test_balance_corner ""
    }
    set_clock_latency -source 0 [get_clocks hclk]
    set test_balance [expr {[mean_clock_arrival clk $test_balance_corner] - [mean_clock_arrival hclk $test_balance_corner]}]
    set_clock_latency -source $test_balance [get_clocks hclk]
    set_clock_uncertainty -setup [expr {22 + $test_clock_tolerance}] -from [get_clocks clk] -to [get_clocks hclk]
    set_clock_uncertainty -setup [expr {22 + $test_clock_tolerance}] -from [get_clocks hclk] -to [get_clocks clk]
    set_clock_uncertainty -hold [expr {8 + $test_clock_tolerance}] -from [get_clocks clk] -to [get_clocks hclk]
    set_clock_uncertainty -hold [expr {8 + $test_clock_tolerance}] -from [get_clocks hclk] -to [get_clocks clk]
}

# Budgets count from the mean clock arrival at the registers
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Budgets by interface
if {$mode eq "func"} {
    set stream_budget 300
    set coef_budget 330
    set ahb_budget 1250
} else {
    set stream_budget [expr {0.25 * $clk_period}]
    set coef_budget [expr {0.25 * $clk_period}]
    set ahb_budget [expr {0.25 * $hclk_period}]
}
set clk_test_budget [expr {0.25 * $clk_period}]
set hclk_test_budget [expr {0.25 * $hclk_period}]

# Reference and moving streams
set stream_inputs [get_ports {ref_valid ref_data[*] mov_valid mov_data[*]}]
set stream_outputs [get_ports {ref_ready mov_ready}]
set_input_delay {*}$clk_outside -max $stream_budget $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_budget $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# Coefficient stream
set_input_delay {*}$clk_outside -max $coef_budget [get_ports coef_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports coef_ready]
set_output_delay {*}$clk_outside -max $coef_budget [get_ports {coef_valid coef_data[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {coef_valid coef_data[*]}]

# AHB-Lite and interrupt
set ahb_inputs [get_ports {hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$hclk_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan chain 0 on hclk, chains 1 to 7 on clk
set_input_delay {*}$hclk_outside -max $hclk_test_budget [get_ports {scan_in[0]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$hclk_outside -max $hclk_test_budget [get_ports {scan_out[0]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[0]}]
set clk_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max $clk_test_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_test_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# Test controls, timed on clk
# They reach the registers of hclk too, which see them through the crossing bound below.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max $clk_test_budget $test_controls
set_input_delay {*}$clk_outside -min 0 $test_controls

# Crossings between clk and hclk
# In func the two clocks come from unrelated sources. Every signal that passes between them goes through a
# reg_sync synchronizer or is a word held still by a toggle handshake, so only a bound on the wire and logic delay
# is kept: one core period, so that each bit settles within one cycle of either clock. Hold between them is
# meaningless there and is cut. In shift and capture the test clock above drives both domains, so the crossings
# are timed like any other path, with hold. test_crossings_cut keeps the cut in the test modes as well, as
# releases 1.1 to 1.3 were laid out; only their layout stages set it, to rebuild those databases unchanged.
if {$mode eq "func" || $test_crossings_cut} {
    set crossing_bound 741
    set_clock_groups -name unrelated_sources -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks hclk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}

# Resets
# rst_n and hresetn are asserted asynchronously and released through two-stage synchronizers in their own
# domain, and they also gate the ready, valid and interrupt outputs at once. Each gets one period of its own
# clock as a bound in place of a clocked budget, so that the gated outputs keep what their output delay
# leaves of the cycle, and no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
