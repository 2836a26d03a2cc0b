include = "signoff/fit_engine.limits.toml"
design = "designs/fit_engine.json"

[files]
synth = "build/fit_engine/synth/fit_engine.v"
def = "build/fit_engine/final/fit_engine.def"
gds = "build/fit_engine/final/fit_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/fit_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_engine.sdc"]

# Port budgets of the partition, derived from the top's paths
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
