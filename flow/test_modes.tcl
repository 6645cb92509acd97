# Timing in the test modes

set test_modes_sdc [file normalize [file join [file dirname [info script]] .. constraints hsinchu_reg.sdc]]
set test_modes_flow_sdc $::env(DESIGN_SDC)

# Keep hold between clk and hclk cut in the test modes
# Releases 1.1 to 1.3 were laid out so, and their stages keep the cut to rebuild those databases unchanged. A
# stage that times the test clock across both domains sets test_modes_cut_crossings to 0 after it sources
# this file.
set test_modes_cut_crossings 1

# Pins that take the scan enable's case analysis
# The scan flops' SE pins hold the mode's value, and the clock gates' SE pins stay free. OpenSTA passes no
# rising edge through an ICG whose SE is held at 1, so with the value on the port every register behind a gate
# would lose its setup and hold checks in shift mode. The router's own timer passes the edge either way.
proc scan_enable_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "test modes: no scan flop SE pins found"
  }
  return $pins
}

# Count unclocked register pins and untimed register data pins
# check_setup prints a warning only where a count is not zero, and any other line is taken as an error. It
# misses a register behind a gate that passes no rising edge, whose clock pin still shows the clock, so the D
# and SI pins with neither a setup nor a hold check are counted as well.
proc count_untimed {} {
  with_output_to_variable text {
    check_setup -no_clock
  }
  set unclocked 0
  foreach line [split [string trim $text] "\n"] {
    if {[regexp {There (?:are|is) (\d+) unclocked register/latch pins?} $line -> count]} {
      set unclocked $count
    } elseif {[string trim $line] ne ""} {
      error "test modes: unread check_setup line: $line"
    }
  }
  set untimed 0
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] in {D SI}
        && [get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
      incr untimed
    }
  }
  return [list $unclocked $untimed]
}

# Worst setup and hold at both corners, in ps
proc mode_slack {} {
  set slack {}
  foreach corner {slow fast} {
    foreach side {max min} {
      lappend slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}]
    }
  }
  return $slack
}

# Report one mode and return its worst setup and hold
proc report_mode {mode} {
  lassign [mode_slack] setup_ss hold_ss setup_ff hold_ff
  lassign [count_untimed] unclocked untimed
  puts [format "test modes: %s, setup %.1f ps at SS and %.1f ps at FF, hold %.1f ps at SS and %.1f ps at FF" \
    $mode $setup_ss $setup_ff $hold_ss $hold_ff]
  puts [format "test modes: %s, %d unclocked register pins, %d untimed register data pins" \
    $mode $unclocked $untimed]
  return [list [expr {min($setup_ss, $setup_ff)}] [expr {min($hold_ss, $hold_ff)}] [expr {$unclocked + $untimed}]]
}

# Read the sign-off constraints of a test mode over the flow's
# The clocks are defined anew and every delay, budget and bound is replaced. The flow's two own exceptions on
# test_mode and scan_en are taken out by hand, since the sign-off file has neither.
proc read_test_mode {mode} {
  set ::SIGNOFF_MODE $mode
  set ::test_ports_free 0
  set ::test_crossings_cut $::test_modes_cut_crossings
  read_sdc $::test_modes_sdc
  set_propagated_clock [all_clocks]
  unset_path_exceptions -setup -from [get_ports test_mode]
  unset_path_exceptions -from [get_ports scan_en] -to [get_clocks hclk]

  # Take out the flow's group and bounds between the clocks, which a new clock of the same name keeps
  if {!$::test_modes_cut_crossings} {
    unset_clock_groups -asynchronous -name unrelated_sources
    foreach {from to} {clk hclk hclk clk} {
      unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }

  # Count what the sign-off file leaves unclocked here
  lassign [count_untimed] unclocked untimed
  puts [format "test modes: %s as signed off, %d unclocked register pins, %d untimed register data pins" \
    $mode $unclocked $untimed]

  # Move the scan enable's value from the port to the scan flops
  set value [dict get {shift 1 capture 0} $mode]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis $value $::test_modes_scan_pins

  # Cut setup from scan_en, which now reaches the clock gates' SE pins
  # scan_en is held still through each test mode, and its paths into gates of hclk would else take the 741 ps
  # crossing bound from its clk-referenced input delay. Hold from it is kept.
  set_false_path -setup -from [get_ports scan_en]
}

# Stop where a test mode times fewer registers than the flow's own constraints
proc check_untimed {mode untimed flow_untimed} {
  if {$untimed > $flow_untimed} {
    error "test modes: $mode leaves $untimed register pins unclocked or untimed, the flow's constraints $flow_untimed"
  }
}

# Read the flow's constraints back
proc read_flow_mode {} {
  unset_case_analysis $::test_modes_scan_pins
  unset_case_analysis [get_ports test_mode]
  unset_path_exceptions -setup -from [get_ports scan_en]
  if {!$::test_modes_cut_crossings} {
    set_clock_latency -source 0 [get_clocks hclk]
  }
  read_sdc $::test_modes_flow_sdc
  set_propagated_clock [all_clocks]
}

# Time both test modes, then the flow's own constraints again
# Returns the worst setup and hold in ps over the test modes and both corners.
proc report_test_modes {} {
  set ::test_modes_scan_pins [scan_enable_pins]
  set flow_untimed [lindex [report_mode "func as the flow reads it"] 2]
  set worst {}
  foreach mode {capture shift} {
    read_test_mode $mode
    lassign [report_mode $mode] setup hold untimed
    check_untimed $mode $untimed $flow_untimed
    lappend worst $setup $hold
  }
  read_flow_mode
  report_mode func
  lassign $worst capture_setup capture_hold shift_setup shift_hold
  return [list [expr {min($capture_setup, $shift_setup)}] [expr {min($capture_hold, $shift_hold)}]]
}

# Repair hold and setup in both test modes
# Call it inside the incremental route, ahead of detailed placement. It returns the func setup and hold in ps
# and the count of untimed register pins, read at the end, which show whether a test-mode repair cost the
# functional clock anything.
proc repair_test_modes {hold_margin {setup_margin 0}} {
  set ::test_modes_scan_pins [scan_enable_pins]
  set flow_untimed [lindex [report_mode "func as the flow reads it"] 2]
  foreach mode {capture shift} {
    read_test_mode $mode
    lassign [report_mode $mode] setup hold untimed
    check_untimed $mode $untimed $flow_untimed
    if {$setup < $setup_margin} {
      repair_timing -setup -setup_margin $setup_margin
    }
    if {$hold < $hold_margin} {
      repair_timing -hold -hold_margin $hold_margin
    }
    if {$setup < $setup_margin || $hold < $hold_margin} {
      report_mode "$mode after repair"
    }
  }

  # Repair setup at the functional clock again where it now misses
  # Hold buffers added in a test mode see only that mode's 10 ns setup, so they can land on paths that are
  # critical at 741 ps.
  read_flow_mode
  set result [report_mode func]
  if {[lindex $result 0] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    set result [report_mode "func after repair"]
  }
  return $result
}
