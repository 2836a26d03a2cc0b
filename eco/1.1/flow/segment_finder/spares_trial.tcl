source flow/common/load.tcl
source flow/segment_finder/settings.tcl

set reports $::env(STAGE_DIR)

# SPARE CELLS
# As the functional ECO stage takes them, after its own patch.
remove_fillers
global_route -start_incremental
source flow/common/spares.tcl
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt
check_placement -verbose

# CHECKS
if {[check_antennas -report_file $reports/antennas.txt] > 0} {
    error "spares: the new wires break the antenna rules"
}
source flow/common/check_supplies.tcl

source flow/common/save.tcl
