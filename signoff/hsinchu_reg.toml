include = "signoff/hsinchu_reg.limits.toml"
design = "design.json"

[files]
synth = "build/hsinchu_reg/synth.v"
def = "build/hsinchu_reg/final.def"
gds = "build/hsinchu_reg/final.gds"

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

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
