# ECO3 on the routed design of release 1.3

source $::env(FLOW_DIR)/setup.tcl
set eco3_dir [file dirname [file normalize [info script]]]
source [file join $eco3_dir .. eco2 rvt.tcl]
keep_port_buffers
set block [ord::get_db_block]
set db [ord::get_db]
set eco_results $::env(ECO_RESULTS_DIR)
set started [clock seconds]

proc lap {step} {
  puts [format "eco3: %-44s %4d s" $step [expr {[clock seconds] - $::started}]]
}

# Read the RVT views and the release's extraction at both corners
read_rvt_lef
read_rvt_liberty {slow fast} {SS FF}
read_spef -corner slow $::env(INPUT_SPEF)
read_spef -corner fast $::env(INPUT_SPEF)
check_liberty_cells

# Read the constraints again, now that every cell has its timing view
# The port budgets count from the registers' clock arrivals, which the setup read before the RVT flops had arcs.
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
puts [format "eco3: start, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Time the test clock across both domains, balanced at the fast corner
# The balance differs by corner and a session has one value, so the crossings are judged corner by corner
# below, each with its own balance.
source $flow_dir/test_modes.tcl
set ::test_modes_cut_crossings 0
set ::test_balance_corner fast

# Margins in ps
# The release's extraction is OpenROAD's with the platform's via resistances, which reads as sign-off's, so
# the hold margin is ECO2's final one.
set setup_margin 0
set hold_margin 2.0
set crossing_hold_margin 2.0

# Note every start cell's place, and lock it
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
lap "start: [dict size $start_places] cells"

remove_fillers
global_route -start_incremental

# Take the new cones in
source $::env(ECO_EDITS)

# Spell the edits' names as the database does
# Names read from the netlist keep their brackets escaped, as the DEF, the netlist and the extraction write
# them. A new register named with bare brackets went out as a bus bit, and sign-off's timing then found its
# nets without parasitics.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
set eco_cells [lmap cell $eco_cells {lreplace $cell 0 0 [db_name [lindex $cell 0]]}]
set eco_pins [lmap connection $eco_pins {
  lassign $connection inst_name pin net_name
  list [db_name $inst_name] $pin [db_name $net_name]
}]
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_registers {}
foreach cell $eco_cells {
  lassign $cell name master kind source
  odb::dbInst_create $block [$db findMaster $master] $name
  if {$kind eq "register"} {
    lappend new_registers [list $name $source]
  }
}
set old_nets {}
foreach connection $eco_pins {
  lassign $connection inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}
global_connect
lap "took in [llength $eco_cells] cells and [llength $eco_nets] nets"

# Remove the logic that no longer drives anything
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc remove_dead_logic {net_names} {
  set block [ord::get_db_block]
  set removed {}
  while {[llength $net_names] > 0} {
    set net [$block findNet [lindex $net_names 0]]
    set net_names [lrange $net_names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver_iterm $net]
    if {[llength [$net getITerms]] > ($driver ne "" ? 1 : 0)} {
      continue
    }
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|fakeram|TAP)} $master] || [$inst isDoNotTouch]} {
        continue
      }
      set unloaded 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
            && [llength [[$iterm getNet] getITerms]] > 1} {
          set unloaded 0
        }
      }
      if {!$unloaded} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend net_names [[$iterm getNet] getName]
        }
      }
      lappend removed [list [$inst getName] $master]
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  return $removed
}
set removed_cells [remove_dead_logic [lsort -unique $old_nets]]
foreach cell $removed_cells {
  puts "eco3: removed [lindex $cell 1] [lindex $cell 0], which no longer drives a load"
}
lap "removed [llength $removed_cells] cells"

# Find the leaf nets of the clock tree behind a clock gate or a clock port
# A port's tree is followed up to the clock gates, whose registers have trees of their own.
proc gate_leaves {gate_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  set port [$block findBTerm $gate_name]
  if {$gate ne "NULL"} {
    set nets [list [[$gate findITerm GCLK] getNet]]
  } elseif {$port ne "NULL"} {
    set nets [list [$port getNet]]
  } else {
    error "eco3: no clock gate or clock port $gate_name"
  }
  set leaves [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match SDF* $master]} {
        dict lappend leaves [$net getName] $inst
      }
    }
  }
  return $leaves
}

