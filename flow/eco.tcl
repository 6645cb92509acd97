# ECO on the routed design

source [file join [file dirname [info script]] setup.tcl]
keep_port_buffers

# Aim setup at 20 ps
# The ECO's own routing took up to 5 ps back (run-i), and on run-k sign-off read the port paths of rst_n and
# coef_ready up to 3.2 ps worse than this session, at +11.7 ps against release 1.0's +12.9 ps.
set setup_margin 20
set hold_margin 4

# Read the route stage's extraction at both corners
read_spef -corner slow $results/5_route.spef
read_spef -corner fast $results/5_route.spef

# Report what is left to repair
proc report_eco {when} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew, %d capacitance and %d fanout violations" \
    $when $setup $hold $slew $capacitance $fanout]
  return [list $setup $hold [expr {$slew + $capacitance + $fanout}]]
}
lassign [report_eco "routed design"] setup hold electrical
report_tns -max -digits 1
report_tns -min -digits 1

# Time the test modes with the sign-off constraints
source $flow_dir/test_modes.tcl
lassign [report_test_modes] test_setup test_hold

# Save the routed design unchanged when nothing misses
if {$setup >= $setup_margin && $hold >= $hold_margin && $electrical == 0
    && $test_setup >= $setup_margin && $test_hold >= $hold_margin} {
  puts "eco: nothing to repair, the routed design is saved unchanged"
  foreach suffix {odb def v spef} {
    file copy -force $results/5_route.$suffix $results/6_eco.$suffix
  }
  puts "saved $results/6_eco.odb, 6_eco.def and 6_eco.v as copies of 5_route"
  exit
}

# Take the fillers out, so the repair has room
remove_fillers

# Repair on the extracted wires, and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_test_modes $hold_margin $setup_margin
adopt_region_buffers
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -droute_end_iter 64 -verbose 1

# Count the cells by Vt, then fill the rows again
report_design_area
report_vt_mix
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
save_stage 6_eco

# Extract again and report
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco.spef
read_spef -corner slow $results/6_eco.spef
read_spef -corner fast $results/6_eco.spef
report_eco "after the ECO"
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $results/eco_worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/eco_worst_hold.rpt
