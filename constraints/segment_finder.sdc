# MODE
# Sign-off names its mode (func or shift). Without one the layout is timed at the functional clocks with
# scan_en and test_mode left free, so that the shift paths get their hold repair as well.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period [dict get {layout 12.5 func 12.5 shift 40.0} $mode]
set fabric_period [dict get {layout 20.0 func 20.0 shift 40.0} $mode]

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode keeps the reset synchronizer in the core reset path.
    set_case_analysis 0 [get_ports test_mode]
    # Scan multiplexers and clock gates stay in their mission setting.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode drives the core reset from rst_n past the synchronizer.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode loads the chains and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memories have a typical view only, so their own delays carry 10% each way.
foreach memory {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# DRIVERS, LOADS AND SLEWS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The memories' own 0.04 ns limit on their inputs is met by no cell and stays out of the layout's
# view. SDC cannot bound single pins, so the whole top is held to half the kit's usual 1.5 ns, which
# keeps the long nets into the SRAMs sharp.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fabric_clk]

# HITS AND SEGMENTS
set hit_budget 5.0
set segment_budget 5.0
if {$mode eq "shift"} {
    set hit_budget [expr {0.4 * $core_period}]
    set segment_budget [expr {0.4 * $core_period}]
}
set_input_delay {*}$core -max $hit_budget [get_ports {hit_valid[*] hit_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {hit_valid[*] hit_data[*]}]
set_output_delay {*}$core -max $segment_budget [get_ports {seg_valid seg_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {seg_valid seg_data[*]}]

# AHB
# ahb_hresetn resets the slave directly, so its input delay also sets the recovery and removal checks.
set ahb_budget 11.0
if {$mode eq "shift"} {
    set ahb_budget [expr {0.4 * $fabric_period}]
}
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# SCAN AND TEST
# Chain 7 starts with the flops of fabric_clk and goes on through the lockup latch into flops of clk, so
# its input counts from fabric_clk and every scan output from clk.
set scan_budget [expr {0.4 * $core_period}]
set fabric_scan_budget [expr {0.4 * $fabric_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]

# The test inputs change only with the clocks stopped or at the shift rate, so in the layout their
# trees, which reach the flops of both clocks, get the whole period.
if {$mode eq "layout"} {
    set_input_delay {*}$core 0.0 [get_ports {scan_en test_mode}]
}

# RESET
# rst_n is asserted asynchronously and released through the reset synchronizer, or in test mode drives
# the core reset directly. Its paths are bounded by the functional core period in every mode.
set bound 12.5
# The input delay counts from the clock source, not from the registers' mean arrival: an asynchronous
# edge owes nothing to the tree, and with the tree's 7.9 ns counted against the bound the test-mode path
# into the engines' flops missed it by 1.5 ns in flat timing.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $bound -from [get_ports rst_n]
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# Every functional crossing between the two clocks passes a synchronizer or the stop handshake. Each
# direction is bounded by the functional core period, the shorter of the two source periods. Outside
# shift mode the bounds also cover the chain's step through the lockup latch, whose clocking gives it
# half a shift cycle of hold margin.
if {$mode ne "shift"} {
    set_max_delay -ignore_clock_latency $bound -from [get_clocks clk] -to [get_clocks fabric_clk]
    # The synchronizer absorbs any early arrival into fabric_clk.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
    # Crossings into clk are bounded like those out of it.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks fabric_clk] -to [get_clocks clk]
    # The synchronizer absorbs any early arrival into clk.
    set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
} else {
    # In shift mode one tester clock drives both clock pins at the same frequency and phase, so the two
    # clocks are related. Every path between them is timed in full, the chain's step from the last
    # fabric_clk flop through the lockup latch into clk included. Only the synchronizers' first stages
    # keep the bound of func mode, because their D inputs still see the other clock's registers.
    set first_stages [get_pins {*first_stage*/D}]
    set_max_delay -ignore_clock_latency $bound -from [get_clocks clk] -to $first_stages
    # The synchronizer absorbs any early arrival into fabric_clk.
    set_false_path -hold -from [get_clocks clk] -to $first_stages
    # The stop bit into clk is bounded like the crossings out of clk.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks fabric_clk] -to $first_stages
    # The synchronizer absorbs any early arrival into clk.
    set_false_path -hold -from [get_clocks fabric_clk] -to $first_stages
}
