proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "layout measures: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "layout measures: missing $path"
    }
    return $path
}

# DESIGN
# One corner a session, so that no figure mixes corners.
set corner [need CORNER]
set ::env(CORNERS) $corner
source flow/common/platform.tcl
read_db [need_file [need INPUT_DB]]
read_sdc [need_file [need SDC_FILE]]

set block [ord::get_db_block]
set design [$block getName]
set report [need REPORT]
set lines {}

# PARASITICS AND CLOCKS
# Routed SPEF where given, else placement estimates. The clocks are propagated only once a tree exists.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [need_file $::env(SPEF)]
    set parasitics routed
} else {
    estimate_parasitics -placement
    set parasitics placement
}
set tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"}]
if {$tree} {
    set_propagated_clock [all_clocks]
}
lappend lines "$design at $corner, $parasitics parasitics, [expr {$tree ? {clock tree} : {no clock tree, arrivals over the unbuffered clock nets}}]"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    error "layout measures: $design has no core area"
}
set areas [dict create logic 0.0 taps 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match *tapvpwrvgnd* $name]} {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {[regexp {__(fill|decap)_} $name]} {
        dict set areas fill [expr {[dict get $areas fill] + $area}]
    } elseif {[$master isBlock]} {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } else {
        dict set areas logic [expr {[dict get $areas logic] + $area}]
    }
}
set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
lappend lines [format "core area %.0f um2" [expr {$core_area / $units}]]
dict for {kind area} $areas {
    lappend lines [format "%-7s %10.0f um2 %6.2f%% of the core" $kind [expr {$area / $units}] \
        [expr {100.0 * $area / $core_area}]]
}
set free [expr {$core_area - [dict get $areas macros]}]
lappend lines [format "logic over the core less macros %.2f%%" [expr {100.0 * [dict get $areas logic] / $free}]]

# PORT REGISTERS
# A register is on a port path when its D pin is in the fan-out of a data input or its clock pin
# starts a path to a data output. Clocks, resets, scan and test ports are left out.
set left_out {clk fabric_clk rst_n ahb_hresetn scan_en test_mode scan_in* scan_out*}
proc data_ports {ports} {
    global left_out
    set kept {}
    foreach port $ports {
        set name [get_name $port]
        set skip 0
        foreach pattern $left_out {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend kept $port
        }
    }
    return $kept
}

set registers {}
foreach pin [get_fanout -from [data_ports [all_inputs]] -endpoints_only -flat] {
    if {[get_name $pin] eq "D"} {
        dict set registers [get_full_name [get_cells -of_objects $pin]] input
    }
}
foreach pin [get_fanin -to [data_ports [all_outputs]] -startpoints_only -flat] {
    if {[catch {get_property $pin is_register_clock} clock_pin] || !$clock_pin} {
        continue
    }
    if {[get_property $pin is_port]} {
        continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
        dict set registers $name both
    } else {
        dict set registers $name output
    }
}
if {[dict size $registers] == 0} {
    error "layout measures: no register on a port path"
}

# LATENCY AND SKEW
# Latest and earliest clock arrival at each port register's clock pin, by clock.
set by_clock {}
dict for {name side} $registers {
    set clock_pin [get_pins $name/CLK]
    if {[llength $clock_pin] != 1} {
        error "layout measures: $name has no CLK pin"
    }
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
        error "layout measures: $name is clocked by [llength $clocks] clocks"
    }
    set late [get_property $clock_pin arrival_max_rise]
    set early [get_property $clock_pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "layout measures: no clock arrival at $name/CLK"
    }
    dict lappend by_clock [get_name $clocks] [list $early $late]
}
dict for {clock arrivals} $by_clock {
    set earliest [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 0}]]
    set latest [tcl::mathfunc::max {*}[lmap item $arrivals {lindex $item 1}]]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
    lappend lines [format "port registers of %s: %d, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
        $clock [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]
}

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
