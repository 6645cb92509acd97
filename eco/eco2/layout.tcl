# ECO2 on the routed design of release 1.2

source $::env(FLOW_DIR)/setup.tcl
set eco2_dir [file dirname [file normalize [info script]]]
source [file join $eco2_dir rvt.tcl]
keep_port_buffers
set block [ord::get_db_block]
set db [ord::get_db]
set eco_results $::env(ECO_RESULTS_DIR)
set started [clock seconds]

proc lap {step} {
  puts [format "eco2: %-56s %4d s" $step [expr {[clock seconds] - $::started}]]
}

# Read the RVT views and the release's extraction at both corners
read_rvt_lef
read_rvt_liberty {slow fast} {SS FF}
proc read_release_parasitics {} {
  read_spef -corner slow $::env(INPUT_SPEF)
  read_spef -corner fast $::env(INPUT_SPEF)
}
read_release_parasitics
source $flow_dir/test_modes.tcl
check_liberty_cells

# Setup targets at SS and hold margin at FF, in ps
# The swaps aim at +10 ps on 1.2's extraction. After routing, the recovery holds every path to +13 ps on
# an extraction that reads as sign-off's does, where the flow's constraints read the worst path of 1.3's
# first candidate 4 ps under sign-off's. The hold margin is the flow's, 4 ps, which covers the gap between
# the flow's own extraction and sign-off's; on the extraction that reads as sign-off's it is 2 ps, and the
# flow's constraints take the input ports' hold budgets 8 ps early besides.
set setup_target 10.0
set final_setup_target 13.0
set final_hold_margin 2.0
set hold_margin 4.0
set hold_removal_margin 5.0
set source_setup_room 15.0
set downsize_slew 200.0
set tolerance 0.5

proc worst_setup {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}
proc worst_hold {} {
  return [expr {min([sta::worst_slack_scene [sta::find_scene fast] min],
                    [sta::worst_slack_scene [sta::find_scene slow] min]) * 1e12}]
}
proc design_slack {} {
  return [format "setup %.1f ps, hold %.1f ps" [worst_setup] [worst_hold]]
}
lap "start: [design_slack]"

# Note every start cell's place and master, and lock it
set start_places [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
lap "start: [dict size $start_places] cells"

remove_fillers
global_route -start_incremental

# Hold the clock tree, the port buffers and the cells without a function
# Every cell that drives a clock net belongs to the tree, the clock gates included.
set held [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set held [[$iterm getInst] getName] "clock tree"
      }
    }
  }
}
set clock_nets 0
foreach net [sta::find_all_clk_nets] {
  incr clock_nets
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {$inst ne "NULL"} {
      dict set held [$inst getName] "clock tree"
    }
  }
}
lap "$clock_nets nets carry a clock"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} {
    dict set held [$inst getName] "port buffer"
  } elseif {[regexp {^(ICG|TIE|TAPCELL|fakeram)} $master]} {
    dict set held [$inst getName] "no swap"
  }
}
lap "held [dict size $held] cells"

# Free space of the rows, once the fillers are out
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

# Regions, which only their own cells may enter
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [lindex [$region getGroups] 0]]
  }
}

