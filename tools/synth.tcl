# SETTINGS
set top $::env(DESIGN)
set results $::env(SYNTH_DIR)
file mkdir $results

set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE_SYNTH) $::env(LIB_SLOW) {*}$::env(MACRO_LIBS)
read_lef $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)

# SOURCES
set boxes {}
foreach module $::env(BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)

# REGISTERS
set_reset_inputs $::env(RESET_INPUTS)

# Registers stay as written, also constant and equal ones, so that the scan chains and the register-level
# checks find every flop of the RTL under its own name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# BUILD
synthesize -stages $results/stages

report_results > $results/results.txt
report_cell_usage > $results/cells.txt
report_design_area > $results/area.txt
report_checks -path_count 20 > $results/paths.txt

write_netlist -flat $results/$top.v
