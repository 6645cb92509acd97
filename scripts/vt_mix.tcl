# Threshold-voltage mix

set platform $::env(PLATFORM_DIR)
set limit 28.0

# Read the layout
if {[info exists ::env(CHECK_ODB)]} {
  set source $::env(CHECK_ODB)
  read_db $source
} else {
  set source $::env(CHECK_DEF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $source
}
set block [ord::get_db_block]
puts "vt: reading [$block getName] from $source"

# Count standard cells by flavour
# Taps, fill and decaps are physical only and macros are no standard cells, so none of them is counted.
set counts [dict create R 0 L 0 SL 0]
set skipped [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type ne "CORE" && ![string match CORE_* $type]} {
    dict incr skipped $type
    continue
  }
  if {$type in {CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr skipped $type
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr counts $vt
}
dict for {type count} $skipped {
  puts "vt: left out $count cells of class $type"
}

# Judge the SLVT share
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {[llength $unknown] > 0} {
  puts "vt: FAIL [llength $unknown] standard cells of no known flavour, first [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "vt: FAIL no standard cells found"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [format "%d standard cells: %d RVT, %d LVT, %d SLVT (%.2f%%, limit %.0f%%)" $total \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "vt: FAIL $summary"
  exit 1
}
puts "vt: PASS $summary"