proc region_at {x y} {
  foreach box $::region_boxes {
    lassign $box name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return ""
}

# Place a cell in the free site nearest to a point, inside the named region or outside every region
proc place_near {inst x y region} {
  set width [[$inst getMaster] getWidth]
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
    error "eco2: no free site for [$inst getName]"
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

# Spare groups
# Each group can make a small fix alone: gates of each common kind, a buffer, a scan flop, and the tie cells.
# The low tie holds every input, and the high tie is left open for a later fix.
set spare_kinds {
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  inv_0 INVx2_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  buf_0 BUFx4_ASAP7_75t_L
  aoi21_0 AOI21x1_ASAP7_75t_L
  oai21_0 OAI21x1_ASAP7_75t_L
  xor2_0 XOR2x1_ASAP7_75t_L
  flop_0 SDFHx1_ASAP7_75t_L
  tie_low TIELOx1_ASAP7_75t_L
  tie_high TIEHIx1_ASAP7_75t_L
}
set dbu [$block getDbUnitsPerMicron]
set lattice_step [expr {round(20.0 * $dbu)}]
set add_distance [expr {round(23.0 * $dbu)}]
set max_distance [expr {round(25.0 * $dbu)}]

# Standard cells that the groups must reach, by their centres
set reach_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend reach_points [list [$box xCenter] [$box yCenter]]
}
set nearest [lrepeat [llength $reach_points] 1e18]

# Macro boxes with their halo, where no lattice point stands
set macro_boxes {}
set halo [expr {round(1.08 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Clock leaves of clk, by the places of the scan flops on them
# A spare flop's clock pin goes on a leaf rather than on a tie, because a register with a tied clock is
# an unclocked register to the timer, which sign-off's constraint check refuses. Its data inputs stay tied.
set clk_flops {}
set chain_file [open $::env(INPUT_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position name domain
  if {$domain ne "clk"} {
    continue
  }
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "eco2: chain list names $name, which the design lacks"
  }
  set box [$flop getBBox]
  lappend clk_flops [list [$box xCenter] [$box yCenter] [[$flop findITerm CLK] getNet]]
}
close $chain_file
set spare_leaves [dict create]

proc nearest_clock_leaf {x y} {
  set best ""
  set best_distance 1e18
  foreach flop $::clk_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# Place one group beside a point and return its centre
set spare_groups {}
set spare_insts {}
proc place_group {x y} {
  set index [llength $::spare_groups]
  set region [region_at $x $y]
  set members {}
  foreach {kind master} $::spare_kinds {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] "spare_${index}_$kind"]
    place_near $inst $x $y $region
    lappend members $inst
    lappend ::spare_insts $inst
  }

  # Tie every data input low, and hang the flop on the nearest clk leaf
  set low [$::block findInst "spare_${index}_tie_low"]
  set tie_net [odb::dbNet_create $::block "spare_${index}_tie_low_net"]
  [$low findITerm L] connect $tie_net
  foreach inst $members {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set box [$inst getBBox]
        set leaf [nearest_clock_leaf [$box xCenter] [$box yCenter]]
        $iterm connect $leaf
        dict set ::spare_leaves [$inst getName] [$leaf getName]
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }

  foreach inst $members {
    $inst setDoNotTouch 1
  }

  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  set centre [list [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]]
  lappend ::spare_groups [list $index {*}$centre $region]

  # Update each standard cell's distance to its nearest group
  lassign $centre cx cy
  set index 0
  foreach point $::reach_points {
    set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    if {$distance < [lindex $::nearest $index]} {
      lset ::nearest $index $distance
    }
    incr index
  }
  return $centre
}

# Lay the groups on a diamond lattice over the core, each row shifted by half a pitch
set core [$block getCoreArea]
set row_index 0
for {set y [expr {[$core yMin] + $lattice_step / 2}]} {$y < [$core yMax]} {incr y $lattice_step} {
  set shift [expr {($row_index % 2) * $lattice_step}]
  for {set x [expr {[$core xMin] + $lattice_step / 2 + $shift}]} {$x < [$core xMax]} {incr x [expr {2 * $lattice_step}]} {
    if {![in_macro $x $y]} {
      place_group $x $y
    }
  }
  incr row_index
}
lap "placed [llength $spare_groups] spare groups on the lattice"

# Add a group beside each standard cell still out of reach
while {1} {
  set worst -1
  set worst_distance 0
  set index 0
  foreach distance $nearest {
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst $index
    }
    incr index
  }
  if {$worst_distance <= $add_distance} {
    break
  }
  place_group {*}[lindex $reach_points $worst]
}
set worst_distance [tcl::mathfunc::max {*}$nearest]
lap [format "placed %d spare groups, %d cells, farthest standard cell %.2f um from a group" \
  [llength $spare_groups] [llength $spare_insts] [expr {double($worst_distance) / $dbu}]]
if {$worst_distance > $max_distance} {
  error "eco2: a standard cell stands [expr {double($worst_distance) / $dbu}] um from the nearest spare group"
}
foreach inst $spare_insts {
  dict set held [$inst getName] "spare"
}

# Instance slack and cell changes
proc sta_pins {inst} {
  set name [string map {/ \\/} [$inst getName]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  return $pins
}

# The worst setup slack of any path through a cell's signal pins, in ps
proc cell_slack {inst} {
  set worst 1e9
  foreach pin [sta_pins $inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc split_master {name} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return {}
  }
  return [list $base $flavour]
}

# Changed cells on a timing path, with the delay of each one's arc, the endpoint's flop counted at 20 ps
proc changed_on_path {path} {
  set found {}
  set previous_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous_arrival ne ""} {
      set inst [sta::sta_to_db_inst [get_property $pin instance]]
      if {$inst ne "NULL" && [[$inst getMaster] getName] ne [dict get $::start_masters [$inst getName]]} {
        lappend found [list $inst [expr {abs($arrival - $previous_arrival)}]]
      }
    }
    set previous_arrival $arrival
  }
  # The launching flop's own arc stands ahead of the first point, so it counts at 40 ps, and the capturing
  # flop at 20 ps
  foreach {end delay} {startpoint 40.0 endpoint 20.0} {
    set pin [get_property $path $end]
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {$inst ne "NULL" && [dict exists $::start_masters [$inst getName]]
        && [[$inst getMaster] getName] ne [dict get $::start_masters [$inst getName]]
        && [lsearch -exact -index 0 $found $inst] < 0} {
      lappend found [list $inst $delay]
    }
  }
  return $found
}

# Leakage that a change saves, in units of an LVT cell's area: each flavour leaks in proportion to area,
# SLVT about eight times as much as LVT and RVT about a tenth, at TT
set flavour_leakage {SL 8.0 L 1.0 R 0.1}
proc leakage_saving {from to} {
  lassign [split_master $from] from_base from_flavour
  lassign [split_master $to] to_base to_flavour
  set from_master [$::db findMaster $from]
  set to_master [$::db findMaster $to]
  set from_area [expr {double([$from_master getWidth]) * [$from_master getHeight]}]
  set to_area [expr {double([$to_master getWidth]) * [$to_master getHeight]}]
  return [expr {($from_area * [dict get $::flavour_leakage $from_flavour]
                 - $to_area * [dict get $::flavour_leakage $to_flavour]) / 1e6}]
}

# One step back toward a cell's 1.2 master: its flavour one step faster where the flavour changed, else
# the 1.2 master itself
proc step_back {inst} {
  set start [dict get $::start_masters [$inst getName]]
  lassign [split_master [[$inst getMaster] getName]] base flavour
  lassign [split_master $start] start_base start_flavour
  if {$flavour ne $start_flavour} {
    set faster [dict get {R L L SL SL SL} $flavour]
    return "${base}_ASAP7_75t_$faster"
  }
  return $start
}

# Take changes back on the paths that miss a bound, the worst path first: each path gets back the changes
# of this batch, the slowest cell first, until a quarter of their delays covers its miss, and earlier
# batches' changes only where this batch left none on the path. A cell taken back returns to its 1.2 master.
proc take_back {label changed side bound} {
  set paths [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -slack_max $bound]
  set taken_back 0
  foreach path $paths {
    set miss [expr {$bound - [get_property $path slack]}]
    set on_path [changed_on_path $path]

    # A slower data cell only adds hold, so a hold miss takes back the capturing flop alone, whose hold time
    # grows with its threshold
    if {$side eq "min"} {
      set end_inst [sta::sta_to_db_inst [get_property [get_property $path endpoint] instance]]
      set on_path [lsearch -all -inline -index 0 -exact $on_path $end_inst]
    }
    set this_batch {}
    foreach entry $on_path {
      if {[dict exists $changed [[lindex $entry 0] getName]]} {
        lappend this_batch $entry
      }
    }

    # Earlier batches' changes come back only on a path that misses by more than the tolerance, since the
    # clock leaves and loads that a batch lightens move many paths by a few tenths of a picosecond, and only
    # from RVT to LVT. What is left under the target is mended on the extracted wires after routing.
    if {[llength $this_batch] > 0} {
      set on_path $this_batch
    } elseif {$miss <= $::tolerance} {
      continue
    } else {
      set stepped {}
      foreach entry $on_path {
        if {[lindex [split_master [[[lindex $entry 0] getMaster] getName]] 1] eq "R"} {
          lappend stepped $entry
        }
      }
      set on_path [lsort -real -decreasing -index 1 $stepped]
    }
    # This batch's changes come back in the order of least leakage saved per picosecond of delay
    if {[llength $this_batch] > 0} {
      set valued {}
      foreach entry $on_path {
        lassign $entry inst delay
        set old [lindex [dict get $changed [$inst getName]] 1]
        lappend valued [list $inst $delay [expr {[leakage_saving $old [[$inst getMaster] getName]] / max(1.0, $delay)}]]
      }
      set on_path [lsort -real -index 2 $valued]
    }
    set gained 0.0
    foreach entry $on_path {
      if {$gained >= $miss} {
        break
      }
      lassign $entry inst delay
      set name [$inst getName]
      if {[dict exists $changed $name]} {
        set back [lindex [dict get $changed $name] 1]
        dict unset changed $name
      } else {
        set back [step_back $inst]
      }
      if {$back eq "" || $back eq [[$inst getMaster] getName]} {
        continue
      }
      swap_master $inst $back
      set gained [expr {$gained + max(1.0, 0.25 * $delay)}]
      incr taken_back
    }
  }
  return [list $changed $taken_back]
}

# Make a batch of cell changes, then take back those that break setup, hold or a limit
# A swap keeps the cell's lower left corner, which a mirrored cell of another width would otherwise move.
proc swap_master {inst master} {
  set location [$inst getLocation]
  $inst swapMaster [$::db findMaster $master]
  if {[$inst getLocation] ne $location} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
}

proc change_cells {label changes} {
  set changed [dict create]
  foreach change $changes {
    lassign $change inst master
    dict set changed [$inst getName] [list $inst [[$inst getMaster] getName]]
    swap_master $inst $master
  }

  # A change of size drops the parasitics of the cell's nets, so the release's extraction is read again
  read_release_parasitics
  set rounds 0
  set taken_back 0
  while {1} {
    incr rounds
    if {$rounds > 40} {
      error "eco2: $label: [design_slack] after 40 rounds of taking changes back"
    }
    set count 0
    if {[worst_setup] < $::setup_target} {
      lassign [take_back $label $changed max $::setup_target] changed setup_count
      incr count $setup_count
    }
    if {[worst_hold] < $::hold_margin} {
      lassign [take_back $label $changed min $::hold_margin] changed hold_count
      incr count $hold_count
    }
    incr taken_back $count
    if {$count == 0} {
      break
    }
  }

  # Take back the downsizings whose output slew leaves less than a third of the limit for the new routes
  if {[string match downsizing* $label]} {
    dict for {name entry} $changed {
      lassign $entry inst old
      foreach pin [sta_pins $inst] {
        if {[get_property $pin direction] eq "output" && [get_property $pin slew_max] > $::downsize_slew} {
          swap_master $inst $old
          dict unset changed $name
          incr taken_back
          break
        }
      }
    }
  }

  # Take back the changes whose nets now break a slew or capacitance limit
  set limit_rounds 0
  while {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > $::start_limit_misses} {
    incr limit_rounds
    if {$limit_rounds > 10} {
      error "eco2: $label: slew or capacitance limits still broken after 10 rounds"
    }
    set count 0
    foreach inst [limit_drivers] {
      set name [$inst getName]
      set start [dict get $::start_masters $name]
      if {[[$inst getMaster] getName] ne $start} {
        swap_master $inst $start
        dict unset changed $name
        incr count
      }
    }
    if {$count == 0} {
      error "eco2: $label: slew or capacitance limits broken with no changed driver to take back"
    }
    incr taken_back $count
  }
  set kept {}
  dict for {name entry} $changed {
    lappend kept [list [lindex $entry 0] [lindex $entry 1]]
  }
  lap [format "%s: %d of %d changes kept, %d taken back, %s" $label [llength $kept] [llength $changes] \
    $taken_back [design_slack]]
  return $kept
}

# Cells that drive a net with a slew or capacitance miss, from the checker's list of violators
proc limit_drivers {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} {
      error "eco2: no pin for the limit report's line: $line"
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set inst [sta::sta_to_db_inst [get_property $driver instance]]
      if {$inst ne "NULL"} {
        lappend drivers $inst
      }
    }
  }
  return [lsort -unique $drivers]
}
set start_limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
lap "start: $start_limit_misses slew and capacitance misses"

