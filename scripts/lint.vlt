`verilator_config
// Lint waivers for the kit models

// The clock gate's model holds its enable in a latch, as the cell does
lint_off -rule LATCH -file "*sim/ICGx1_ASAP7_75t_L.v"
