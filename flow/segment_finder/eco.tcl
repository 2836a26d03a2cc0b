source flow/common/load.tcl

# TIMING ECO ON THE ROUTED WIRES
# As for the engine, hold, slew and load are repaired on the extracted wires, rerouting each round.
# Sign-off's extraction gives the top's long nets about 20% more wire capacitance than the router's
# (29.1 against 24.2 fF on a bank's read data output), so slew and load keep a margin of 20% here.
set repair_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set repair_setup_margin 0.05
set repair_hold_margin 0.12
set repair_design_margins {-slew_margin 20 -cap_margin 20}
source tools/routed_repair.tcl

source flow/common/check_supplies.tcl

# REPORTS
set reports $::env(STAGE_DIR)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_antennas -report_file $reports/antennas.txt

source flow/common/save.tcl
