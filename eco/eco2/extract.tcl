# Extraction of release 1.3's routed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(EXTRACT_DEF)

# Give the cut layers the platform's via resistances, in kilohms there and ohms here
set vias 0
set file [open $platform/setRC.tcl]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}
puts "extract: $vias cut layers with the platform's resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
