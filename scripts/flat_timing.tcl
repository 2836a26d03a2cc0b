proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "flat timing: missing $path"
    }
    return $path
}

set step [need STEP]

# ESTIMATED PARASITICS
if {$step eq "estimate"} {
    source flow/common/platform.tcl
    read_db [need_file [need INPUT_DB]]
    estimate_parasitics -placement -spef_file [need SPEF_OUT]
    need_file $::env(SPEF_OUT)
    exit 0
}

# REPORT
proc read_result {path} {
    set values {}
    set handle [open [need_file $path]]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^(\w+) (\S+)$} $line -> key value]} {
            close $handle
            error "flat timing: cannot read '$line' in $path"
        }
        dict set values $key $value
    }
    close $handle
    foreach key {setup hold parasitics clocks} {
        if {![dict exists $values $key]} {
            error "flat timing: $path has no $key"
        }
    }
    return $values
}

if {$step eq "report"} {
    set folder [need RESULTS_DIR]
    set format "%-6s %-14s %10s %10s %10s %10s %10s %10s  %s"
    set lines {}
    lappend lines [format $format mode corner "setup flat" "setup top" "setup eng" "hold flat" "hold top" "hold eng" parasitics]
    foreach mode {func shift} {
        foreach corner [need CORNERS] {
            set row [list $mode $corner]
            foreach kind {setup hold} {
                foreach view {flat level engine} {
                    lappend row [dict get [read_result $folder/${view}_${mode}_$corner.txt] $kind]
                }
            }
            set flat [read_result $folder/flat_${mode}_$corner.txt]
            lappend row "[dict get $flat parasitics], [dict get $flat clocks] clocks"
            lappend lines [format $format {*}$row]
        }
    }
    set handle [open [need REPORT] w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
    exit 0
}

if {$step ne "time"} {
    error "flat timing: unknown step $step"
}

# DESIGN
set view [need VIEW]
set mode [need MODE]
set corner [need CORNER]
set pdk $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_liberty [need_file $pdk/lib/sky130_fd_sc_hd__$corner.lib]
foreach lib [need MACRO_LIBS] {
    read_liberty [need_file $lib]
}
set sdc [need SDC_FILE]
if {$view eq "engine"} {
    read_verilog [need_file [need ENGINE_NETLIST]]
    link_design fit_engine
    set sdc [need ENGINE_SDC]
} else {
    if {$view eq "level"} {
        read_liberty [need_file [need ENGINE_VIEW]_$corner.lib]
    } else {
        read_verilog [need_file [need ENGINE_NETLIST]]
    }
    read_verilog [need_file [need TOP_NETLIST]]
    link_design segment_finder
}

set engines {}
if {$view ne "engine"} {
    foreach index {0 1 2 3} {
        set engine [get_cells -quiet u_engine$index]
        if {[llength $engine] != 1 || [get_property $engine ref_name] ne "fit_engine"} {
            error "flat timing: the top has no fit_engine u_engine$index"
        }
        lappend engines $engine
    }
}

# PARASITICS
# Routed SPEF where given, else the placement estimates; without either the nets have no wire load and
# the report says so.
set parasitics none
if {$view eq "engine"} {
    read_spef [need_file [need ENGINE_SPEF]]
    set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "routed"}]
} elseif {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
    read_spef [need_file $::env(TOP_SPEF)]
    set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "routed"}]
    if {$view eq "flat"} {
        set engine_spef [need_file [need ENGINE_SPEF]]
        foreach engine $engines {
            read_spef -path [get_full_name $engine] $engine_spef
        }
    }
}

# CONSTRAINTS
# Behind a built tree the port budgets count from the registers' mean clock arrival, which the
# constraints find only with clock_tree_built set.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"}]
read_sdc [need_file $sdc]

# Behind the tree the timer counts an input that drives nothing, such as an undecoded AHB bit, as an
# unconstrained endpoint, which OpenSTA does not; that one check is then left to sign-off.
set checks {}
if {$::clock_tree_built} {
    set checks {-no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks}
}
if {![check_setup {*}$checks]} {
    error "flat timing: check_setup finds unconstrained or unclocked logic"
}

# The clocks are propagated where a tree exists, else they stay ideal and the report says so.
set clocks ideal
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"} {
    set_propagated_clock [all_clocks]
    set clocks propagated
}

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value]} {
        error "flat timing: worst slack '$value' is no number"
    }
}

set result [need RESULT]
file mkdir [file dirname $result]
set handle [open $result w]
puts $handle "setup [format %.3f $setup]"
puts $handle "hold [format %.3f $hold]"
puts $handle "parasitics $parasitics"
puts $handle "clocks $clocks"
close $handle

report_checks -path_delay max -group_path_count 5 -format end > [file rootname $result]_setup.txt
report_checks -path_delay min -group_path_count 5 -format end > [file rootname $result]_hold.txt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 > [file rootname $result]_setup_path.txt
report_checks -path_delay max -group_path_count 5 -digits 3 > [file rootname $result]_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > [file rootname $result]_hold_paths.txt
puts "flat timing: $view $mode $corner setup [format %.3f $setup] hold [format %.3f $hold] ($parasitics, $clocks clocks)"