# Build the free space of the rows once the fillers are out
# Rows that macros cut share a level, which holds each of their pieces.
set pieces {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site_width [[$row getSite] getWidth]
  lappend pieces [list $y $x [expr {$x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient] \
    [[$row getSite] getHeight]]
}
set pieces [lsort -integer -index 0 $pieces]
set row_height [lindex $pieces 0 5]
set row_base [lindex $pieces 0 0]
set rows {}
foreach piece $pieces {
  set level [expr {([lindex $piece 0] - $row_base) / $row_height}]
  while {[llength $rows] <= $level} {
    lappend rows {}
  }
  lset rows $level [concat [lindex $rows $level] [list $piece]]
}
set taken [dict create]

proc take_box {x0 y0 x1 y1} {
  set first [expr {max(0, ($y0 - $::row_base) / $::row_height)}]
  set last [expr {min([llength $::rows] - 1, ($y1 - 1 - $::row_base) / $::row_height)}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend ::taken $row [list $x0 $x1]
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Note the regions, which new cells of other units stay out of
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [lindex [$region getGroups] 0]]
  }
}

proc region_of_unit {name} {
  if {[string match u_coef_out.* $name]} {
    return coef_out_region
  }
  return ""
}

# Place a cell in the free site nearest to a point, inside its unit's region or outside every region
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set region [region_of_unit [$inst getName]]
  set best {}
  set best_cost 1e18
  set row_count [llength $::rows]
  set centre [expr {max(0, min($row_count - 1, ($y - $::row_base) / $::row_height))}]
  for {set step 0} {$step < $row_count} {incr step} {
    foreach row [lsort -unique [list [expr {$centre - $step}] [expr {$centre + $step}]]] {
      if {$row < 0 || $row >= $row_count} {
        continue
      }
      foreach piece [lindex $::rows $row] {
        lassign $piece row_y row_x0 row_x1 site_width orient
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} {
          continue
        }

        # Free gaps of the row, with the regions taken or kept to
        set busy {}
        if {[dict exists $::taken $row]} {
          set busy [dict get $::taken $row]
        }
        set low $row_x0
        set high $row_x1
        foreach box $::region_boxes {
          lassign $box name x0 y0 x1 y1
          if {$row_y < $y0 || $row_y >= $y1} {
            if {$name eq $region} {
              set busy [list [list $row_x0 $row_x1]]
            }
            continue
          }
          if {$name eq $region} {
            set low [expr {max($low, $x0)}]
            set high [expr {min($high, $x1)}]
          } else {
            lappend busy [list $x0 $x1]
          }
        }
        set cursor $low
        foreach interval [concat [lsort -integer -index 0 $busy] [list [list $high $high]]] {
          lassign $interval x0 x1
          set gap_end [expr {min($x0, $high)}]
          if {$gap_end - $cursor >= $width} {
            set spot [expr {max($cursor, min($x - $width / 2, $gap_end - $width))}]
            set spot [expr {$row_x0 + (($spot - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            if {$spot + $width > $gap_end} {
              set spot [expr {$spot - $site_width}]
            }
            if {$spot >= $cursor} {
              set cost [expr {abs($spot + $width / 2 - $x) + $dy}]
              if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $spot $row_y $orient $row]
              }
            }
          }
          set cursor [expr {max($cursor, $x1)}]
        }
      }
    }
    if {$step * $::row_height > $best_cost} {
      break
    }
  }
  if {$best eq ""} {
    error "eco3: no free site for [$inst getName]"
  }
  lassign $best spot row_y orient row
  $inst setOrient $orient
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {$region ne ""} {
    foreach box $::region_boxes {
      if {[lindex $box 0] eq $region} {
        [lindex $box 5] addInst $inst
        break
      }
    }
  }
  return $best_cost
}

