# Hold buffers on register data inputs, traced to the paths they delay
#
# Every register D pin whose net is driven by a hold buffer is followed back through its chain of hold
# buffers. Its earliest path at both corners, on the routed extraction, in the flow's constraints and in
# the capture and shift modes as the ECO stage reads them, gives the slack, the delay of the chain
# (arrival at the D pin less arrival at the chain's first input) and the slack the path would have without
# that delay. The mode and corner where that last is lowest are kept, with the startpoint. For a register
# startpoint, the required time less the launch clock's arrival is the capture clock's lead over the
# launch clock plus the hold time and uncertainty.
#
# Settings: INPUT_ODB, TRACE_SPEF, TRACE_REPORT (one line per endpoint); and those of flow/setup.tcl.

source [file join [file dirname [info script]] .. flow setup.tcl]
read_spef -corner slow $::env(TRACE_SPEF)
read_spef -corner fast $::env(TRACE_SPEF)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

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

# The driver of a net: an instance pin, a port, or nothing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none {}]
}

proc sta_pin {iterm} {
  return [get_pins -quiet [string map {/ \\/} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc unit_of {name} {
  set first [lindex [split $name .] 0]
  if {[string match g_lane* $first]} {
    return g_lane
  }
  return $first
}

# Collect the register D pins driven by a chain of hold buffers
set endpoints {}
set claimed [dict create]
set failures 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [is_hold $inst]} {
    continue
  }
  set d_iterm NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
      set d_iterm $iterm
    }
  }
  if {$d_iterm eq "NULL"} {
    continue
  }
  lassign [net_driver [$d_iterm getNet]] kind driver
  if {$kind ne "iterm" || ![is_hold [$driver getInst]]} {
    continue
  }
  set chain {}
  set first_input NULL
  set others 0
  while {$kind eq "iterm" && [is_hold [$driver getInst]]} {
    set buffer [$driver getInst]
    lappend chain [$buffer getName]
    incr others [expr {[llength [[output_net $buffer] getITerms]] + [llength [[output_net $buffer] getBTerms]] - 2}]
    set first_input [input_iterm $buffer]
    if {$first_input eq "NULL"} {
      break
    }
    lassign [net_driver [$first_input getNet]] kind driver
  }
  set new 0
  foreach name $chain {
    if {![dict exists $claimed $name]} {
      dict set claimed $name 1
      incr new
    }
  }
  set pin [sta_pin $d_iterm]
  if {[llength $pin] != 1} {
    puts "trace: [llength $pin] timing pins for [[$d_iterm getInst] getName]/D"
    incr failures
    continue
  }
  lappend endpoints [list $pin [[$first_input getInst] getName]/[[$first_input getMTerm] getName] $new [llength $chain] \
    [join $chain ,] $others]
}

# The earliest path into a D pin over both corners in the constraints now read:
# corner, slack, chain delay, startpoint, startpoint kind, required less launch clock
proc earliest {pin first_name} {
  set path ""
  foreach try_corner {fast slow} {
    set found [find_timing_paths -to $pin -path_delay min -corner $try_corner]
    if {[llength $found] == 1 && ($path eq "" || [get_property $found slack] < [get_property $path slack])} {
      set path $found
      set corner $try_corner
    }
  }
  if {$path eq ""} {
    return {}
  }
  set slack [get_property $path slack]
  set points [get_property $path points]
  set chain_start ""
  foreach point $points {
    if {[string map {\\ ""} [get_full_name [get_property $point pin]]] eq $first_name} {
      set chain_start [get_property $point arrival]
    }
  }
  if {$chain_start eq ""} {
    return {}
  }
  set chain_delay [expr {[get_property $path arrival] - $chain_start}]
  set start [get_property $path startpoint]
  set startpoint [string map {\\ ""} [get_full_name $start]]
  set lead ""
  if {[string first / $startpoint] < 0} {
    set kind "input port"
  } elseif {[get_property [get_property $start instance] ref_name] eq "fakeram_256x128"} {
    set kind "SRAM"
  } else {
    set kind "register"
    set lead [expr {[get_property $path required] - [get_property [lindex $points 0] arrival]}]
  }
  return [list $corner $slack $chain_delay $startpoint $kind $lead]
}