# Threshold swaps, one flavour up in passes of falling slack
# A cell of LVT goes to RVT and one of SLVT to LVT, so an SLVT cell with room takes both steps in turn.
# XOR2 and XNOR2 stay out of RVT, because the kit's RVT view at FF lacks their A-to-Y arc and the timer
# would pass that arc by at the fast corner.
# SLVT cells leak about eight times as much as LVT ones and stand on the critical paths, so they take the
# slack first, one cell at a time with the biggest first, each kept only if every path through it keeps
# the target and a flop keeps the hold margin at its inputs, with a picosecond more for the small shifts
# that later swaps bring to paths through none of their cells. LVT to RVT then goes in passes.
proc cell_hold_slack {inst} {
  set worst 1e9
  foreach pin [sta_pins $inst] {
    if {[get_property $pin direction] eq "input"} {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    continue
  }
  set parts [split_master [[$inst getMaster] getName]]
  if {[lindex $parts 1] ne "SL" || [$db findMaster "[lindex $parts 0]_ASAP7_75t_L"] eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  lappend candidates [list $inst [expr {[$master getWidth] * [$master getHeight]}]]
}
set kept 0
foreach entry [lsort -integer -decreasing -index 1 $candidates] {
  set inst [lindex $entry 0]
  set start [[$inst getMaster] getName]
  swap_master $inst "[lindex [split_master $start] 0]_ASAP7_75t_L"
  if {[cell_slack $inst] < $setup_target + 1.0
      || ([regexp {^SDF} $start] && [cell_hold_slack $inst] < $hold_margin + 1.0)} {
    swap_master $inst $start
  } else {
    incr kept
  }
}
lap "SL to L one by one: $kept of [llength $candidates] kept, [design_slack]"

set swap_floors {200 120 80 60 45 35 28 22 18 15 13 11}
foreach {from to} {L R} {
  foreach floor $swap_floors {
    set changes {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $held $name]} {
        continue
      }
      set parts [split_master [[$inst getMaster] getName]]
      if {$parts eq "" || [lindex $parts 1] ne $from} {
        continue
      }
      set master "[lindex $parts 0]_ASAP7_75t_$to"
      if {($to eq "R" && [regexp {^X(N?)OR2} $master]) || [$db findMaster $master] eq "NULL"} {
        continue
      }
      if {[cell_slack $inst] >= $floor} {
        lappend changes [list $inst $master]
      }
    }
    change_cells "$from to $to at $floor ps" $changes
  }
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [[$inst getMaster] getName] ne [dict get $start_masters $name]} {
    incr swapped
  }
}
lap "$swapped cells swapped to a higher threshold"

