# Clock tree

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
keep_port_buffers

# Take the macro clock pins off the nets, so the tree builder makes no separate macro tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers {}
  foreach sink [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
      lappend registers [$sink getInst]
    }
  }
  if {[llength $registers] == 0} {
    error "cts: no register shares the clock of [$inst getName]"
  }
  lappend macro_clocks [list $pin $registers]
  $pin disconnect
}

# Build both trees with LVT buffers and bounded skew
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 30

# Hang each macro on the leaf net of the nearest register of its former clock net
foreach entry $macro_clocks {
  lassign $entry pin registers
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach register $registers {
    set box [$register getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  $pin connect $leaf
  puts [format "cts: %s clk on %s beside %s (%.1f um)" [[$pin getInst] getName] [$leaf getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]

  # Drive the macro's clock pin through a buffer of its own
  # The pin loads 25 fF, and two of them on one leaf took its registers' clock slew past the limit.
  set macro_name [[$pin getInst] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $macro_name/clk] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock
}

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# Report timing behind the tree
estimate_parasitics -placement
report_clock_skew
report_design_area
report_vt_mix
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end > $results/cts_worst_paths.rpt

save_stage 4_cts