# Time every endpoint in the flow's constraints and in the two test modes, as the ECO stage reads them
source [file join [file dirname [info script]] .. flow test_modes.tcl]
set ::test_modes_scan_pins [scan_enable_pins]
set timing [dict create]
foreach mode {func capture shift} {
  if {$mode ne "func"} {
    read_test_mode $mode
  }
  foreach endpoint $endpoints {
    lassign $endpoint pin first_name
    dict set timing $mode [get_full_name $pin] [earliest $pin $first_name]
  }
  if {$mode ne "func"} {
    read_flow_mode
  }
}

# Keep for each endpoint the mode whose slack without the chain is lowest
set report [open $::env(TRACE_REPORT) w]
puts $report "# endpoint unit buffers mode corner slack_ps chain_ps slack_without_chain_ps start_kind startpoint required_less_launch_ps other_loads_on_chain chain"
set rows {}
foreach endpoint $endpoints {
  lassign $endpoint pin first_name new length chain others
  set pin_name [get_full_name $pin]
  set name [string map {\\ ""} $pin_name]
  set best {}
  foreach mode {func capture shift} {
    set found [dict get $timing $mode $pin_name]
    if {$found eq ""} {
      continue
    }
    lassign $found corner slack chain_delay startpoint kind lead
    set without [expr {$slack - $chain_delay}]
    if {$best eq "" || $without < [lindex $best 7]} {
      set best [list $name [unit_of $name] $new $mode $corner $slack $chain_delay $without $kind $startpoint $lead \
        [expr {$others > 0 ? "shared" : "own"}]]
    }
  }
  if {$best eq ""} {
    puts "trace: no path through the chain to $name in any mode"
    incr failures
    continue
  }
  lappend rows $best
  lassign $best name unit new mode corner slack chain_delay without kind startpoint lead
  puts $report [format "%s %s %d %s %s %.1f %.1f %.1f %s %s %s %d %s" $name $unit $length $mode $corner $slack \
    $chain_delay $without [string map {" " _} $kind] $startpoint [expr {$lead eq "" ? "-" : [format %.1f $lead]}] $others $chain]
}
close $report

if {[llength $rows] == 0} {
  puts "trace: FAIL no register data input is driven by a hold buffer"
  exit 1
}

# Summaries: by source kind, then by unit, then register-to-register by the clocks' lead
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
foreach {title index} {"mode" 3 "corner" 4 "startpoint" 8 "chain's other loads" 11 "unit" 1} {
  set groups [dict create]
  foreach row $rows {
    dict lappend groups [lindex $row $index] $row
  }
  puts "trace: by $title: endpoints, hold buffers, median chain delay ps, median slack without the chain ps"
  foreach key [lsort [dict keys $groups]] {
    set members [dict get $groups $key]
    set buffers 0
    set chains {}
    set withouts {}
    foreach row $members {
      incr buffers [lindex $row 2]
      lappend chains [lindex $row 6]
      lappend withouts [lindex $row 7]
    }
    puts [format "trace:   %-20s %6d %6d %7.1f %7.1f" $key [llength $members] $buffers [median $chains] [median $withouts]]
  }
}
set leads {}
foreach row $rows {
  if {[lindex $row 10] ne ""} {
    lappend leads [lindex $row 10]
  }
}
if {[llength $leads] > 0} {
  set sorted [lsort -real $leads]
  set count [llength $sorted]
  puts [format "trace: register to register, required less launch clock: %d paths, min %.1f, median %.1f, 90%% %.1f, max %.1f ps" \
    $count [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int(0.9 * $count)}]] \
    [lindex $sorted end]]
}
puts "trace: [llength $rows] endpoints, [dict size $claimed] hold buffers, $failures endpoints not traced"
if {$failures > 0} {
  puts "trace: FAIL $failures endpoints could not be traced"
  exit 1
}