# Bar the small and scan-less cells in every flavour, RVT now included
set dont_use_masters [dict create]
foreach pattern $dont_use_patterns {
  foreach cell [get_lib_cells -quiet */$pattern] {
    if {![string match HB* [get_name $cell]]} {
      dict set dont_use_masters [get_name $cell] 1
    }
  }
}

# Downsizing, one drive strength down in passes of falling slack
# A smaller drive of the same function and flavour keeps the cell's origin and fits inside its old
# outline, so no other cell moves; its pins change, so its nets are routed again. Flops, hold buffers and
# the held cells keep their size.
proc smaller_master {name} {
  if {![regexp {^(.*?)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive fast flavour]} {
    return ""
  }
  set master [$::db findMaster $name]
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$lib_cell eq ""} {
    return ""
  }
  set best ""
  set best_width 0
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if {![regexp "^[string map {. \\.} $family]x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $other_name]
          || [dict exists $::dont_use_masters $other_name]
          || [$other getWidth] >= [$master getWidth] || [$other getWidth] <= $best_width} {
        continue
      }
      set other_cell [lindex [get_lib_cells -quiet */$other_name] 0]
      if {$other_cell ne "" && [sta::equiv_cells $lib_cell $other_cell]} {
        set best $other_name
        set best_width [$other getWidth]
      }
    }
  }
  return $best
}

