source flow/common/platform.tcl

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
    set_routing_layers -signal met1-met4 -clock met1-met4
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
}

# CONSTRAINTS
# Behind a built tree the port budgets count from the registers' mean clock arrival, which the SDC finds
# only with clock_tree_built set.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Warnings of the constraints stop the run, as they mostly name an object that matches nothing. The
# timer's notes on a hardened block's model (STA-3792, STA-3793) come up while the SDC times the tree,
# and are no fault of the constraints.
foreach line [split $sdc_messages "\n"] {
    if {[regexp {^\[WARNING (\S+)\]} $line -> code] && $code ni {STA-3792 STA-3793}} {
        error "constraints: $line"
    }
}

# Once the input delays have a reference pin, the router's timer counts an input that drives nothing as an
# unconstrained endpoint, and OpenSTA does not. Behind the tree that one check is left to sign-off.
set checks {}
if {$::clock_tree_built} {
    set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
}
if {![check_setup -verbose {*}$checks]} {
    error "constraints: check_setup found unconstrained or unclocked logic"
}
