# RVT cell views for the ECO2 sessions

set rvt_platform $::env(PLATFORM_DIR)
set rvt_lib_dir $rvt_platform/lib/NLDM

# Read the RVT cells' LEF once a database has the technology
proc read_rvt_lef {} {
  if {[[ord::get_db] findMaster INVx2_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $::rvt_platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}

# Read the RVT timing views, the same releases of each family as the design's flavours
# Each corner's name is that of the session's corner, or none where the session has one corner alone.
proc read_rvt_liberty {corners processes} {
  foreach corner $corners process $processes {
    set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach file [list AO_RVT_${process}_nldm_211120.lib.gz INVBUF_RVT_${process}_nldm_220122.lib.gz \
        OA_RVT_${process}_nldm_211120.lib.gz SIMPLE_RVT_${process}_nldm_211120.lib.gz \
        SEQ_RVT_${process}_nldm_220123.lib] {
      read_liberty {*}$options $::rvt_lib_dir/asap7sc7p5t_$file
    }
  }
}

# Stop where a cell of the design has no timing view
# A master without one is only a warning to the timer, which then drops every arc through its instances.
proc check_liberty_cells {} {
  set missing [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [dict exists $missing [$master getName]]} {
      continue
    }
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      dict set missing [$master getName] [$inst getName]
    }
  }
  if {[dict size $missing] > 0} {
    error "liberty: [dict size $missing] masters have no timing view, first [lindex [dict keys $missing] 0]"
  }
  puts "liberty: every cell of the design has a timing view"
}
