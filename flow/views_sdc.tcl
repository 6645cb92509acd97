# Constraints by mode

set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(SIGNOFF_MODE)
set design $::env(DESIGN_TOP)
set_thread_count 4

# Read the slow corner and its extracted wires
# The port budgets count from the registers' mean clock arrival, so the written file names the reference pin
# that this layout gives.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(INPUT_ODB)
read_spef $::env(INPUT_SPEF)

# Read the sign-off constraints of this mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Write them as resolved for this layout
write_sdc -digits 4 $views/${design}_$mode.sdc
puts "views: wrote ${design}_$mode.sdc"
