proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "port budgets: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "port budgets: missing $path"
    }
    return $path
}

# ENGINE BUDGETS
# The budgets are read from the engine's own constraints, in an interpreter where every timing command
# does nothing, so that the table cannot drift from what the engine was signed off against.
proc engine_budgets {sdc mode} {
    set reader [interp create]
    $reader eval {proc unknown {args} {return ""}}
    $reader eval {
        proc set_clock_uncertainty {args} {
            set kind [expr {"-hold" in $args ? "hold" : "setup"}]
            set ::clock_uncertainty_$kind [lindex $args [expr {[lsearch $args -$kind] + 1}]]
        }
    }
    $reader eval [list set ::env(SIGNOFF_MODE) $mode]
    $reader eval [list source [need_file $sdc]]
    set budgets {}
    foreach name {period inside_budget hold_budget port_groups outputs} {
        if {![$reader eval [list info exists $name]]} {
            error "port budgets: $sdc sets no $name"
        }
        dict set budgets $name [$reader eval [list set $name]]
    }
    foreach kind {setup hold} {
        if {![$reader eval [list info exists ::clock_uncertainty_$kind]]} {
            error "port budgets: $sdc sets no $kind uncertainty"
        }
        dict set budgets ${kind}_uncertainty [$reader eval [list set ::clock_uncertainty_$kind]]
    }
    interp delete $reader
    return $budgets
}

set step [need STEP]

# The data groups are judged in the functional mode and the scan groups in shift.
set mode_groups {
    func {win_in win_out res_in res_out vote best rst_n}
    shift {scan_in scan_out}
}

# REPORT
# The setup side comes from the slow corner and the hold side from the fast one, the data groups from
# the functional mode and the scan groups from shift.
proc read_rows {path} {
    set rows {}
    set handle [open [need_file $path]]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 7} {
            close $handle
            error "port budgets: cannot read '$line' in $path"
        }
        lappend rows $line
    }
    close $handle
    return $rows
}

if {$step eq "report"} {
    set folder [need RESULTS_DIR]
    set table {}
    set failed 0
    foreach {mode groups} $mode_groups {
        foreach {corner side} {ss_100C_1v60 setup ff_n40C_1v95 hold} {
            foreach row [read_rows $folder/${mode}_$corner.txt] {
                lassign $row engine group state budget measured slack pin
                if {$group ni $groups} {
                    continue
                }
                dict set table [list $engine $group] $side [list $state $budget $measured $slack $pin]
                if {$state eq "timed" && $slack < 0} {
                    set failed 1
                }
            }
        }
    }

    set format "%-6s  %-8s  %8s  %8s  %8s  %8s  %8s  %8s"
    set rule [format $format ====== ======== ======== ======== ======== ======== ======== ========]
    set lines [list $rule]
    lappend lines [format $format Engine Group Setup "At ss" Slack Hold "At ff" Slack] $rule
    foreach key [lsort -dictionary [dict keys $table]] {
        lassign $key engine group
        set row [list $engine $group]
        foreach side {setup hold} {
            if {![dict exists $table $key $side]} {
                error "port budgets: engine $engine $group has no $side result"
            }
            lassign [dict get $table $key $side] state budget measured slack
            if {$state eq "timed"} {
                lappend row $budget $measured $slack
            } else {
                lappend row $budget $state ..
            }
        }
        lappend lines [format $format {*}$row]
    }
    lappend lines $rule
    set handle [open [need REPORT] w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
    if {$failed} {
        error "port budgets: a measured outside delay breaks its budget"
    }
    exit 0
}

if {$step ne "measure"} {
    error "port budgets: unknown step $step"
}

# DESIGN
set mode [need MODE]
set corner [need CORNER]
set pdk $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_liberty [need_file $pdk/lib/sky130_fd_sc_hd__$corner.lib]
foreach lib [need MACRO_LIBS] {
    read_liberty [need_file $lib]
}
read_verilog [need_file [need ENGINE_NETLIST]]
read_verilog [need_file [need TOP_NETLIST]]
link_design segment_finder

read_spef [need_file [need TOP_SPEF]]
set engines {}
foreach index {0 1 2 3} {
    set engine [get_cells -quiet u_engine$index]
    if {[llength $engine] != 1 || [get_property $engine ref_name] ne "fit_engine"} {
        error "port budgets: the top has no fit_engine u_engine$index"
    }
    read_spef -path [get_full_name $engine] [need_file [need ENGINE_SPEF]]
    lappend engines [get_full_name $engine]
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [need_file [need TOP_SDC]]
set_propagated_clock [all_clocks]
set budgets [engine_budgets [need ENGINE_SDC] $mode]
set period [dict get $budgets period]
set uncertainty [dict get $budgets setup_uncertainty]
set hold_uncertainty [dict get $budgets hold_uncertainty]

# MEAN CLOCK ARRIVAL
# The engine's budgets count from the mean arrival of its own registers' clock, midway between the
# early and the late arrival.
set registers {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
    set name [get_full_name $pin]
    set engine [lindex [split $name /] 0]
    if {$engine in $engines} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "port budgets: $name has no clock arrival"
        }
        dict lappend registers $engine [expr {($early + $late) / 2.0}]
    }
}
set mean {}
foreach engine $engines {
    if {![dict exists $registers $engine]} {
        error "port budgets: $engine has no registers on clk"
    }
    set times [dict get $registers $engine]
    dict set mean $engine [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# OUTSIDE DELAYS
# An input's outside delay is its arrival at the engine's pin after the engine's mean clock. An
# output's is the time from the pin to the capturing register's check, taken from the worst path
# through the pin: the period, less uncertainty and slack, after the pin's arrival.
proc extreme {pin side} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$values]
}

