# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
set stage $::env(CHECK_STAGE)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set failures 0

proc fail {message} {
  puts "check: FAIL $message"
  incr ::failures
}

proc pass {message} {
  puts "check: pass $message"
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : {L SL}}] {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $stage stage of [$block getName] from $::env(CHECK_DEF)"

# Core aspect 3:2
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.5) > 0.015} {
  fail [format "core aspect %.3f is not 3:2" $aspect]
} else {
  pass [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
}

# Outline area
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {[$die xMin] > [$core xMin] || [$die yMin] > [$core yMin] || [$die xMax] < [$core xMax] || [$die yMax] < [$core yMax]} {
  fail "the core does not lie inside the die"
} else {
  pass [format "outline %.3f x %.3f um, die %.1f um2, core %.1f um2" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$core_width * $core_height}]]
}

# Utilization of netlist cells and macros at the floorplan
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "fakeram_256x128"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$stage eq "floorplan"} {
  if {abs($utilization - 63.0) > 1.0} {
    fail [format "utilization %.2f%% is not within a point of 63%%" $utilization]
  } else {
    pass [format "utilization %.2f%%" $utilization]
  }
} else {
  puts [format "check: utilization %.2f%% after placement (held at the floorplan only)" $utilization]
}

# Macros in columns of two from the south core edge, one orientation and two M4 tracks apart
if {[llength $macros] != 13} {
  fail "[llength $macros] macros instead of 13"
}
set columns [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $inst
}
set orientations {}
set column_boxes {}
foreach x [lsort -integer [dict keys $columns]] {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
  set lower [lindex $stack 0]
  set orient [$lower getOrient]
  lappend orientations $orient
  if {[[$lower getBBox] yMin] != [$core yMin]} {
    fail "[$lower getName] is not flush with the south core edge"
  }
  if {[llength $stack] == 2} {
    set upper [lindex $stack 1]
    set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    if {$gap != 96} {
      fail "[$upper getName] stands [um $gap] um above [$lower getName], not two M4 tracks (0.096 um)"
    }
    if {[$upper getOrient] ne $orient} {
      fail "[$upper getName] is [$upper getOrient] over [$lower getName] in $orient"
    }
  } elseif {[llength $stack] != 1} {
    fail "[llength $stack] macros share the column at x [um $x]"
  }
  lappend column_boxes [list [[$lower getBBox] xMin] [[$lower getBBox] xMax] [[$lower getBBox] yMin] \
    [[[lindex $stack end] getBBox] yMax] $orient [llength $stack] [$lower getName]]
}
set full [llength [lsearch -all -index 5 $column_boxes 2]]
set single [llength [lsearch -all -index 5 $column_boxes 1]]
if {$full != 6 || $single != 1} {
  fail "$full full and $single single columns instead of 6 and 1"
} else {
  pass "six full columns and one single column, stacked and flush south"
}

# Pins face their slots, west to east
set expected {R0 MY R0 R0 MY R0 MY}
if {$orientations ne $expected} {
  fail "column orientations $orientations, expected $expected"
} else {
  pass "column orientations $orientations"
}

# Pin edges face at least 4 um of free core
set blocked 0
foreach column $column_boxes {
  lassign $column x_min x_max y_min y_max orient count name
  if {$orient eq "R0"} {
    set strip [list [expr {$x_min - 4000}] $x_min]
  } else {
    set strip [list $x_max [expr {$x_max + 4000}]]
  }
  if {[lindex $strip 0] < [$core xMin] || [lindex $strip 1] > [$core xMax]} {
    fail "pins of the column of $name face the core edge"
    incr blocked
  }
  foreach other $column_boxes {
    lassign $other other_x_min other_x_max
    if {$other_x_min < [lindex $strip 1] && $other_x_max > [lindex $strip 0]} {
      fail "pins of the column of $name face another macro within 4 um"
      incr blocked
    }
  }
}
if {$blocked == 0} {
  pass "every pin edge faces 4 um of free core"
}

