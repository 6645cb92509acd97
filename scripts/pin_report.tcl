# Pin report

set platform $::env(PLATFORM_DIR)
set report_file $::env(PIN_REPORT)

# Read the routed layout
set source $::env(CHECK_DEF)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : {L SL}}] {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $source
set block [ord::get_db_block]
set die [$block getDieArea]
puts "pins: reading [$block getName] from $source"

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Find each signal pin's edge, layer and position along the edge
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [dict create]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend layers [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend supplies [list $name $layers]
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    set boxes [concat $boxes [$bpin getBoxes]]
  }
  if {[llength $boxes] != 1} {
    puts "pins: FAIL $name has [llength $boxes] shapes"
    exit 1
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge West
    set position $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge East
    set position $y
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge North
    set position $x
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge South
    set position $x
  } else {
    puts "pins: FAIL $name lies inside the die at ([um $x], [um $y]) um"
    exit 1
  }
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set base $name
    set index -1
  }
  lappend pins [list $base $index $edge [[$box getTechLayer] getName] $position]
}
if {[llength $pins] == 0} {
  puts "pins: FAIL no signal pins in $source"
  exit 1
}

# Join each bus's neighbouring bits on one edge and layer into a group
set groups {}
foreach pin [lsort -index 0 [lsort -index 1 -integer $pins]] {
  lassign $pin base index edge layer position
  if {[llength $groups] > 0} {
    lassign [lindex $groups end] last_base first last last_edge last_layer low high count
    if {$base eq $last_base && $index == $last + 1 && $edge eq $last_edge && $layer eq $last_layer} {
      lset groups end [list $base $first $index $edge $layer [expr {min($low, $position)}] \
        [expr {max($high, $position)}] [expr {$count + 1}]]
      continue
    }
  }
  lappend groups [list $base $index $index $edge $layer $position $position 1]
}

# Write the groups edge by edge, in order along each edge
set edge_order {West North East South}
set out [open $report_file w]
puts $out "Pins of [$block getName] from $source"
puts $out "Die ([um [$die xMin]], [um [$die yMin]]) to ([um [$die xMax]], [um [$die yMax]]) um. Positions are pin"
puts $out "centres, y on the west and east edges and x on the north and south edges."
foreach edge $edge_order {
  set on_edge [lsort -real -index 5 [lsearch -all -inline -index 3 $groups $edge]]
  if {[llength $on_edge] == 0} {
    continue
  }
  set edge_count 0
  foreach group $on_edge {
    incr edge_count [lindex $group 7]
  }
  puts $out ""
  puts $out "$edge edge, $edge_count pins"
  puts $out [format "%-22s %5s %5s   %s" Pins Count Layer "Position (um)"]
  foreach group $on_edge {
    lassign $group base first last edge layer low high count
    if {$first < 0} {
      set label $base
    } elseif {$first == $last} {
      set label "$base\[$first\]"
    } else {
      set label "$base\[$first..$last\]"
    }
    if {$low == $high} {
      set span [um $low]
    } else {
      set span "[um $low] to [um $high]"
    }
    puts $out [format "%-22s %5d %5s   %s" $label $count $layer $span]
  }
  puts "pins: $edge edge, $edge_count pins in [llength $on_edge] groups"
}
puts $out ""
puts $out "Supply pins"
foreach supply $supplies {
  lassign $supply name layers
  set shapes {}
  dict for {layer boxes} $layers {
    set centres {}
    foreach box $boxes {
      lappend centres [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    }
    set centres [lsort -integer $centres]
    lassign [lindex $boxes 0] x0 y0 x1 y1
    lappend shapes [format "%d shapes on %s, %s um wide, y %s to %s um, centres x %s to %s um" [llength $boxes] \
      $layer [um [expr {$x1 - $x0}]] [um $y0] [um $y1] [um [lindex $centres 0]] [um [lindex $centres end]]]
  }
  puts $out [format "%-6s %s" $name [join $shapes "; "]]
  puts "pins: supply $name, [join $shapes "; "]"
}
close $out
if {[llength $supplies] == 0} {
  puts "pins: FAIL no supply pins in $source"
  exit 1
}
puts "pins: wrote $report_file"
