# Clock report

set platform $::env(PLATFORM_DIR)
set report_file $::env(CLOCK_REPORT)
set corner [string toupper $::env(CLOCK_CORNER)]
if {$corner ni {SS FF}} {
  puts "clock: FAIL unknown corner $corner, expected ss or ff"
  exit 1
}

# Read this corner's cells alone
set lib_dir $platform/lib/NLDM
foreach vt [lmap flavour [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : {L SL}}] {string cat $flavour VT}] {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Read the routed design and its extracted wires
set source $::env(INPUT_ODB)
if {![file exists $::env(INPUT_SPEF)]} {
  puts "clock: FAIL no extracted parasitics at $::env(INPUT_SPEF)"
  exit 1
}
read_db $source
read_spef $::env(INPUT_SPEF)
puts "clock: reading $source and [file tail $::env(INPUT_SPEF)] at $corner"

# Read the functional constraints on the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Take the derates and margins off
# Latencies and skews are then the tree's own delays. Sign-off adds the 5% derates and the uncertainty.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set lines {}
set failures 0

# Measure the latency of every register and SRAM clock pin
foreach clock_name {clk hclk} {
  set sinks [all_registers -clock $clock_name -clock_pins]
  if {[llength $sinks] == 0} {
    puts "clock: FAIL no register clock pins on $clock_name"
    incr failures
    continue
  }
  set count 0
  set sram_count 0
  set total 0.0
  set early ""
  set late ""
  set sram_early ""
  set sram_late ""
  set flop_early ""
  set flop_late ""
  foreach pin $sinks {
    set latency [get_property $pin arrival_max_rise]
    if {$latency eq "" || ![string is double $latency]} {
      puts "clock: FAIL no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set name [get_full_name $pin]
    incr count
    set total [expr {$total + $latency}]
    if {$early eq "" || $latency < [lindex $early 0]} {
      set early [list $latency $name]
    }
    if {$late eq "" || $latency > [lindex $late 0]} {
      set late [list $latency $name]
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
      incr sram_count
      if {$sram_early eq "" || $latency < [lindex $sram_early 0]} {
        set sram_early [list $latency $name]
      }
      if {$sram_late eq "" || $latency > [lindex $sram_late 0]} {
        set sram_late [list $latency $name]
      }
    } else {
      if {$flop_early eq "" || $latency < [lindex $flop_early 0]} {
        set flop_early [list $latency $name]
      }
      if {$flop_late eq "" || $latency > [lindex $flop_late 0]} {
        set flop_late [list $latency $name]
      }
    }
  }
  if {$count == 0} {
    continue
  }
  set mean [expr {$total / $count}]
  set spread [expr {[lindex $late 0] - [lindex $early 0]}]
  puts [format "clock: %s %s %d sinks, latency min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $corner $clock_name $count [lindex $early 0] $mean [lindex $late 0] $spread]
  lappend lines [format "%-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name $count [lindex $early 0] $mean \
    [lindex $late 0] $spread]
  lappend lines [format "      earliest %s" [lindex $early 1]]
  lappend lines [format "      latest   %s" [lindex $late 1]]
  if {$flop_early ne ""} {
    lappend lines [format "      %d flops from %.1f to %.1f ps, skew %.1f ps" [expr {$count - $sram_count}] \
      [lindex $flop_early 0] [lindex $flop_late 0] [expr {[lindex $flop_late 0] - [lindex $flop_early 0]}]]
  }
  if {$sram_count > 0} {
    lappend lines [format "      %d SRAM clock pins from %.1f to %.1f ps" $sram_count [lindex $sram_early 0] \
      [lindex $sram_late 0]]
  }
}

# Find the worst skew between launch and capture
# The clock skew report names each pair in its own lines, so those lines are read back, and a report without
# them fails the script. It prints the capture latency as a subtraction, so its sign is dropped.
set pair_lines {}
foreach clock_name {clk hclk} {
  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -clock $clock_name -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+) source latency (\S+)} $text -> launch_latency launch] ||
        ![regexp {([-0-9.]+) target latency (\S+)} $text -> capture_latency capture] ||
        ![regexp "(\[-0-9.\]+) $check skew" $text -> skew]} {
      puts "clock: FAIL unparsed $check skew report of $clock_name"
      puts $text
      incr failures
      continue
    }
    set capture_latency [expr {abs($capture_latency)}]
    puts [format "clock: %s %s worst %s skew %.1f ps" $corner $clock_name $check $skew]
    lappend pair_lines [format "%-5s %-6s %8.1f   %s (%s ps) -> %s (%s ps)" $clock_name $check $skew \
      $launch $launch_latency $capture $capture_latency]
  }
}

# Find the worst slew on the clock tree
# Every pin of every clock net counts: the port, buffers, gates and the clock pins of registers and SRAMs.
set slew_lines {}
set clock_nets [sta::find_all_clk_nets]
if {[llength $clock_nets] == 0} {
  puts "clock: FAIL no clock nets found"
  incr failures
}
set worst [dict create]
set pin_count 0
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr pin_count
    foreach clock $clocks {
      set clock_name [get_name $clock]
      if {![dict exists $worst $clock_name] || $slew > [lindex [dict get $worst $clock_name] 0]} {
        dict set worst $clock_name [list $slew [get_full_name $pin]]
      }
    }
  }
}
foreach clock_name {clk hclk} {
  if {![dict exists $worst $clock_name]} {
    puts "clock: FAIL no clock tree pins on $clock_name"
    incr failures
    continue
  }
  lassign [dict get $worst $clock_name] slew pin_name
  puts [format "clock: %s %s worst slew %.1f ps at %s" $corner $clock_name $slew $pin_name]
  lappend slew_lines [format "%-5s %8.1f   %s" $clock_name $slew $pin_name]
}

# Write this corner's part of the report
set out [open $report_file w]
puts $out ""
puts $out "Corner $corner, [file tail $source] with [file tail $::env(INPUT_SPEF)], $pin_count clock tree pins"
puts $out ""
puts $out "Latency from the clock port to every register and SRAM clock pin (ps)"
puts $out [format "%-5s %6s %8s %8s %8s %8s" Clock Sinks Min Mean Max Skew]
foreach line $lines {
  puts $out $line
}
puts $out ""
puts $out "Worst skew between launch and capture (ps)"
foreach line $pair_lines {
  puts $out $line
}
puts $out ""
puts $out "Worst slew on the clock tree (ps)"
foreach line $slew_lines {
  puts $out $line
}
close $out
puts "clock: wrote $report_file"

if {$failures > 0} {
  puts "clock: FAIL $failures problems at $corner"
  exit 1
}
