source flow/common/load.tcl

set results $::env(STAGE_DIR)
set design $::env(DESIGN)

# FILL
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement -verbose

source flow/common/check_supplies.tcl

# CHECKS
check_antennas -report_file $results/antennas.txt

# LAYOUT
# The database and DEF are written ahead of extraction, which drops the router's patches.
source flow/common/save.tcl

# PARASITICS
# Each corner is extracted by its own rules of sky130A, slow with the largest RC and fast with the least.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $results/$design.$corner.spef
    read_spef -corner $corner $results/$design.$corner.spef
}

# REPORTS
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -format end > $results/setup.$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -format end > $results/hold.$corner.txt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_skew > $results/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/electrical.txt
report_design_area
