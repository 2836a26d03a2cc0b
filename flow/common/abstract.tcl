source flow/common/load.tcl

set results $::env(STAGE_DIR)
set design $::env(DESIGN)
set corner $::env(CORNERS)

# PARASITICS
if {[file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -corner $corner -library_name ${design}_$corner $results/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $results/$design.lef
