# Close-up of an ECO's cells and nets

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : {L SL}}] {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the names of the cells that the ECO added
set names [dict create]
set file [open $::env(PICTURE_CELLS)]
while {[gets $file line] >= 0} {
  if {$line ne "" && ![string match "#*" $line]} {
    dict set names $line 1
  }
}
close $file

# Highlight those cells and the nets that the ECO made, and note where the cells stand
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![dict exists $names [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  select -type Inst -name [$inst getName] -highlight 0
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {[llength $xs] != [dict size $names]} {
  error "picture: found [llength $xs] of the [dict size $names] cells listed"
}
set nets 0
foreach net [$block getNets] {
  if {[string match $::env(PICTURE_NETS) [$net getName]]} {
    select -type Net -name [$net getName] -highlight 1
    incr nets
  }
}

# Frame the window around the median cell, with the routing layers hidden so that cells stay in view
set x [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
set y [lindex [lsort -real $ys] [expr {[llength $ys] / 2}]]
set half_width [expr {$::env(PICTURE_WIDTH_UM) / 2.0}]
set half_height [expr {$half_width * 2.0 / 3.0}]
set area [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]

# Or frame the whole die, where PICTURE_WHOLE is set
if {[info exists ::env(PICTURE_WHOLE)]} {
  set die [$block getDieArea]
  set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width 1200 {*}$options $::env(PICTURE_PNG)
set inside 0
foreach cell_x $xs cell_y $ys {
  if {$cell_x >= [lindex $area 0] && $cell_x <= [lindex $area 2] && $cell_y >= [lindex $area 1] && $cell_y <= [lindex $area 3]} {
    incr inside
  }
}
puts [format "picture: %d of %d added cells and %d new nets around (%.1f, %.1f) um, wrote %s" \
  $inside [llength $xs] $nets $x $y $::env(PICTURE_PNG)]