# Find the centre of the placed cells that a cell connects to
proc connected_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      set box [$other_inst getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Buffer each start net that a new cone reads, beside the net's driver
# A copy placed at its cone's centre would otherwise hang a long wire on the start net and slow the start
# net's own paths.
set new_insts {}
foreach cell $eco_cells {
  lappend new_insts [$block findInst [lindex $cell 0]]
}
set leaf_buffers {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_insts [$iterm getInst]] >= 0} {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  set index [llength $leaf_buffers]
  set buffer [odb::dbInst_create $block $buffer_master "eco3_leaf_buffer$index"]
  set buffered [odb::dbNet_create $block "eco3_leaf_buffer${index}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set driver [net_driver_iterm $net]
  if {$driver ne ""} {
    set box [[$driver getInst] getBBox]
    place_near $buffer [$box xCenter] [$box yCenter]
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    place_near $buffer [$box xCenter] [$box yCenter]
  }
  lappend leaf_buffers $buffer
}
global_connect
lap "buffered [llength $leaf_buffers] start nets that the cones read"

# Find the centre of the placed cells of a new cell's own module
proc module_centre {name} {
  set prefix [string range $name 0 [string last . $name]]
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [$inst isPlaced]} {
      set box [$inst getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0 || $prefix eq ""} {
    return ""
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Read the chain list, and count each chain's flops
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

set chain_file [open $::env(INPUT_CHAINS)]
set chain_lines {}
set chain_of [dict create]
set chain_length [dict create]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  # Split by spaces alone, since the names keep the escapes of their brackets
  lassign [regexp -all -inline {\S+} $line] chain position name domain inverted
  lappend chain_lines [list $chain $position $name $domain]
  dict set chain_of [plain_name $name] $chain
  dict incr chain_length $chain
}
close $chain_file

# Hang each new register on a leaf of its gate's tree, beside a chained flop of that leaf that it will stand
# ahead of in the chain. The flop is the one nearest to the register's placed loads, to the centre of its
# module, or to the centre of the gate's registers, among the flops of the shortest chains, so that the
# clock wire stays short and the chains of the domain keep lengths within one flop. A root-clock register's
# leaves span the die, so its module gives the place.
set new_leaf [dict create]
set taken_flops [dict create]
foreach entry $new_registers {
  lassign $entry name gate
  set inst [$block findInst $name]
  set leaves [gate_leaves $gate]
  set centre [connected_centre $inst]
  if {$centre eq ""} {
    set centre [module_centre $name]
  }
  if {$centre eq ""} {
    set x 0.0
    set y 0.0
    set count 0
    dict for {leaf flops} $leaves {
      foreach flop $flops {
        set box [$flop getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        incr count
      }
    }
    set centre [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
  }
  set shortest 1e18
  dict for {leaf flops} $leaves {
    foreach flop $flops {
      set flop_name [plain_name [$flop getName]]
      if {[dict exists $chain_of $flop_name]} {
        set shortest [expr {min($shortest, [dict get $chain_length [dict get $chain_of $flop_name]])}]
      }
    }
  }
  set best ""
  set best_distance 1e18
  dict for {leaf flops} $leaves {
    foreach flop $flops {
      set flop_name [plain_name [$flop getName]]
      if {![dict exists $chain_of $flop_name] || [dict exists $taken_flops $flop_name]
          || [dict get $chain_length [dict get $chain_of $flop_name]] != $shortest} {
        continue
      }
      set box [$flop getBBox]
      set distance [expr {abs([$box xCenter] - [lindex $centre 0]) + abs([$box yCenter] - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $leaf $flop]
      }
    }
  }
  if {$best eq ""} {
    error "eco3: no chained flop on the leaves of $gate for $name"
  }
  lassign $best leaf neighbour
  set chain [dict get $chain_of [plain_name [$neighbour getName]]]
  dict set taken_flops [plain_name [$neighbour getName]] 1
  dict incr chain_length $chain
  [$inst findITerm CLK] connect [$block findNet $leaf]
  set box [$neighbour getBBox]
  place_near $inst [$box xCenter] [$box yCenter]
  dict set new_leaf $name [list $leaf $neighbour]
  puts "eco3: $name clocked from $leaf beside [$neighbour getName], chain $chain"
}

# Place the new logic cells, each at the centre of what it connects to
set new_logic {}
foreach cell $eco_cells {
  if {[lindex $cell 2] eq "logic"} {
    lappend new_logic [$block findInst [lindex $cell 0]]
  }
}
set pending $new_logic
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set centre [connected_centre $inst]
    if {$centre eq ""} {
      lappend waiting $inst
      continue
    }
    place_near $inst {*}$centre
  }
  if {[llength $waiting] == [llength $pending]} {
    error "eco3: [llength $waiting] new cells connect to no placed cell"
  }
  set pending $waiting
}
lap "placed [llength $new_registers] registers and [llength $new_logic] logic cells"

# Stitch each new register into its chain, ahead of the flop that it stands beside
# Each new flop inverts once more, so an inverter ahead of its chain's end cell keeps the chain's polarity
# end to end.
set inserted [dict create]
set scan_cells {}
foreach entry $new_registers {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  lassign [dict get $new_leaf $name] leaf next
  set next_input [$next findITerm SI]
  set scan_net [$next_input getNet]
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  $next_input disconnect
  $next_input connect [[$inst findITerm QN] getNet]
  set chain [dict get $chain_of [plain_name [$next getName]]]
  dict set inserted [plain_name [$next getName]] [$inst getName]
  puts "eco3: $name joins chain $chain ahead of [$next getName]"

  # Find the chain's end cell, walking back from scan_out through its buffers
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set end_cell ""
  while {1} {
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      error "eco3: chain $chain has an undriven net [$net getName] before scan_out"
    }
    set driver_inst [$driver getInst]
    if {[string match SDF* [[$driver_inst getMaster] getName]]} {
      break
    }
    set end_cell $driver_inst
    set net [[$driver_inst findITerm A] getNet]
  }
  set end_input [$end_cell findITerm A]
  set tail_net [$end_input getNet]
  set inverter_index [llength $scan_cells]
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] "eco3_scan_inverter${chain}_$inverter_index"]
  set inverter_net [odb::dbNet_create $block "eco3_scan_inverter${chain}_${inverter_index}_net"]
  [$inverter findITerm A] connect $tail_net
  [$inverter findITerm Y] connect $inverter_net
  $end_input disconnect
  $end_input connect $inverter_net
  set end_box [$end_cell getBBox]
  place_near $inverter [$end_box xCenter] [$end_box yCenter]
  lappend scan_cells $inverter
  puts "eco3: chain $chain ends through [$inverter getName] ahead of [$end_cell getName]"
}
global_connect

