source flow/common/load.tcl
source flow/fit_engine/settings.tcl

set reports $::env(STAGE_DIR)

# SPARE CELLS
# The spares go into the free sites that the fill held, inside one incremental session of the
# global router, which then routes their tie nets and the clock leaves that gained a spare flop.
remove_fillers
global_route -start_incremental
source flow/common/spares.tcl
global_route -end_incremental

# DETAILED ROUTE
# The router moves some neighbouring wires to reach the spares' pins, since the free sites lie
# under the wires that crossed the fill.
detailed_route -output_drc $reports/route_drc.rpt
check_placement -verbose

# CHECKS
if {[check_antennas -report_file $reports/antennas.txt] > 0} {
    error "spares: the new wires break the antenna rules"
}
source flow/common/check_supplies.tcl

source flow/common/save.tcl
