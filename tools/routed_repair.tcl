# The router's repair on extracted wires: each round repairs, routes and extracts again, and a round
# that makes things worse is undone. The calling script sets the margins.
repair_routed_timing -rounds 3 -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin \
    -extract_args [list -ext_model_file $repair_rules] \
    -design_args [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin]
