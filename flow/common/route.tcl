source flow/common/load.tcl

# DESIGN AND TIMING REPAIR
# Slew and load are repaired once more with a margin, since routed wires come out longer than the
# placement estimate: the first top's SRAM pins ended 5% over their limits.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Lower layers keep spare capacity, which halves the detailed route on blocks of this kind.
set reports $::env(STAGE_DIR)
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -congestion_report_file $reports/congestion.rpt

# Bridges first, then diodes for what is left. Sign-off's antenna check credited neither the load gates
# that the repair may choose (six nets over at the first top) nor all of the diodes' allowance that the
# router counts (six nets over at an engine repaired by diodes alone).
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -jumper_only
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 50 -diode_only
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt

# ANTENNAS AFTER ROUTING
# The detailed route can lay a net's long run on a higher layer than the global route did, so the
# antennas are checked again on the real wires and repaired with a second route of the touched nets.
if {[check_antennas -report_file $reports/antennas_routed.txt] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -jumper_only
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 50 -diode_only
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt
    check_antennas -report_file $reports/antennas_repaired.txt
}
check_placement -verbose

source flow/common/check_supplies.tcl

source flow/common/save.tcl
