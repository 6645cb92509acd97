# Corner views of release 1.3

# Read the RVT cells' view of this corner ahead of the release's own script, which reads the other two
# flavours and the database, then stop if any cell of the design still has no timing view
source [file join [file dirname [file normalize [info script]]] rvt.tcl]
read_rvt_liberty {""} [list [string toupper $::env(VIEW_CORNER)]]
source $::env(FLOW_DIR)/views.tcl
check_liberty_cells
