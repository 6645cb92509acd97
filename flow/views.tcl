# Corner views

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_TOP)
set_thread_count 4

# Read the timing views of this corner alone
# With several corners loaded, every timing model gets the slow corner's clock-to-output.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(INPUT_ODB)

# Extract the routed wires, or take the release's own extraction where VIEW_SPEF names one
set suffix [string tolower $corner]
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  file copy -force $::env(VIEW_SPEF) $views/${design}_$suffix.spef
  puts "views: ${design}_$suffix.spef copied from $::env(VIEW_SPEF)"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${design}_$suffix.spef
  puts "views: wrote ${design}_$suffix.spef"
}
read_spef $views/${design}_$suffix.spef

# Read the functional constraints without drivers on the clock ports
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Report the corner's slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib
puts "views: wrote ${design}_$suffix.lib"
