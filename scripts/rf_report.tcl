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
  foreach flavour [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : {L SL}}] {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $source
}
set block [ord::get_db_block]
puts "rf: reading [$block getName] from $source"

# Read this session's corner alone
# Setup is judged at SS and hold at FF, each in a session of its own, because with several corners loaded a
# path can mix the corners' delays.
set corner [string toupper $::env(RF_CORNER)]
if {$corner eq "SS"} {
  set kind max
  set kind_name setup
} elseif {$corner eq "FF"} {
  set kind min
  set kind_name hold
} else {
  puts "rf: FAIL unknown corner $corner, expected ss or ff"
  exit 1
}
set lib_dir $platform/lib/NLDM
foreach vt [lmap flavour [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : {L SL}}] {string cat $flavour VT}] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
puts "rf: $kind_name at $corner"

# Read the functional constraints on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Read the route stage's parasitics
# The kit's extraction rules have a single corner, so the same SPEF serves SS and FF.
if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
  puts "rf: FAIL no extracted parasitics given"
  exit 1
}
read_spef $::env(CHECK_SPEF)
set parasitics [file tail $::env(CHECK_SPEF)]
puts "rf: parasitics extracted, $parasitics"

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

# Keep the data and enable pins of the ends
# A flop's scan input is left out, because the paths into it join chain neighbours and move data only in
# shift mode.
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin lib_pin_name] in {D ENA}} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    fail "no data pins on [llength $cells] end cells"
  }
  return $pins
}

set rows {}
for {set port 0} {$port < 6} {incr port} {
  set ends [cells_of "u_solver.[lindex $read_ends $port]\\\[*\\\]*"]
  lappend rows [list "read $port" $words [data_pins $ends]]
}
for {set port 0} {$port < 3} {incr port} {
  set starts {}
  foreach pattern [lindex $write_starts $port] {
    set starts [concat $starts [cells_of $pattern]]
  }
  lappend rows [list "write $port" $starts [data_pins [concat $words $gates]]]
}

# Measure each port
set lines {}
foreach row $rows {
  lassign $row name from to
  set worst_path [worst $from $to $kind]
  if {$worst_path eq ""} {
    fail "$name: no $kind_name path found"
    continue
  }
  lassign $worst_path slack startpoint endpoint
  lappend lines [format "%-8s %8.1f   %s -> %s" $name $slack $startpoint $endpoint]
  puts [format "rf: %-8s %s %7.1f ps" $name $kind_name $slack]
  if {$slack < 0} {
    fail "$name: negative $kind_name slack"
  }
}

# Write this corner's part of the report
file mkdir [file dirname $report_file]
set out [open $report_file w]
if {$corner eq "SS"} {
  puts $out "Register-file report of [$block getName]"
  puts $out "Layout: $source"
  puts $out "Functional mode, propagated clocks, extracted parasitics ($parasitics)"
}
puts $out ""
puts $out "Worst $kind_name slack at $corner"
puts $out [format "%-8s %8s   %s" Port "Slack ps" "Start -> end"]
foreach line $lines {
  puts $out $line
}
close $out

# Measure the placed box of the word flops against the core
if {$corner eq "SS"} {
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
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] $share $core_area \
    $area_limit]
  puts "rf: $box_line"
  if {$share >= $area_limit} {
    fail "word flops span [format %.2f $share]% of the core"
  }
  set out [open $report_file a]
  puts $out ""
  puts $out $box_line
  close $out
}
puts "rf: wrote $report_file"

if {$failures > 0} {
  puts "rf: FAIL $failures problems at $corner"
  exit 1
}
if {$corner eq "SS"} {
  puts "rf: PASS nine ports met setup at SS, flop box under $area_limit%"
} else {
  puts "rf: PASS nine ports met hold at FF"
}
