# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set block [ord::get_db_block]
keep_port_buffers

# Take out the placer's own timing buffers
# Global placement buffers on its early wire estimates, and the repair behind the tree removed over a third
# of them again. Setup repair behind the tree buffers anew where the placed wires need it.
# Buffers beside a port's kept buffer stay, so that no kept net takes their loads.
proc beside_kept {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] isDoNotTouch]} {
        return 1
      }
    }
  }
  return 0
}
set placer_buffers {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  if {[beside_kept $inst]} {
    incr kept
  } else {
    lappend placer_buffers [get_cells [$inst getName]]
  }
}
puts "cts: $kept placer buffers beside port buffers kept"
puts "cts: [llength $placer_buffers] buffers of the placer's timing repair"
if {[llength $placer_buffers] > 0} {
  remove_buffers {*}$placer_buffers
}

# Take out the placer's inverter pairs too
# An inverter of the placer whose loads are all inverters of the placer hands them its input net.
set removed_inverters 0
set placer_inverters {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]] && [string match INV* [[$inst getMaster] getName]]} {
    lappend placer_inverters [$inst getName]
  }
}
foreach name $placer_inverters {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [beside_kept $inst]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set middle_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $middle_net eq "NULL" || [llength [$middle_net getBTerms]] > 0} {
    continue
  }
  set seconds {}
  foreach iterm [$middle_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![string match rebuffer* [$load getName]] || ![string match INV* [[$load getMaster] getName]]
        || [beside_kept $load]} {
      set seconds {}
      break
    }
    lappend seconds $load
  }
  if {[llength $seconds] == 0} {
    continue
  }
  foreach second $seconds {
    set output_net [[$second findITerm Y] getNet]
    if {$output_net ne "NULL"} {
      foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      foreach bterm [$output_net getBTerms] {
        $bterm disconnect
        $bterm connect $input_net
      }
    }
    odb::dbInst_destroy $second
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
    incr removed_inverters
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $middle_net
  incr removed_inverters
}
puts "cts: $removed_inverters inverters of the placer's timing repair removed in pairs"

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

# Lift the regions while the tree is built
# The tree builder keeps its buffers out of every region, so each tree behind a clock gate of the
# coefficient unit or the register file had its buffers on the region's edge: in run-l the coefficient
# unit's gates drove 26 um to their root buffers, its leaf buffers stood 37 to 47 um from their registers,
# and those registers' clock slew read 64.6 ps at SS in the flow and 60.7 ps at TT at sign-off. Moving the
# buffers to their loads after the tree was built left the tree unbalanced, with the flops' skew at SS at
# 66 to 72 ps (run-p, run-q) against 38 ps in run-l. The regions are therefore taken off for the tree
# builder and restored after it, with each tree buffer that it put inside a region in that region's group:
# the flops' skew at SS then read 30.7 ps and their worst clock slew 40.9 ps (run-r).
proc lift_regions {} {
  set block [ord::get_db_block]
  set saved {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set groups {}
    foreach group [$region getGroups] {
      lappend groups [list [$group getName] [$group getInsts]]
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
  }
  return $saved
}
proc restore_regions {saved} {
  set block [ord::get_db_block]
  foreach entry $saved {
    lassign $entry name type boxes groups
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    foreach group_entry $groups {
      lassign $group_entry group_name members
      set group [odb::dbGroup_create $region $group_name]
      foreach inst $members {
        $group addInst $inst
      }
    }
  }
  adopt_region_buffers
}
set lifted_regions [lift_regions]

# Build both trees with LVT buffers and bounded skew
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 30
restore_regions $lifted_regions

# Hang each macro on the leaf net of the nearest register of its former clock net
set macro_buffers {}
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

  # Drive the macro's clock pin through a buffer of its own
  # The pin loads 25 fF, and two of them on one leaf took its registers' clock slew past the limit.
  set macro_name [[$pin getInst] getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $macro_name/clk] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
    -buffer_name macro_clock_buffer -net_name macro_clock
  lappend macro_buffers [list $pin [net_driver [$pin getNet]] $leaf $registers]
}

# Clock each macro ahead of the registers that drive it
# The macro's inputs need 50 ps of hold, while a flop's clock-to-output at FF is about 30 ps, and a macro
# on a leaf came 30 to 40 ps after its drivers. Each macro's buffer moves up the tree, one level at a time,
# until the macro's fast-corner clock arrival leads the registers' mean by sram_clock_lead. Its setup at
# SS has the room, because the write data then need no hold buffers.
set sram_clock_lead 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach register [lindex $macro_buffers 0 3] {
  set arrival [get_property [get_pins [$register getName]/CLK] arrival_min_rise]
  set total [expr {$total + $arrival}]
  incr count
}
set register_arrival [expr {$total / $count}]
set target [expr {$register_arrival - $sram_clock_lead}]
puts [format "cts: registers of the macros' clock arrive at %.1f ps on average at FF, macro target %.1f ps" \
  $register_arrival $target]
foreach entry $macro_buffers {
  lassign $entry pin buffer leaf registers
  set macro_name [[$pin getInst] getName]
  set buffer_input [$buffer findITerm A]
  set net $leaf
  set level 0
  while {1} {
    set arrival [get_property [get_pins $macro_name/clk] arrival_min_rise]
    set driver [net_driver $net]
    if {$arrival <= $target || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    incr level
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
  }
  puts [format "cts: %s clk %d levels above the leaf on %s, %.1f ps at FF" $macro_name $level [$net getName] $arrival]
}

# Stitch the scan chains again, leaf by leaf
restitch_scan_chains $results/scan_chains.txt

# Read the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Repair the restitched scan nets, then setup, then hold at both corners
# Hold is repaired here only where the placement's estimate misses by over 10 ps, with no padding of ends
# that meet it. The last repair, on extracted wires after routing, holds the margin that its correlation
# with sign-off needs.
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin -10
adopt_region_buffers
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
