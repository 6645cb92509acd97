# Layout setup

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set_thread_count 8

# Read technology and cell views
if {![info exists ::env(INPUT_ODB)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
}

# Read timing views at SS for setup and FF for hold
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach corner {slow fast} process {SS FF} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}

# Read the SRAM's typical-only view in both corners
read_liberty -corner slow $lib_dir/fakeram_256x128.lib
read_liberty -corner fast $lib_dir/fakeram_256x128.lib

# Read the netlist or the previous stage
if {[info exists ::env(INPUT_ODB)]} {
  read_db $::env(INPUT_ODB)
} else {
  read_verilog $::env(DESIGN_NETLIST)
  link_design $::env(DESIGN_TOP)
}

# Read constraints
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(DESIGN_SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_propagated_clock [all_clocks]
}

# Set wire parasitics
source $platform/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires on M5 instead of the platform's 51 ohm/um average
set_wire_rc -clock -layer M5

# Set routing layers once tracks exist
proc set_layout_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
if {[info exists ::env(INPUT_ODB)]} {
  set_layout_layers
}

# Bar crowded small cells, flops without a scan twin and new clock gates
# The HB delay cells match the small-cell pattern but stay free, because hold repair needs them.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
set delay_cells [get_lib_cells */HB*]
set dont_use_cells {}
foreach pattern $dont_use_patterns {
  foreach cell [get_lib_cells */$pattern] {
    if {$cell ni $delay_cells} {
      lappend dont_use_cells $cell
    }
  }
}
set_dont_use $dont_use_cells

# Keep each port's buffer and the net between them
# Repair would otherwise buffer a port's net again or merge its buffer into logic, and every switching port
# needs a buffer of its own.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      $net setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}

# Let each region keep the buffers that the repairs and the tree builder put inside it
# A region's group holds the unit's cells from the floorplan, and the legaliser keeps every other cell out
# of its box, the INCLUSIVE region too. On 1.1 (run-l) no other cell stood inside either region, and the
# buffers of the trees behind the units' clock gates stood on the regions' edges, the coefficient unit's
# leaves 13 to 47 um from their registers, whose clock slew at TT then read 60.7 ps. Each movable buffer or inverter that
# lies inside a region and belongs to no group joins the region's group ahead of legalisation.
# The placement stage doesn't call it: there it kept the coefficient unit's output buffers at their pins
# and left the logic ahead of them outside, and the reset's path to coef_valid then read -39.4 ps before
# repair (run-m), against +5.8 ps when the legaliser moves the buffers to the region's edge.
proc adopt_region_buffers {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] != 1} {
      error "adopt_region_buffers: region [$region getName] has [llength $groups] groups"
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set adopted [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"
        || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set inst_box [$inst getBBox]
    set x [$inst_box xCenter]
    set y [$inst_box yCenter]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        dict incr adopted [$group getName]
        break
      }
    }
  }
  dict for {name count} $adopted {
    puts "regions: $count buffers and inverters join $name"
  }
  return $adopted
}

# Report the share of SLVT cells, which the specification caps at 28%
proc report_vt_mix {} {
  set counts [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {max(1, [dict get $counts L] + [dict get $counts SL])}]
  puts [format "vt: %d LVT and %d SLVT cells, SLVT %.1f%%" [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Save a stage as database, DEF and netlist
# The netlist leaves out fill and tap cells, which have no function and no timing view.
proc save_stage {name} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog -remove_cells $physical_only $::results/$name.v
  puts "saved $::results/$name.odb, $name.def and $name.v"
}