# Write the chain list with the new registers in their places
set report [open $eco_results/7_eco3_scan_chains.txt w]
puts $report "# chain position instance domain inverted"
set position 0
set last_chain -1
foreach line $chain_lines {
  lassign $line chain old_position name domain
  if {$chain != $last_chain} {
    set position 0
    set last_chain $chain
  }
  if {[dict exists $inserted [plain_name $name]]} {
    set new_name [dict get $inserted [plain_name $name]]
    puts $report "$chain $position $new_name $domain [expr {$position % 2}]"
    incr position
  }
  puts $report "$chain $position $name $domain [expr {$position % 2}]"
  incr position
}
close $report
lap "stitched [dict size $inserted] registers"

# Repair the new logic alone
# Every start cell and net is held, so the repairs can only size and buffer what the ECO added or touched.
# The leaf buffers stay as placed, and the start nets that they read stay held.
set touched [dict create]
foreach inst [concat $new_logic $scan_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach buffer $leaf_buffers {
  dict unset touched [[[$buffer findITerm A] getNet] getName]
  $buffer setDoNotTouch 1
}
foreach entry $new_registers {
  foreach iterm [[$block findInst [lindex $entry 0]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
lap "held [llength $held_insts] cells and [llength $held_nets] nets"

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_test_modes $hold_margin $setup_margin
lap "repaired"

# Place what the repairs added, and legalise with every start cell locked
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $start_places [$inst getName]]
      && [lsearch -exact [concat $new_logic $scan_cells $leaf_buffers] $inst] < 0
      && [lsearch -exact -index 0 $new_registers [$inst getName]] < 0} {
    set box [$inst getBBox]
    place_near $inst [$box xCenter] [$box yCenter]
    puts "eco3: repair added [[$inst getMaster] getName] [$inst getName]"
  }
}
detailed_placement
check_placement
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach buffer $leaf_buffers {
  $buffer setDoNotTouch 0
}
lap "legalised"

# Find the crossings that miss hold in a test mode, at both corners
# In shift and capture the test clock reaches both domains, balanced at each corner to the two trees' mean
# latencies, so each corner is read with its own balance. Returns the worst miss at each end as
# {pin {corner mode slack}}, slack in ps.
proc crossing_misses {margin} {
  set misses [dict create]
  foreach corner {fast slow} {
    set ::test_balance_corner $corner
    foreach mode {capture shift} {
      read_test_mode $mode
      foreach {from to} {clk hclk hclk clk} {
        foreach end [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
          set pin [get_property $end endpoint]
          set slack [expr {[$end slack] * 1e12}]
          if {![dict exists $misses $pin] || $slack < [lindex [dict get $misses $pin] 2]} {
            dict set misses $pin [list $corner $mode $slack]
          }
        }
      }
    }
  }
  set ::test_balance_corner fast
  read_flow_mode
  return $misses
}

# Pad each crossing that misses with a delay cell ahead of its end, in rounds
# The cell stands beside the end's register, and a later round adds another ahead of it where one is not
# enough. Every other cell and net stays as it is.
set crossing_cell HB1xp67_ASAP7_75t_R
set crossing_buffers {}
set crossing_before [crossing_misses $crossing_hold_margin]
set misses $crossing_before
puts "eco3: [dict size $misses] crossing ends under $crossing_hold_margin ps of hold in a test mode"
dict for {pin miss} $misses {
  puts [format "eco3: crossing %s at %s in %s, hold %.1f ps" [get_full_name $pin] {*}$miss]
}
set round 0
while {[dict size $misses] > 0} {
  incr round
  if {$round > 12} {
    error "eco3: [dict size $misses] crossings still miss hold after 12 rounds"
  }
  foreach pin [dict keys $misses] {
    set buffer [insert_buffer -buffer_cell $crossing_cell -load_pins $pin -buffer_name eco3_crossing_hold \
      -net_name eco3_crossing_hold_net]
    set inst [sta::sta_to_db_inst $buffer]
    set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
    place_near $inst [$box xCenter] [$box yCenter]
    lappend crossing_buffers $inst
  }
  detailed_placement
  set misses [crossing_misses $crossing_hold_margin]
  lap "crossing round $round: [llength $crossing_buffers] delay cells, [dict size $misses] ends still miss"
}
check_placement

# Prove that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
      puts "eco3: moved $name"
      incr moved
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
if {$moved > 0} {
  error "eco3: $moved start cells moved"
}

# List the added and removed cells
set cell_list [open $eco_results/7_eco3_cells.txt w]
puts $cell_list "# change instance master"
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    puts $cell_list "added [$inst getName] [[$inst getMaster] getName]"
    incr added
  }
}
foreach cell $removed_cells {
  puts $cell_list "removed [lindex $cell 0] [lindex $cell 1]"
}
close $cell_list
lap "$added cells added, [llength $removed_cells] removed"

