# Power grid

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the M7 pair midway between two reserved bands
# Join the reserved tracks' obstructions into bands first, each band being a run of neighbouring tracks.
set m7_track_pitch [[[ord::get_db_tech] findLayer M7] getPitch]
set pieces {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend pieces [list [$box xMin] [$box xMax]]
  }
}
set bands {}
foreach piece [lsort -integer -index 0 $pieces] {
  if {[llength $bands] > 0 && [lindex $piece 0] - [lindex $bands end 1] < $m7_track_pitch} {
    lset bands end 1 [lindex $piece 1]
  } else {
    lappend bands $piece
  }
}
if {[llength $bands] < 2} {
  error "pdn: the M7 reservation is missing"
}
set m7_pitch [expr {([lindex $bands 1 0] - [lindex $bands 0 0]) / double($dbu)}]
set m7_width 0.544
set m7_spacing 0.544
set gap_middle [expr {([lindex $bands 0 1] + [lindex $bands 1 0]) / 2.0 / $dbu}]
set m7_offset [expr {$gap_middle - $m7_width - $m7_spacing / 2.0 - [$core xMin] / double($dbu)}]
while {$m7_offset >= $m7_pitch} {
  set m7_offset [expr {$m7_offset - $m7_pitch}]
}
while {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}
puts [format "pdn: M7 straps every %.3f um from offset %.3f um" $m7_pitch $m7_offset]

# Build the core grid from the M1 rails to the M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.504 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts for the deck's via spacing, which the default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply stripes to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.08 0.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
save_stage 2_pdn
