# Constraints by mode of release 1.3

# Read the RVT cells' slow view ahead of the release's own script
source [file join [file dirname [file normalize [info script]]] rvt.tcl]
read_rvt_liberty {""} {SS}
source $::env(FLOW_DIR)/views_sdc.tcl
check_liberty_cells