# Take the wires off every net whose pins changed, so that the router joins them anew
set changed_nets [dict create]
foreach name [lsort -unique $old_nets] {
  if {[$block findNet $name] ne "NULL"} {
    dict set changed_nets $name 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lap "[dict size $changed_nets] nets to route"

# Route the changes
global_route -end_incremental
lap "global route"
detailed_route -output_drc $eco_results/eco3_drc.rpt -droute_end_iter 64 -verbose 1
lap "detailed route"

# Count the cells by Vt, then fill the rows again and save
report_design_area
report_vt_mix
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_liberty_cells
set ::results $eco_results
save_stage 7_eco3
lap "saved"

# Extract in OpenROAD with the platform's via resistances, as for the release
exec env PLATFORM_DIR=$platform EXTRACT_DEF=$eco_results/7_eco3.def EXTRACT_SPEF=$eco_results/7_eco3.spef \
  openroad -no_init -threads 8 -exit [file join $eco3_dir .. eco2 extract.tcl] > $eco_results/extract.log 2>@1
read_spef -corner slow $eco_results/7_eco3.spef
read_spef -corner fast $eco_results/7_eco3.spef
lap "extracted"

# Report the functional clocks, the test modes and the crossings on the extracted wires
puts [format "eco3: after the ECO, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_tns -max -digits 1
report_tns -min -digits 1
foreach corner {fast slow} {
  set ::test_balance_corner $corner
  puts "eco3: test modes balanced at the $corner corner, whose own figures hold"
  set final_result [report_test_modes]
}
set ::test_balance_corner fast
set crossing_after [crossing_misses $crossing_hold_margin]
dict for {pin miss} $crossing_after {
  puts [format "eco3: crossing %s at %s in %s, hold %.1f ps after routing" [get_full_name $pin] {*}$miss]
}
puts "eco3: [dict size $crossing_after] crossing ends under $crossing_hold_margin ps of hold after routing"
report_checks -path_delay max -group_path_count 20 -format end > $eco_results/eco3_worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $eco_results/eco3_worst_hold.rpt
foreach cell $eco_cells {
  report_checks -through [$block findInst [lindex $cell 0]] -path_delay min_max -format end \
    >> $eco_results/eco3_new_paths.rpt
}
puts "eco3: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
lap "done"
