include = "signoff/hsinchu_reg.limits.toml"
# The design, its RTL and its testbench are 1.2's with the patches of eco/eco3/
design = "eco/eco3/design.json"

[files]
synth = "build/hsinchu_reg_eco3/synth.v"
def = "build/hsinchu_reg_eco3/final.def"
gds = "build/hsinchu_reg_eco3/final.gds"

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

# ECO3 on release 1.3's routed design
# Placement is kept: no 1.3 cell moves. The new registers are new sinks of the clock leaves beside them.
[frozen]
start = "build/hsinchu_reg_eco2/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
    # New clock sinks on a clk leaf: the two stages that hold a result two edges after its acknowledge
    "u_csr.u_core.result_ack_delay*",
    # Removed: the old next-state logic of result_pending and result_sent, which no longer drives a load
    "u_csr.u_core._0968_",
    "u_csr.u_core._0969_",
    "u_csr.u_core._0970_",
    "u_csr.u_core._0972_",
]
# The other 91 added cells change no kept item, and the check refuses a name that matches no change, so they
# are listed in build/hsinchu_reg_eco3/layout/7_eco3_cells.txt: the new next-state logic (u_csr.eco3_cell0 to
# u_csr.eco3_cell15), buffers at the drivers of the 1.3 nets that it reads (eco3_leaf_buffer0 to
# eco3_leaf_buffer6), the inverters that keep chains 6 and 4 from inverting end to end (eco3_scan_inverter6_0
# and eco3_scan_inverter4_1), and 66 delay cells ahead of crossing ends that missed hold in a test mode
# (eco3_crossing_hold followed by a number).
reason = "ECO3 adds the result handshake's mend to release 1.3 and pads the clock-domain crossings that the test clock times"

# ECO targets
# Added: the cones of four registers (about 30 cells) and a delay cell or two for each of the crossing ends
# that miss hold in a test mode (66 on 1.3). Removed: the replaced cones. Rerouted: every net of an added or
# removed cell.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 1000