set smaller [dict create]
foreach floor {150 100 70} {
  set changes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $held $name] || [regexp {^(SDF|DFF|HB|TIE|TAP|FILL)} $master] || [string match hold* $name]} {
      continue
    }
    if {![dict exists $smaller $master]} {
      dict set smaller $master [smaller_master $master]
    }
    set target [dict get $smaller $master]
    if {$target ne "" && [cell_slack $inst] >= $floor} {
      lappend changes [list $inst $target]
    }
  }
  change_cells "downsizing at $floor ps" $changes
}
set downsized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name]} {
    set start [lindex [split_master [dict get $start_masters $name]] 0]
    if {$start ne "" && $start ne [lindex [split_master [[$inst getMaster] getName]] 0]} {
      lappend downsized $inst
    }
  }
}
lap "[llength $downsized] cells downsized"

# Hold buffers on register data inputs
# Each chain of hold buffers that ends on a D pin is timed at both corners in the flow's constraints and
# in the capture and shift modes. Buffers come off from the D pin's end while the earliest path into the
# pin keeps the removal margin in every mode, less the delay from the kept chain's end to the pin.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set chains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" || [string match hold* [$inst getName]]} {
    continue
  }
  set d_iterm [$inst findITerm D]
  if {$d_iterm eq "NULL" || [$d_iterm getNet] eq "NULL"} {
    continue
  }
  set chain {}
  set net [$d_iterm getNet]
  set own 1
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
      break
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      set own 0
    }
    set buffer [$driver getInst]
    lappend chain $buffer
    set input [input_iterm $buffer]
    if {$input eq "NULL"} {
      set own 0
      break
    }
    set net [$input getNet]
  }
  if {[llength $chain] > 0} {
    lappend chains [list $d_iterm $chain $own]
  }
}
set chain_buffers 0
foreach entry $chains {
  incr chain_buffers [llength [lindex $entry 1]]
}
lap "[llength $chains] register data pins behind [set chain_buffers] hold buffers"

