include = ["signoff/segment_finder.limits.toml", "signoff/segment_finder.power.toml"]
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

# The memories' LEF copies of the flow, with the antenna gate area that the kit's LEF leaves out
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "fit_engine"
lef = "build/fit_engine/abstract/fit_engine.lef"
gds = "build/fit_engine/final/fit_engine.gds"
lib = { slow = "build/fit_engine/abstract/fit_engine_ss_100C_1v60.lib", typical = "build/fit_engine/abstract/fit_engine_tt_025C_1v80.lib", fast = "build/fit_engine/abstract/fit_engine_ff_n40C_1v95.lib" }
report = "build/signoff/fit_engine/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# Scan ports in functional mode are timed like their shift budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# The memories' 0.04 ns limit on address, mask and data inputs is met by no cell
[[timing.macro_pin]]
name = ["u_table_*.u_sram/addr*", "u_table_*.u_sram/din*", "u_table_*.u_sram/wmask*", "u_table_*.u_sram/csb*", "u_table_*.u_sram/web*", "u_vote*.u_bank.u_sram/addr*", "u_vote*.u_bank.u_sram/din*", "u_vote*.u_bank.u_sram/wmask*", "u_vote*.u_bank.u_sram/csb*", "u_vote*.u_bank.u_sram/web*"]
reason = "the SRAMs' Liberty sets a 0.04 ns transition limit on their inputs that no cell of the kit meets; the inputs are held to the SDC's 0.75 ns instead"

# POWER AT FULL RATE
# Over the workload run's traffic window, after the table load, with each engine at its own run's power
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# RELEASE 3.1
# Release 3.0's top with the reset mend, laid out again from synthesis with 3.0's flow. It takes
# 3.0's slot on the chip, so the ports, pins, pin order and outline stay as in 3.0's final layout.
[frozen]
start = "../release_3.0/build/segment_finder/final/segment_finder.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 is release 3.0 with the reset mend, in the same slot on the chip"

# The outline: the 4,100.0 by 998.24 um strip (specification, Release 3.0 outline)
[[goal]]
figure = "die_area_um2"
max = 4092784

# No more than release 2.1 drew at full rate, 153.045 mW in run R23
[[goal]]
figure = "power_mw"
max = 153.045

# Setup margin at the slow corner, 2% of the period
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.25

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 0.25

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.stop", "u_stop_control.acknowledge", "u_window_queue.drop_count_gray"]
reason = "the stop bit into clk, its acknowledge into fabric_clk and the Gray-coded drop count into fabric_clk, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.qmin_hold"]
to = ["u_collector.qmin_copy"]
reason = "the QMIN hold register is still from the start write until the next acknowledged stop, and the core's copy loads it only in the cycle in which the synchronized stop bit falls, two clk cycles or more after its last change"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "only the ID register drives the upper half of the read data, and these bits are zero in it and in every other register"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "the lockup latch of scan chain 7, on fabric_clk between the chain's fabric_clk flops and its clk flops; it drives only a scan input"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave decodes word addresses only, does not decode HSIZE, serves SEQ as NONSEQ, and every writable field lies in bits 7 to 0"
