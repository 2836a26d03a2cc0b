set pdk $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
# The flow platform's LEF pair, which sign-off reads too: with the kit's own LEF the router's antenna
# repair saw a quarter of the metal ratio that sign-off found on the same wires.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# CORNERS
# Macros with a typical view only read it at each corner, and the SDC derates their instances. A
# hardened block brings one view a corner, named after it.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $pdk/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib $::env(MACRO_LIBS) {
        read_liberty -corner $corner $lib
    }
    foreach block $::env(BLOCK_VIEWS) {
        read_liberty -corner $corner ${block}_$corner.lib
    }
}

# WIRES
# Estimates follow the slow corner's extraction rules, since placement judges setup only. Extraction
# after routing reads each corner's own rules.
source tools/wire_estimates.tcl

# CELLS
set_dont_use $::env(DONT_USE)