# Macro pins on M4 tracks, or the router cannot reach them
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  fail "$off_track macro pins lie off the M4 tracks"
} else {
  pass "macro pins on M4 tracks"
}

# Keep-outs: no row under 14 um at a column end
set gap [expr {[$core yMax] - [lindex $column_boxes 0 3]}]
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach column $column_boxes {
    lassign $column x_min x_max y_min y_max orient count name
    set end_gap [expr {[$core yMax] - $y_max}]
    if {$end_gap >= 14000 || $end_gap == 0} {
      continue
    }
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] >= $y_max} {
      fail "row [$row getName] lies in the [um $end_gap] um end of the column of $name"
      incr short_rows
      break
    }
  }
}
if {$short_rows == 0} {
  pass [format "no short rows at the column ends (north gap %.3f um)" [um $gap]]
}

# Pins by edge
set edges {
  west {ref_* mov_*}
  east {coef_*}
  north {h* irq}
  south {clk rst_n scan_* test_mode}
}
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set side ""
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      west [expr {abs($x - [$die xMin])}] east [expr {abs([$die xMax] - $x)}] \
      south [expr {abs($y - [$die yMin])}] north [expr {abs([$die yMax] - $y)}]]
    set nearest 1e12
    foreach {edge distance} $distances {
      if {$distance < $nearest} {
        set nearest $distance
        set side $edge
      }
    }
    if {$nearest > 1000} {
      set side inside
    }
  }
  set wanted ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq "" || $side ne $wanted} {
    fail "pin $name is on '$side', expected '$wanted'"
    incr wrong
  }
}
if {$wrong == 0} {
  pass "signal pins on their edges"
}

