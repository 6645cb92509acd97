# Abstract

set views $::env(VIEWS_DIR)
set design $::env(DESIGN_TOP)
set_thread_count 4
read_db $::env(INPUT_ODB)

# Open the M7 reservation
# The bands are obstructions only to keep the block's own router off them. The top routes its frame buses
# there, so the abstract must leave them free. The database on disk keeps them.
set block [ord::get_db_block]
set opened 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
puts "views: $opened M7 bands left open in the abstract"

# Write the block's abstract
# Shapes are grown and merged rather than blocking whole layers, which would also close the M7 bands.
write_abstract_lef $views/$design.lef
puts "views: wrote $design.lef"
