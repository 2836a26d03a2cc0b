# MODE
# Sign-off names its mode (func or shift). Without one the layout is timed at the functional clock with
# scan_en left free, so that the shift paths get their hold repair as well.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period [dict get {layout 12.5 func 12.5 shift 40.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set setup_uncertainty 0.375
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode holds the scan multiplexers and clock gates in their mission setting.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode loads the chains and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# A feedthrough output drives the channel and the next engine's input, whose view takes up to 17 fF.
# The top holds its nets to 0.75 ns with a fifth in reserve for its extraction, and the channels are
# closed to its buffers, so the engine's own drivers keep every output under 0.5 ns.
set_load 0.025 [get_ports {win_out_* res_out_*}]
set_max_transition 0.5 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# Each port group gets an inside budget at ss, from the registers' mean clock arrival to the port or
# from the port to the capturing register, and the outside delay is what the period leaves after the
# uncertainty. On a feedthrough hop the outside part of one engine is the channel plus the inside part
# of the next, so the budgets of neighbouring engines add up to the period. The same inside budgets
# hold in shift mode.
set inside_budget {
    win_in   5.0
    win_out  5.0
    res_in   5.0
    res_out  5.0
    vote     4.0
    best     6.0
    rst_n    5.5
    scan_in  5.0
    scan_out 5.0
}
set port_groups {
    win_in   {win_in_*}
    win_out  {win_out_*}
    res_in   {res_in_*}
    res_out  {res_out_*}
    vote     {vote_*}
    best     {best_*}
    rst_n    {rst_n}
    scan_in  {scan_in[*]}
    scan_out {scan_out[*]}
}

# A feedthrough output holds for 0.35 ns after the mean clock at ff, the 0.05 ns uncertainty included,
# so that the next engine holds with no outside delay across up to 0.30 ns of clock skew between them.
set hold_budget {
    win_out -0.30
    res_out -0.30
}

set outputs {win_out res_out vote scan_out}
dict for {group patterns} $port_groups {
    set ports [get_ports $patterns]
    set outside_max [expr {$period - $setup_uncertainty - [dict get $inside_budget $group]}]
    set outside_min [expr {[dict exists $hold_budget $group] ? [dict get $hold_budget $group] : 0.0}]
    if {$group in $outputs} {
        set_output_delay {*}$outside -max $outside_max $ports
        set_output_delay {*}$outside -min $outside_min $ports
    } else {
        set_input_delay {*}$outside -max $outside_max $ports
        set_input_delay {*}$outside -min $outside_min $ports
    }
}

if {$mode eq "layout"} {
    set_input_delay {*}$outside -max 4.0 [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
