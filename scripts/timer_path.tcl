# One path of the routed design in the running timer
#
# Reads the release's LEFs and DEF, the timing views of one corner for every flavour in CELL_FLAVOURS, the
# given parasitics and the sign-off constraints of one mode, then reports the worst setup path to one pin
# with each stage's slew and load. Run in two timers on the same inputs, the reports can be compared arc
# by arc (scripts/compare_paths.py).
#
# Settings: PLATFORM_DIR, TIMER_LEFS (tech LEF first), TIMER_DEF, TIMER_SPEF, TIMER_SDC, TIMER_MODE,
# TIMER_CORNER (SS, TT or FF), TIMER_PIN, CELL_FLAVOURS (such as "RVT LVT SLVT").

set_thread_count 4
foreach name {PLATFORM_DIR TIMER_LEFS TIMER_DEF TIMER_SPEF TIMER_SDC TIMER_MODE TIMER_CORNER TIMER_PIN CELL_FLAVOURS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "timer: $name is not set"
  }
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(TIMER_CORNER)
foreach vt $::env(CELL_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {[llength $files] != 1} {
      error "timer: [llength $files] timing views of $group $vt at $corner"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
foreach lef $::env(TIMER_LEFS) {
  read_lef $lef
}
read_def $::env(TIMER_DEF)
read_spef $::env(TIMER_SPEF)

# The sign-off constraints of the mode, with the clocks propagated as sign-off takes them
set ::SIGNOFF_MODE $::env(TIMER_MODE)
set ::env(SIGNOFF_MODE) $::env(TIMER_MODE)
source $::env(TIMER_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

set pins [get_pins -quiet $::env(TIMER_PIN)]
if {[llength $pins] != 1} {
  error "timer: [llength $pins] pins match $::env(TIMER_PIN)"
}
puts "timer: path to $::env(TIMER_PIN)"
report_checks -path_delay max -to $pins -fields {slew cap input_pins} -digits 1
puts "timer: end of path"
