include = "signoff/fit_engine.limits.toml"
name = "fit_engine-trial"
design = "designs/fit_engine.json"

[files]
synth = "build/release_1.0/build/fit_engine/synth/fit_engine.v"
def = "build/fit_engine/trial/fit_engine.def"
gds = "build/fit_engine/trial/fit_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/fit_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_engine.sdc"]

# The trial may change metal only: every cell of the 1.1 engine, fill included, stays where it is.
[frozen]
start = "build/fit_engine/final/fit_engine.def"
keep = ["base_layers"]
reason = "a metal-only change that wires one spare buffer ahead of a load"