# For each chain and each cut, the worst over modes and corners of slack less the delay that the cut takes out
proc d_pin {iterm} {
  return [get_pins -quiet [string map {/ \\/} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
# The constraints are read again first, since the port budgets count from the registers' clock arrivals,
# which the swapped flops have moved
set ::test_modes_scan_pins [scan_enable_pins]
read_flow_mode
lap "constraints read again: [design_slack]"
set cut_slack [dict create]
foreach mode {func capture shift} {
  if {$mode ne "func"} {
    read_test_mode $mode
  }
  foreach entry $chains {
    lassign $entry d_iterm chain own
    if {!$own} {
      continue
    }
    set pin [d_pin $d_iterm]
    foreach corner {fast slow} {
      set path [find_timing_paths -to $pin -path_delay min -corner $corner]
      if {[llength $path] != 1} {
        continue
      }
      set slack [get_property $path slack]
      set arrivals [dict create]
      foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      set end_arrival [get_property $path arrival]
      set cut 0
      foreach buffer $chain {
        incr cut
        set input [get_full_name [d_pin [input_iterm $buffer]]]
        if {![dict exists $arrivals $input]} {
          break
        }
        set left [expr {$slack - ($end_arrival - [dict get $arrivals $input])}]
        set key [list [$d_iterm getInst] $cut]
        if {![dict exists $cut_slack $key] || $left < [dict get $cut_slack $key]} {
          dict set cut_slack $key $left
        }
      }
    }
  }
  if {$mode ne "func"} {
    read_flow_mode
  }
}

# Take off the longest cut that keeps the margin on every chain
set removed_buffers {}
set rerouted_nets [dict create]
foreach entry $chains {
  lassign $entry d_iterm chain own
  if {!$own} {
    continue
  }
  set best 0
  for {set cut 1} {$cut <= [llength $chain]} {incr cut} {
    set key [list [$d_iterm getInst] $cut]
    if {![dict exists $cut_slack $key] || [dict get $cut_slack $key] < $hold_removal_margin} {
      break
    }
    set best $cut
  }
  if {$best == 0} {
    continue
  }
  set last [lindex $chain [expr {$best - 1}]]
  set source [[input_iterm $last] getNet]

  # The source net takes the D pin's wire, which slows its other loads, so its driver needs setup room
  set source_driver [driver_iterm $source]
  if {$source_driver ne "NULL" && [cell_slack [$source_driver getInst]] < $setup_target + $source_setup_room} {
    continue
  }
  foreach buffer [lrange $chain 0 [expr {$best - 1}]] {
    set net [output_net $buffer]
    lappend removed_buffers [list [$buffer getName] [[$buffer getMaster] getName]]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  $d_iterm connect $source
  dict set rerouted_nets [$source getName] 1
}
lap "[llength $removed_buffers] hold buffers removed, [design_slack]"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pin} -digits 1 > $eco_results/eco2_hold_after_removal.rpt

# Time every mode after the changes, with the removed chains' nets as the timer now estimates them
set flow_result [report_test_modes]
lap [format "test modes: setup %.1f ps, hold %.1f ps" {*}$flow_result]

# Legalise with every start cell locked, so that only the spares can be placed
detailed_placement
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
      puts "eco2: moved $name"
      incr moved
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
if {$moved > 0} {
  error "eco2: $moved start cells moved"
}
lap "legalised"


# Take the wires off every net whose pins changed: the removed chains' sources, the downsized cells' nets,
# the spares' tie nets and the clock leaves that the spare flops joined
foreach inst [concat $downsized $spare_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted_nets [$net getName] 1
    }
  }
}
set rerouted_list [open $eco_results/7_eco2_nets.txt w]
foreach name [lsort [dict keys $rerouted_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: net $name to route is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $rerouted_list $name
}
close $rerouted_list
lap "[dict size $rerouted_nets] nets to route"

# Route the changes with every threshold swap taken back for the while
# A swap keeps the outline and pins, but the router takes a cell of another master as a changed cell and
# joins its pins anew: on 1.3's first candidate it moved the pin stubs of 51,124 nets that the ECO had not
# touched. With the 1.2 masters back in place during routing, only the changed nets are routed.
set swapped_back {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    continue
  }
  set start [dict get $start_masters $name]
  set master [[$inst getMaster] getName]
  if {$master ne $start && [lindex [split_master $master] 0] eq [lindex [split_master $start] 0]} {
    lappend swapped_back [list $inst $master]
    swap_master $inst $start
  }
}
global_route -end_incremental
lap "global route, [llength $swapped_back] swaps taken back for it"
detailed_route -output_drc $eco_results/eco2_drc.rpt -droute_end_iter 64 -verbose 1
foreach entry $swapped_back {
  swap_master {*}$entry
}
lap "detailed route, swaps made again"

# Fill the rows again and extract
report_design_area
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL \
  FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_liberty_cells

# Extract in OpenROAD with the platform's via resistances
# On 1.3's first candidate this session's own extraction read setup 10.0 ps where sign-off, which extracts
# so, read 2.3 ps: the weaker RVT drivers see its higher wire capacitance and the vias' resistance.
write_def $eco_results/7_eco2_routed.def
exec env PLATFORM_DIR=$platform EXTRACT_DEF=$eco_results/7_eco2_routed.def EXTRACT_SPEF=$eco_results/7_eco2.spef \
  openroad -no_init -threads 8 -exit [file join $eco2_dir extract.tcl] > $eco_results/extract.log 2>@1
read_spef -corner slow $eco_results/7_eco2.spef
read_spef -corner fast $eco_results/7_eco2.spef
set setup_target $final_setup_target
set hold_margin $final_hold_margin
lap "extracted: [design_slack]"

# Recover on the extracted wires by threshold swaps alone, which keep every wire
# Setup paths under the target get their cells' starting flavours back, the slowest cell first. Nets over a
# slew or capacitance limit get a faster driver. Hold paths under the margin in any mode get slower data
# cells where those have setup room.
proc flavour_master {inst flavour} {
  set parts [split_master [[$inst getMaster] getName]]
  if {$parts eq ""} {
    return ""
  }
  set master "[lindex $parts 0]_ASAP7_75t_$flavour"
  if {$master eq [[$inst getMaster] getName] || [$::db findMaster $master] eq "NULL"
      || ($flavour eq "R" && [regexp {^X(N?)OR2} $master])} {
    return ""
  }
  return $master
}
proc start_flavour {inst} {
  return [lindex [split_master [dict get $::start_masters [$inst getName]]] 1]
}

proc recover_setup {} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $::setup_target] {
    set miss [expr {$::setup_target - [get_property $path slack]}]
    set gained 0.0
    # Steps from RVT back to LVT come first, since they give up the least leakage
    set steps {}
    foreach entry [changed_on_path $path] {
      lassign $entry inst delay
      lassign [split_master [[$inst getMaster] getName]] base flavour
      if {$flavour ne [start_flavour $inst]} {
        lappend steps [list $inst $delay [expr {$flavour eq "R" ? 0 : 1}]]
      } elseif {$base ne [lindex [split_master [dict get $::start_masters [$inst getName]]] 0] && $flavour ne "SL"} {
        # A downsized cell at its starting flavour may go one flavour faster, as a last resort
        lappend steps [list $inst $delay 2]
      }
    }
    foreach entry [lsort -integer -index 2 [lsort -real -decreasing -index 1 $steps]] {
      if {$gained >= $miss} {
        break
      }
      lassign $entry inst delay
      set faster [dict get {R L L SL} [lindex [split_master [[$inst getMaster] getName]] 1]]
      set master [flavour_master $inst $faster]
      if {$master ne ""} {
        swap_master $inst $master
        set gained [expr {$gained + max(1.0, 0.25 * $delay)}]
        incr count
      }
    }
  }
  return $count
}

