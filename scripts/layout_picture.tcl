# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour [expr {[info exists ::env(CELL_FLAVOURS)] ? $::env(CELL_FLAVOURS) : {L SL}}] {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Hide the grid, and the routes too unless the picture is of the routed design
# Cells, macros, the fence and the M7 reservation stay in view.
set options {}
if {![info exists ::env(PICTURE_ROUTES)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
