# M7 reservation in the routed wiring

set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {message} {
  puts "m7: FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# Read the routed layout
if {[info exists ::env(CHECK_ODB)]} {
  set source $::env(CHECK_ODB)
  read_db $source
} else {
  set source $::env(CHECK_DEF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : {L SL}}] {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $source
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_level [$m7 getRoutingLevel]
puts "m7: reading [$block getName] from $source"

# Find the reserved bands, M7 obstructions across the whole core height
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
if {[llength $bands] == 0 || [llength $tracks] == 0} {
  puts "m7: FAIL [llength $bands] reserved bands and [llength $tracks] M7 tracks found"
  exit 1
}

# Mark the tracks of each band
set in_band [dict create]
foreach track $tracks {
  foreach band $bands {
    if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
      dict set in_band $track 1
      break
    }
  }
}
set reserved [dict size $in_band]
puts [format "m7: %d obstructions hold %d of %d tracks (%.1f%%)" [llength $bands] $reserved [llength $tracks] \
  [expr {100.0 * $reserved / [llength $tracks]}]]
if {3 * $reserved < [llength $tracks]} {
  fail "the bands hold less than a third of the M7 tracks"
}

# Find the widest stretch between bands
set widest 0
set previous [$die xMin]
foreach band [concat $bands [list [list [$die xMax] [$die xMax]]]] {
  set widest [expr {max($widest, [lindex $band 0] - $previous)}]
  set previous [lindex $band 1]
}
if {[um $widest] > 0.1 * [um [$die dx]]} {
  fail [format "the widest open stretch is %.1f um, over a tenth of the die width" [um $widest]]
} else {
  puts [format "m7: widest open stretch %.1f um of %.1f um" [um $widest] [um [$die dx]]]
}

# Walk every signal and clock wire
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set used [dict create]
set above 0
set in_reserve 0
set wired 0
set m7_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set top [$via getTopLayer]
    } else {
      set top [$shape getTechLayer]
    }
    if {[$top getRoutingLevel] > $m7_level} {
      if {$above < 5} {
        puts "m7: [$net getName] has a shape on [$top getName]"
      }
      incr above
      continue
    }
    if {$top ne $m7} {
      continue
    }

    # Mark the tracks under the segment, or under a via's M7 cover
    incr m7_shapes
    set first [expr {[lsearch -bisect -integer $tracks [expr {[$shape xMin] - 1}]] + 1}]
    set last [lsearch -bisect -integer $tracks [$shape xMax]]
    for {set index $first} {$index <= $last} {incr index} {
      set track [lindex $tracks $index]
      dict set used $track 1
      if {[dict exists $in_band $track]} {
        if {$in_reserve < 5} {
          puts "m7: [$net getName] runs on the reserved track at x [um $track] um"
        }
        incr in_reserve
      }
    }
  }
}
puts "m7: $wired routed nets, $m7_shapes M7 shapes on [dict size $used] tracks"
if {$wired == 0} {
  fail "no routed wires in $source"
}
if {$in_reserve > 0} {
  fail "$in_reserve signal segments cross reserved M7 tracks"
}
if {$above > 0} {
  fail "$above signal shapes lie above M7"
}

# Count the free tracks
set free [expr {[llength $tracks] - [dict size $used]}]
set summary [format "%d of %d M7 tracks free of signal wiring (%.1f%%), reserved bands clear, nothing above M7" \
  $free [llength $tracks] [expr {100.0 * $free / [llength $tracks]}]]
if {$failures > 0} {
  puts "m7: FAIL $failures problems"
  exit 1
}
puts "m7: PASS $summary"