proc recover_limits {} {
  set count 0
  foreach inst [limit_drivers] {
    if {[dict exists $::held [$inst getName]]} {
      continue
    }
    set flavour [lindex [split_master [[$inst getMaster] getName]] 1]
    set faster [dict get {R L L SL SL ""} $flavour]
    if {$faster ne "" && [set master [flavour_master $inst $faster]] ne ""} {
      swap_master $inst $master
      incr count
    }
  }
  return $count
}

proc held_as {inst} {
  if {[dict exists $::held [$inst getName]]} {
    return [dict get $::held [$inst getName]]
  }
  return ""
}

proc recover_hold {} {
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $::hold_margin] {
    # The capturing flop gets back a faster flavour where it was swapped, which shortens its hold time
    set end_inst [sta::sta_to_db_inst [get_property [get_property $path endpoint] instance]]
    if {$end_inst ne "NULL" && [dict exists $::start_masters [$end_inst getName]]} {
      set flavour [lindex [split_master [[$end_inst getMaster] getName]] 1]
      if {$flavour ne [start_flavour $end_inst]} {
        set master [flavour_master $end_inst [dict get {R L L SL} $flavour]]
        if {$master ne ""} {
          swap_master $end_inst $master
          incr count
          continue
        }
      }
    }

    # Else the data cells with setup room, port buffers included, take a slower flavour
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        if {$inst ne "NULL" && [held_as $inst] in {"" "port buffer"} && [cell_slack $inst] >= $::setup_target + 5.0} {
          set flavour [lindex [split_master [[$inst getMaster] getName]] 1]
          set slower [dict get {SL L L R R ""} $flavour]
          if {$slower ne "" && [set master [flavour_master $inst $slower]] ne ""} {
            swap_master $inst $master
            incr count
          }
        }
      }
      set previous $pin
    }
  }
  return $count
}

