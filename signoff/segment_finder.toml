include = "signoff/segment_finder.limits.toml"
design = "designs/segment_finder.json"
patience = 3

[files]
synth = "build/segment_finder/synth/segment_finder.v"
def = "build/segment_finder/final/segment_finder.def"
gds = "build/segment_finder/final/segment_finder.gds"

[[mode]]
name = "func"
sdc = ["constraints/segment_finder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/segment_finder.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "fit_engine"
lef = "build/fit_engine/abstract/fit_engine.lef"
gds = "build/fit_engine/final/fit_engine.gds"
lib = { slow = "build/fit_engine/abstract/fit_engine_ss_100C_1v60.lib", typical = "build/fit_engine/abstract/fit_engine_tt_025C_1v80.lib", fast = "build/fit_engine/abstract/fit_engine_ff_n40C_1v95.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Scan ports in functional mode are timed like their shift budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
