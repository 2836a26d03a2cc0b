source flow/common/load.tcl

# TIMING ECO ON THE ROUTED WIRES
# The routed design is extracted, and hold, slew and load are repaired on those parasitics, rerouting
# each round. Hold was repaired before routing on estimates, and the rebuilt top of the third sign-off
# then missed it by up to 0.09 ns on SRAM address and scan paths, with 25 pins over their slew limit.
# Extraction uses the slow corner's rules, so the hold margin also covers the fast corner's lower RC.
set repair_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set repair_setup_margin 0.05
set repair_hold_margin 0.12
source tools/routed_repair.tcl

source flow/common/check_supplies.tcl

# REPORTS
set reports $::env(STAGE_DIR)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_antennas -report_file $reports/antennas.txt

source flow/common/save.tcl
