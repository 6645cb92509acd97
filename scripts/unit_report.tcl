# Cells by unit

set platform $::env(PLATFORM_DIR)
set report_file $::env(UNIT_REPORT)

# Read the routed layout
set source $::env(CHECK_DEF)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : {L SL}}] {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $source
set block [ord::get_db_block]
puts "units: reading [$block getName] from $source"

# Name the groups of cells that the layout adds at the top
# The layout names its own cells by the step that made them. Cells of the top module itself keep the
# synthesized names, which begin with an underscore.
set added_groups {
  {clkbuf_* "clock tree"}
  {macro_clock_buffer* "clock tree"}
  {hold* "hold repair"}
  {rebuffer* "setup and slew repair"}
  {load_slew* "setup and slew repair"}
  {remap* "setup and slew repair"}
  {split* "setup and slew repair"}
  {wire* "setup and slew repair"}
  {max_length* "setup and slew repair"}
  {max_cap* "setup and slew repair"}
  {input* "port buffers"}
  {output* "port buffers"}
  {port_buffer* "port buffers"}
  {eco1_* "ECO1 at the top"}
  {spare_* "spare cells"}
  {_* "(top)"}
}

# Count cells and area by unit
set cells [dict create]
set flops [dict create]
set area [dict create]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set dot [string first . $name]
  if {$dot > 0} {
    set group [string range $name 0 [expr {$dot - 1}]]
  } else {
    set group ""
    foreach entry $added_groups {
      if {[string match [lindex $entry 0] $name]} {
        set group [lindex $entry 1]
        break
      }
    }
    if {$group eq ""} {
      set group other
      lappend unknown $name
    }
  }
  if {![dict exists $area $group]} {
    dict set area $group 0.0
    dict set flops $group 0
  }
  dict incr cells $group
  if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    dict incr flops $group
  }
  dict set area $group [expr {[dict get $area $group] + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
}
if {[dict size $cells] == 0} {
  puts "units: FAIL no cells in $source"
  exit 1
}
if {[llength $unknown] > 0} {
  puts "units: [llength $unknown] top-level cells of no known group, first [lindex $unknown 0]"
}

# Follow each hold buffer to the pin that its chain of hold buffers ends on
proc hold_sink {inst} {
  for {set step 0} {$step < 200} {incr step} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set next ""
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        set next $load
        break
      }
      if {$sink eq ""} {
        set sink $iterm
      }
    }
    if {$next ne ""} {
      set inst $next
      continue
    }
    if {$sink eq ""} {
      return "output port"
    }
    set master [[$sink getInst] getMaster]
    set pin [[$sink getMTerm] getName]
    if {[$master getType] eq "BLOCK"} {
      return "SRAM input"
    } elseif {$pin eq "SI"} {
      return "scan input"
    } elseif {$pin eq "D"} {
      return "flop data input"
    } else {
      return "logic gate input"
    }
  }
  return "chain too long"
}
set hold_sinks [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    dict incr hold_sinks [hold_sink $inst]
  }
}

# Follow each setup and slew repair cell back to the cell whose net it buffers
set repair_patterns {rebuffer* load_slew* remap* split* wire* max_length* max_cap*}
proc is_repair {name} {
  foreach pattern $::repair_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc repair_source {inst} {
  for {set step 0} {$step < 200} {incr step} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      return "unconnected"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "input port [regsub {\[.*} [[lindex [$net getBTerms] 0] getName] {}]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set name [string map {\\ ""} [$driver getName]]
    if {[is_repair $name]} {
      set inst $driver
      continue
    }
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] getType] eq "BLOCK"} {
      return "SRAM output"
    } elseif {[string match port_buffer* $name] || [string match input* $name]} {
      set port_net [[$driver findITerm A] getNet]
      if {$port_net ne "NULL" && [llength [$port_net getBTerms]] > 0} {
        return "input port [regsub {\[.*} [[lindex [$port_net getBTerms] 0] getName] {}]"
      }
      return "input port"
    } elseif {[regexp {^(SDF|DFF|ASYNC)} $master]} {
      set kind "flop output"
    } else {
      set kind "logic output"
    }
    set dot [string first . $name]
    set unit [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "(top)"}]
    return "$kind in $unit"
  }
  return "chain too long"
}
set repair_sources [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[is_repair $name]} {
    dict incr repair_sources [repair_source $inst]
  }
}

# Write units first, then the layout's own groups
set out [open $report_file w]
puts $out "Cells by unit in [$block getName], from $source"
puts $out "Fill and tap cells left out ($physical). SRAM macros count in their unit."
puts $out ""
puts $out [format "%-26s %8s %8s %12s" Group Cells Flops "Area um2"]
set total_cells 0
set total_flops 0
set total_area 0.0
set added {}
foreach entry $added_groups {
  lappend added [lindex $entry 1]
}
set units [lsort [dict keys $cells]]
set ordered {}
foreach group $units {
  if {$group ni $added && $group ne "other"} {
    lappend ordered $group
  }
}
foreach group [concat {(top)} [lsort -unique $added] other] {
  if {$group ni $ordered && [dict exists $cells $group]} {
    lappend ordered $group
  }
}
foreach group $ordered {
  set count [dict get $cells $group]
  set group_area [dict get $area $group]
  incr total_cells $count
  incr total_flops [dict get $flops $group]
  set total_area [expr {$total_area + $group_area}]
  puts $out [format "%-26s %8d %8d %12.2f" $group $count [dict get $flops $group] $group_area]
}
puts $out [format "%-26s %8d %8d %12.2f" total $total_cells $total_flops $total_area]
puts $out ""
puts $out "Hold buffers by the pin that their chain ends on"
foreach {sink count} [lsort -stride 2 -index 1 -integer -decreasing $hold_sinks] {
  puts $out [format "%-26s %8d" $sink $count]
  puts "units: $count hold buffers end on: $sink"
}
puts $out ""
puts $out "Setup and slew repair cells by the cell whose net they buffer"
foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $repair_sources] {
  puts $out [format "%-40s %8d" $source $count]
}
close $out
puts [format "units: %d cells, %d flops, %.0f um2, in %d groups" $total_cells $total_flops $total_area \
  [llength $ordered]]
puts "units: wrote $report_file"
