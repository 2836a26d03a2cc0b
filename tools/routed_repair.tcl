# The router's repair on extracted wires: each round repairs, routes and extracts again, and a round
# that makes things worse is undone. The calling script sets the margins, and the repair's own slew and
# load margins where it has any.
set repair_arguments [list -rounds 3 -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin \
    -extract_args [list -ext_model_file $repair_rules]]
if {[info exists repair_design_margins]} {
    lappend repair_arguments -design_args $repair_design_margins
}
repair_routed_timing {*}$repair_arguments