# Register file fenced in one region, its flops within 15% of the core
# Buffers that repair adds after placement join no region, so cells outside count only up to placement.
set fenced 0
set loose 0
set fence_area 0.0
foreach region [$block getRegions] {
  if {[$region getName] ne "rf_fence"} {
    continue
  }
  foreach box [$region getBoundaries] {
    set fence_area [expr {$fence_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set flop_box {}
foreach inst [$block getInsts] {
  if {![regexp {^\\?u_rf[./]} [$inst getName]]} {
    continue
  }
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getName] eq "rf_fence"} {
    incr fenced
  } else {
    incr loose
  }
  if {[string match SDF* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    set box [$inst getBBox]
    if {$flop_box eq {}} {
      set flop_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $flop_box x0 y0 x1 y1
      set flop_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
set fence_share [expr {100.0 * $fence_area / ($core_width * $core_height)}]
set summary [format "register file: %d cells fenced, %d outside, fence %.1f%% of the core" $fenced $loose $fence_share]
if {$fenced == 0 || $fence_share >= 15.0 || ($loose > 0 && $stage in {floorplan place})} {
  fail $summary
} else {
  pass $summary
}
if {$stage ne "floorplan"} {
  if {$flop_box eq {}} {
    fail "register file: no placed flops"
  } else {
    lassign $flop_box x0 y0 x1 y1
    set flop_share [expr {100.0 * [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] / ($core_width * $core_height)}]
    if {$flop_share >= 15.0} {
      fail [format "register file flops span %.1f%% of the core" $flop_share]
    } else {
      pass [format "register file flops span %.1f%% of the core" $flop_share]
    }
  }
}

# One third of the M7 tracks reserved, spread over the block
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set reserved 0
foreach track $tracks {
  foreach band $bands {
    if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
set share [expr {[llength $tracks] ? 100.0 * $reserved / [llength $tracks] : 0.0}]
set widest 0
set bands [lsort -integer -index 0 $bands]
set previous [$die xMin]
foreach band [concat $bands [list [list [$die xMax] [$die xMax]]]] {
  set widest [expr {max($widest, [lindex $band 0] - $previous)}]
  set previous [lindex $band 1]
}
if {abs($share - 100.0 / 3) > 1.0 || [um $widest] > 0.1 * [um [$die dx]]} {
  fail [format "M7 reservation %.1f%% of %d tracks, widest open stretch %.1f um" $share [llength $tracks] [um $widest]]
} else {
  pass [format "M7 reservation %.1f%% of %d tracks under %d obstructions, widest open stretch %.1f um" \
    $share [llength $tracks] [llength $bands] [um $widest]]
}

# No supply strap in a reserved band
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      foreach band $bands {
        if {[$box xMin] < [lindex $band 1] && [$box xMax] > [lindex $band 0]} {
          incr crossing
        }
      }
    }
  }
}
if {$crossing > 0} {
  fail "$crossing M7 supply shapes lie in the reserved bands"
} elseif {$stage ne "floorplan"} {
  pass "M7 supply straps clear of the reserved bands"
}

# Routing layers M2 to M7 in the flow's setup, nothing above
set setup [open $flow_dir/setup.tcl]
set text [read $setup]
close $setup
if {![regexp {set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)} $text -> low high clock_low clock_high]} {
  fail "no set_routing_layers line in the flow's setup"
} elseif {$high ne "M7" || $clock_high ne "M7"} {
  fail "routing layers reach $high and $clock_high, not M7"
} else {
  pass "signal routing $low-$high, clock routing $clock_low-$clock_high"
}

# Scan chains from the placement on
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
      }
    }
    if {$inst eq ""} {
      return ""
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Find whether a flop's data comes from a flop of another clock within four gates
proc crosses_domain {flop domain} {
  set frontier [list [$flop findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach input $frontier {
      set net [$input getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach candidate [$net getITerms] {
        if {![$candidate isOutputSignal]} {
          continue
        }
        set inst [$candidate getInst]
        if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
          if {[clock_port [$inst findITerm CLK]] ne $domain} {
            return 1
          }
        } elseif {![[$inst getMaster] isBlock]} {
          foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
              lappend next $pin
            }
          }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# Find the scan inputs and the scan output behind a net and its buffers
proc scan_loads {net scan_flops port} {
  set loads {}
  set reached 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        set reached 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $scan_flops $inst]} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return [list $loads $reached]
}

if {$stage ne "floorplan"} {
  # Spare flops, named by SPARE_PATTERN, stand on no chain and are left out
  set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] ? $::env(SPARE_PATTERN) : ""}]
  set spare_flops 0
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]
        && [string match SDF* [[$inst getMaster] getName]]} {
      incr spare_flops
      continue
    }
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set scan_flops $inst 0
    }
  }
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain == 0 ? "hclk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set domains {}
    set ended 0
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
      lassign [scan_loads $net $scan_flops "scan_out\[$chain\]"] next reached
      if {[llength $next] > 1} {
        fail "scan chain $chain forks at [$net getName]"
        break
      }
      if {[llength $next] == 0} {
        set ended $reached
        break
      }
      set next [lindex $next 0]
      if {[dict get $scan_flops $next]} {
        fail "scan chain $chain enters [$next getName] a second time"
        break
      }
      dict set scan_flops $next 1
      set source [clock_port [$next findITerm CLK]]
      if {$source ni $domains} {
        lappend domains $source
      }
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    if {!$ended} {
      fail "scan chain $chain does not reach scan_out\[$chain\] (length $length)"
    }
    if {$domains ne [list $want]} {
      fail "scan chain $chain is clocked from {$domains}, expected $want"
    }
    if {$last ne "" && [crosses_domain $last $want]} {
      fail "scan chain $chain ends on [$last getName], whose data comes from another clock"
    }
  }
  set missing 0
  dict for {inst seen} $scan_flops {
    if {!$seen} {
      incr missing
    }
  }
  set core_lengths [lrange $lengths 1 end]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$missing > 0} {
    fail "$missing scan flops are on no chain"
  }
  if {$spread > 1} {
    fail "clk chains differ by $spread flops: $core_lengths"
  }
  if {$missing == 0 && $spread <= 1} {
    pass "8 scan chains cover [dict size $scan_flops] flops, lengths $lengths; $spare_flops spare flops left out"
  }
}

if {$failures > 0} {
  puts "check: FAIL $failures failures"
  exit 1
}
puts "check: PASS every item"
