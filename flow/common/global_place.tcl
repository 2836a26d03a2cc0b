source flow/common/load.tcl

# TIE CELLS
# Each constant input gets a tie cell of its own beside it. A shared tie net at the first top reached ten
# loads and a 0.83 ns slew.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# PLACEMENT
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# CHECKS
source flow/common/check_macros.tcl
source flow/common/check_supplies.tcl

source flow/common/save.tcl
