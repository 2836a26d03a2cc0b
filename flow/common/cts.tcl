source flow/common/load.tcl

# CLOCK TREE
# The skew is bounded, since the builder otherwise spends it on timing, and the registers on port paths
# must stay near the mean clock arrival.
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -sink_clustering_enable -max_skew 0.2

# LEGALIZATION
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

source flow/common/check_supplies.tcl

# REPORTS
set reports $::env(STAGE_DIR)
estimate_parasitics -placement
report_clock_skew > $reports/skew.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source flow/common/save.tcl