set ::test_modes_scan_pins [scan_enable_pins]
for {set round 1} {1} {incr round} {
  if {$round > 12} {
    error "eco2: recovery still changing cells after 12 rounds, [design_slack]"
  }
  set setup_count [recover_setup]
  set limit_count [recover_limits]
  set hold_count 0
  foreach mode {func capture shift} {
    if {$mode ne "func"} {
      read_test_mode $mode
    }
    if {[worst_hold] < $hold_margin} {
      incr hold_count [recover_hold]
    }
    if {$mode ne "func"} {
      read_flow_mode
    }
  }
  lap "recovery $round: $setup_count setup, $limit_count limit and $hold_count hold swaps, [design_slack]"
  if {$setup_count + $limit_count + $hold_count == 0} {
    break
  }
}
if {[worst_setup] < $setup_target - 0.5 || [worst_hold] < $hold_margin - 0.5} {
  error "eco2: [design_slack] after recovery"
}
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$limit_misses > $start_limit_misses} {
  error "eco2: $limit_misses slew and capacitance misses after recovery, $start_limit_misses at the start"
}

# List every changed cell
set cell_list [open $eco_results/7_eco2_cells.txt w]
puts $cell_list "# change instance start_master master"
set counts [dict create added 0 removed 0 swapped 0 resized 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    puts $cell_list "added $name - $master"
    dict incr counts added
  } elseif {[dict get $start_masters $name] ne $master} {
    set start [dict get $start_masters $name]
    set kind [expr {[lindex [split_master $start] 0] eq [lindex [split_master $master] 0] ? "swapped" : "resized"}]
    puts $cell_list "$kind $name $start $master"
    dict incr counts $kind
  }
}
foreach cell $removed_buffers {
  puts $cell_list "removed [lindex $cell 0] [lindex $cell 1] -"
  dict incr counts removed
}
close $cell_list
set spare_list [open $eco_results/7_eco2_spares.txt w]
puts $spare_list "# instance master group x_um y_um orient clock_leaf"
foreach inst $spare_insts {
  lassign [$inst getLocation] x y
  regexp {^spare_(\d+)_} [$inst getName] -> group
  set leaf "-"
  if {[dict exists $spare_leaves [$inst getName]]} {
    set leaf [dict get $spare_leaves [$inst getName]]
  }
  puts $spare_list [format "%s %s %d %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $leaf]
}
close $spare_list
lap "cells: $counts"

# Save, then report every mode
set ::results $eco_results
save_stage 7_eco2
lap "saved"
puts [format "eco2: after the ECO, %s" [design_slack]]
report_tns -max -digits 1
report_tns -min -digits 1
set final_result [report_test_modes]
puts [format "eco2: after the ECO, test modes setup %.1f ps, hold %.1f ps" {*}$final_result]
report_checks -path_delay max -group_path_count 20 -format end > $eco_results/eco2_worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $eco_results/eco2_worst_hold.rpt
puts "eco2: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance misses"
lap "done"
