source flow/common/load.tcl

# PLACEMENT
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the outside sees one known pin load and drive.
buffer_ports -inputs -outputs

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

source flow/common/check_supplies.tcl

# REPORTS
set reports $::env(STAGE_DIR)
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_checks -corner ss_100C_1v60 -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/setup.txt
report_checks -corner ss_100C_1v60 -path_delay max -path_group clk -fields {slew capacitance fanout} -digits 3 > $reports/setup_path.txt
report_design_area > $reports/area.txt

source flow/common/save.tcl
