include = "signoff/hsinchu_reg_eco1.limits.toml"
design = "eco/eco1/design.json"

[files]
synth = "build/hsinchu_reg_eco1/synth.v"
def = "build/hsinchu_reg_eco1/final.def"
gds = "build/hsinchu_reg_eco1/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Sign-off modes hold the test inputs by case analysis
[[mode]]
name = "func"
sdc = ["constraints/hsinchu_reg.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hsinchu_reg.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Capture leaves scan_en free, so that its paths into the scan multiplexers and the clock gates' test
# enables are timed at the test clock
[[mode]]
name = "capture"
sdc = ["eco/eco1/capture_scan_enable.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Ports that the interface defines as ignored or fixed
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are 32-bit words, so the byte address is ignored, and SEQ is decoded like NONSEQ"

[[allow]]
what = "unread_input"
names = ["ref_data[61]", "ref_data[62]", "ref_data[63]", "mov_data[61]", "mov_data[62]", "mov_data[63]"]
reason = "bits 63 to 61 of a stream beat are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "every transfer completes with OKAY, so the response is tied low"

# Start and result handshakes between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.start_toggle", "u_csr.result_seen", "u_csr.u_core.result_toggle", "u_csr.u_core.start_seen"]
reason = "start and result toggles and their acknowledges, each through four stages of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_csr.shadow_*"]
reason = "the shadow registers hold still while a start is pending, and the core takes them behind a clock gate enabled from the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.hold_*", "u_csr.u_core.result_linked"]
reason = "the core holds its result from the result toggle until the acknowledge, and the fabric takes it on the synchronized toggle"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_csr.u_rst_sync.stage"]
reason = "asserted at once and released through two stages of clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_csr.u_hreset_sync.stage"]
reason = "asserted at once and released through two stages of hclk"

[[crossing]]
scheme = "reset"
from = ["u_csr.u_hreset_sync.stage[1]", "u_csr.u_core_reset.reset_out_n"]
reason = "each domain watches the other's synchronized reset through two stages of its own clock; the fabric side watches the core side's registered copy"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
reason = "The synchronized resets assert with the raw reset through the synchronizers' asynchronous clear and drive the registers' synchronous resets, because the scan flops have no asynchronous reset. Assertion is bounded by one period in the constraints, the reset is held for its minimum length, and release is synchronous."

# ECO1 on release 1.1's routed design
[frozen]
start = "build/hsinchu_reg/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
    # A new clock sink behind the sweep's clock gate: the register that holds the run's saturation flag for
    # its sweep
    "u_row_warp.sweep_saturated$_SDFF_PP0_",
    # Removed: irq_state's old AND of IRQ_EN and DONE, and beat_data[127]'s old load of 0, which no longer
    # drive a load
    "u_csr._2065_",
    "u_row_warp._11582_",
]
# The other 40 added cells change no kept item, and the check refuses a name that matches no change, so they
# are listed here and in build/hsinchu_reg_eco1/layout/7_eco1_cells.txt:
#   the next-state logic of irq_state, which now takes START_CANCELLED too: u_csr.eco1_cell0, u_csr.eco1_cell1,
#   u_csr.eco1_cell2, u_csr.eco1_cell6, eco1_cell3, eco1_cell4, eco1_cell5;
#   the next-state logic of beat_data[127] and sweep_saturated: u_row_warp.eco1_cell7 to u_row_warp.eco1_cell17,
#   u_row_warp.eco1_cell19 to u_row_warp.eco1_cell21, eco1_cell18, eco1_cell22;
#   buffers at the drivers of the 1.1 nets that the new logic reads, so that 1.1's paths keep their slack:
#   eco1_leaf_buffer0 to eco1_leaf_buffer15;
#   the inverter that keeps chain 5, now of 2,985 flops, from inverting end to end: eco1_scan_inverter5.
reason = "ECO1 adds the cancel interrupt's and the saturation flag's logic to release 1.1 and removes the two gates that it replaces"

# ECO targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 1500