proc path_slack {pin side} {
    set path [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
    if {![llength $path]} {
        return ""
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

set side [expr {[string match ff_* $corner] ? "min" : "max"}]
set lines {}
dict for {group patterns} [dict get $budgets port_groups] {
    if {$group ni [dict get $::mode_groups $mode]} {
        continue
    }
    set output [expr {$group in [dict get $budgets outputs]}]
    if {$side eq "max"} {
        set budget [expr {$period - $uncertainty - [dict get $budgets inside_budget $group]}]
    } else {
        set hold_budget [dict get $budgets hold_budget]
        set budget [expr {[dict exists $hold_budget $group] ? [dict get $hold_budget $group] : 0.0}]
    }
    foreach engine $engines {
        set worst ""
        set worst_pin ""
        set untimed {}
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $engine/$pattern] {
                set arrival [extreme $pin $side]
                if {$arrival eq ""} {
                    lappend untimed [get_full_name $pin]
                    continue
                }
                set lag [expr {$arrival - [dict get $mean $engine]}]
                set slack [path_slack $pin $side]
                if {$slack eq ""} {
                    lappend untimed [get_full_name $pin]
                    continue
                }
                if {$output} {
                    if {$side eq "max"} {
                        set outside [expr {$period - $uncertainty - $lag - $slack}]
                    } else {
                        set outside [expr {$slack - $lag + $hold_uncertainty}]
                    }
                } else {
                    set outside $lag
                }
                if {$worst eq "" || ($side eq "max" ? $outside > $worst : $outside < $worst)} {
                    set worst $outside
                    set worst_pin [get_full_name $pin]
                }
            }
        }

        # Engine 0's result inputs are tied off and engine 3's window outputs are left open; any
        # other pin without a path is a fault.
        set index [string index $engine end]
        if {$worst eq ""} {
            if {$index == 0 && $group eq "res_in"} {
                set state tied
            } elseif {$index == 3 && $group eq "win_out"} {
                set state open
            } else {
                error "port budgets: $engine has no timed $group pin"
            }
            lappend lines [list $index $group $state [format %.3f $budget] - - -]
            continue
        }
        if {[llength $untimed]} {
            error "port budgets: $engine has $group pins without a path, such as [lindex $untimed 0]"
        }
        set slack [expr {$side eq "max" ? $budget - $worst : $worst - $budget}]
        lappend lines [list $index $group timed [format %.3f $budget] [format %.3f $worst] [format %.3f $slack] $worst_pin]
    }
}

set result [need RESULT]
file mkdir [file dirname $result]
set handle [open $result w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
