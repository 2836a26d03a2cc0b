include = "signoff/fit_engine.limits.toml"
design = "designs/fit_engine.json"

# Release 1.1 keeps the engine's RTL and its synthesized netlist from release 1.0, whose build folder
# holds this release's copy.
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

# Port budgets of the partition: the outside part of each group, which with the next engine's or the
# top's part adds up to the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["win_in_*", "res_in_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 7.125]

[[timing.port]]
name = ["win_out_*", "res_out_*"]
modes = ["func"]
output_ns = [-0.3, 7.125]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 7.125]

[[timing.port]]
name = ["vote_*"]
modes = ["func"]
output_ns = [0.0, 8.125]

[[timing.port]]
name = ["best_*"]
modes = ["func"]
input_ns = [0.0, 6.125]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 6.625]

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

[[coverage.exclude]]
module = "fit_reciprocal_table"
text = ["5'd25:", "5'd26:", "5'd27:", "5'd28:", "5'd29:", "5'd30:", "5'd31:"]
reason = "a window has 24 slots of one vote at most, so the best count never exceeds 24"

[[coverage.exclude]]
module = "fit_state_table"
text = ["default:"]
reason = "every layer is absent, light or heavy, so no layer state holds the code 3"

# POWER AT FULL RATE
# The passthrough run gives a window every 24 cycles with a few gaps; the top counts each engine at this
# run's power.
[power]
workload = "test=passthrough,seed=2"

# RELEASE 2.2
# The reset mend changes the top's RTL alone. The engine's layout is release 2.1's, rebuilt to the
# same final DEF, which sign-off refuses as a start, so the netlist and clock tree are compared.
[frozen]
start = "../release_2.1/build/fit_engine/final/fit_engine.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "release 2.2 keeps release 2.1's layout of the engine"

# Release 2.0's goal, at least 15% below release 1.2's engine at full rate, 25.798 mW in run R22
[[goal]]
figure = "power_mw"
max = 21.928

# Setup margin at the slow corner, 2% of the period
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.25

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 0.25
