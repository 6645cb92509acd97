# Routing

source [file join [file dirname [info script]] setup.tcl]
keep_port_buffers

# Route globally; the M7 obstructions hold the reserved tracks
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics and route the changes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0
adopt_region_buffers
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
estimate_parasitics -global_routing
report_design_area
report_vt_mix
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Route in detail
detailed_route -output_drc $results/route_drc.rpt -droute_end_iter 64 -verbose 1

# Fill the rows, so that every n-well runs on to a tap
# Fillers carry only the rails, so they go in after routing. Decaps would add metal beside the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
save_stage 5_route

# Report timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route.spef
read_spef $results/5_route.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $results/route_worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/route_worst_hold.rpt
