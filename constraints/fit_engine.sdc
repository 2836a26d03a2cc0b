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
set_clock_uncertainty -setup 0.375 [get_clocks clk]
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

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {rst_n scan_in[*] win_in_* res_in_* best_*}]
set data_outputs [get_ports {scan_out[*] win_out_* res_out_* vote_*}]

# Every engine output leaves a register, and every input comes from a register of the neighbouring
# engine or of the top's vote unit. The top's wires and buffers get about a third of the period on each
# side (4.0 ns of 12.5), which leaves the engine 8.5 ns for its own part of each port path.
set port_budget 4.0
if {$mode eq "shift"} {
    set port_budget [expr {0.4 * $period}]
}
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

if {$mode eq "layout"} {
    set_input_delay {*}$outside -max $port_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
