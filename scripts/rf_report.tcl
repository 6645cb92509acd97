# Register-file report

set platform $::env(PLATFORM_DIR)
set report_file $::env(RF_REPORT)
set area_limit 15.0
set failures 0

proc fail {message} {
  puts "rf: FAIL $message"
  incr ::failures
}

# Read the routed layout
if {[info exists ::env(CHECK_ODB)]} {
  set source $::env(CHECK_ODB)
  read_db $source
} else {
  set source $::env(CHECK_DEF)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $source
}
set block [ord::get_db_block]
puts "rf: reading [$block getName] from $source"

# Read the slow corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# Read the functional constraints on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read the route stage's parasitics, or estimate them from the placement
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted, [file tail $::env(CHECK_SPEF)]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF)"
}
puts "rf: parasitics $parasitics"

# Find the file's words, gates and the units on each side
proc cells_of {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] == 0} {
    fail "no cells match $pattern"
  }
  return $found
}
set words [cells_of {u_rf.g_word\[*\].value\[*\]*}]
set gates [cells_of {u_rf.g_word\[*\].u_gate.u_icg}]
puts "rf: [llength $words] word flops and [llength $gates] clock gates in u_rf"

# Read ports end at the operand registers of the multiply-add units
set read_ends {operand_a0 operand_b0 operand_a1 operand_b1 operand_4 operand_5}

# Write ports start at the reduction's load registers and, for ports 0 and 1, at their unit's result
set write_starts {
  {u_reduce.rf_wdata0\[*\]* u_reduce.rf_waddr0\[*\]* u_reduce.rf_we\[0\]* u_solver.u_mac0.*}
  {u_reduce.rf_wdata1\[*\]* u_reduce.rf_waddr1\[*\]* u_reduce.rf_we\[1\]* u_solver.u_mac1.*}
  {u_reduce.rf_wdata2\[*\]* u_reduce.rf_waddr2\[*\]* u_reduce.rf_we\[2\]*}
}

# Find the worst slack of one kind between two sets
proc worst {from to kind} {
  set ends [find_timing_paths -from $from -to $to -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set best ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $best
}

set rows {}
for {set port 0} {$port < 6} {incr port} {
  set ends [cells_of "u_solver.[lindex $read_ends $port]\\\[*\\\]*"]
  lappend rows [list "read $port" $words $ends "[lindex $read_ends $port]"]
}
for {set port 0} {$port < 3} {incr port} {
  set starts {}
  foreach pattern [lindex $write_starts $port] {
    set starts [concat $starts [cells_of $pattern]]
  }
  lappend rows [list "write $port" $starts [concat $words $gates] "words and gates"]
}

# Measure each port
set lines {}
foreach row $rows {
  lassign $row name from to target
  set setup [worst $from $to max]
  set hold [worst $from $to min]
  if {$setup eq "" || $hold eq ""} {
    fail "$name: no path found"
    continue
  }
  lappend lines [format "%-8s %10.1f %10.1f   %s -> %s" $name [lindex $setup 0] [lindex $hold 0] \
    [lindex $setup 1] [lindex $setup 2]]
  puts [format "rf: %-8s setup %7.1f ps  hold %7.1f ps" $name [lindex $setup 0] [lindex $hold 0]]
  if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
    fail "$name: negative slack"
  }
}

# Measure the placed box of the word flops against the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
set box {}
foreach inst [$block getInsts] {
  if {![regexp {^u_rf\.g_word\[\d+\]\.value\[\d+\]} [string map {\\ ""} [$inst getName]]] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  if {$box eq {}} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
  }
}
if {$box eq {}} {
  fail "no placed word flops"
  set share 100.0
  set box {0 0 0 0}
} else {
  lassign $box x0 y0 x1 y1
  set share [expr {100.0 * ($x1 - $x0) / 1000.0 * ($y1 - $y0) / 1000.0 / $core_area}]
}
lassign $box x0 y0 x1 y1
set box_line [format "Flop box: (%.2f, %.2f) to (%.2f, %.2f) um, %.2f%% of the %.0f um2 core (limit %.0f%%)" \
  [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] $share $core_area $area_limit]
puts "rf: $box_line"
if {$share >= $area_limit} {
  fail "word flops span [format %.2f $share]% of the core"
}

# Write the report
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out "Register-file report of [$block getName]"
puts $out "Layout: $source"
puts $out "Corner: SS, functional mode, propagated clocks, parasitics $parasitics"
puts $out ""
puts $out [format "%-8s %10s %10s   %s" Port "Setup ps" "Hold ps" "Worst setup path"]
foreach line $lines {
  puts $out $line
}
puts $out ""
puts $out $box_line
close $out
puts "rf: wrote $report_file"

if {$failures > 0} {
  puts "rf: FAIL $failures problems"
  exit 1
}
puts "rf: PASS nine ports met, flop box under $area_limit%"
