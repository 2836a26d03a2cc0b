proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock arrivals: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "clock arrivals: missing $path"
    }
    return $path
}

# DESIGN
# One corner a session, so that no arrival mixes corners.
set corner [need CORNER]
set ::env(CORNERS) $corner
source flow/common/platform.tcl
read_db [need_file [need INPUT_DB]]
read_sdc [need_file [need SDC_FILE]]
read_spef [need_file [need SPEF]]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set lines {}
lappend lines "[$block getName] at $corner, [file tail $::env(SPEF)]"
lappend lines "Late arrivals (ns) with the late derate, and the earliest early arrival."
lappend lines [format "%-26s %-10s %6s %8s %8s %8s %8s %8s" group clock count first last mean spread earliest]

# GROUPS
# Each group maps a clock to the arrivals (earliest, latest) at its pins.
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "clock arrivals: no clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc add_pin {group_name pin} {
    upvar 1 $group_name group
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "clock arrivals: [get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    dict lappend group [get_name $clocks] [arrival $pin]
}

proc report_group {label group} {
    global lines
    if {[dict size $group] == 0} {
        error "clock arrivals: no pin in group $label"
    }
    dict for {clock arrivals} $group {
        set late [lmap item $arrivals {lindex $item 1}]
        set first [tcl::mathfunc::min {*}$late]
        set last [tcl::mathfunc::max {*}$late]
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        set earliest [tcl::mathfunc::min {*}[lmap item $arrivals {lindex $item 0}]]
        lappend lines [format "%-26s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $label $clock [llength $late] \
            $first $last $mean [expr {$last - $first}] $earliest]
    }
}

# PORT REGISTERS
# Registers whose data pin lies in the fan-out of a hit, AHB or scan input, or whose clock pin starts a
# path to a segment, AHB or scan output. The resets and the test inputs reach nearly every flop and are
# left out.
proc port_list {ports} {
    set kept {}
    foreach port $ports {
        set name [get_name $port]
        if {[regexp {^(hit_|seg_|ahb_|scan_in|scan_out)} $name] && $name ne "ahb_hresetn"} {
            lappend kept $port
        }
    }
    if {$kept eq ""} {
        error "clock arrivals: no hit, segment, AHB or scan port"
    }
    return $kept
}

set registers {}
foreach pin [get_fanout -from [port_list [all_inputs]] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 1 && [get_property $clock_pin is_register_clock]} {
        dict set registers [get_full_name $clock_pin] $clock_pin
    }
}
foreach pin [get_fanin -to [port_list [all_outputs]] -startpoints_only -flat] {
    if {[get_property $pin is_port] || [get_name $pin] ne "CLK"} {
        continue
    }
    if {[get_property $pin is_register_clock]} {
        dict set registers [get_full_name $pin] $pin
    }
}
set group {}
dict for {name pin} $registers {
    add_pin group $pin
}
report_group "port registers" $group

# ALL REGISTERS OF THE TOP
set group {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
        add_pin group $pin
    }
}
report_group "all registers" $group

# MACRO CLOCK PINS
# A hardened block is told from an SRAM by its master's pins: the engines have one clock pin, clk.
set engines {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || ![regexp {^clk\d*$} $name]} {
            continue
        }
        set pin [get_pins "[$inst getName]/$name"]
        if {$name eq "clk"} {
            add_pin engines $pin
            lassign [arrival $pin] early late
            lappend lines [format "  %-24s %-10s %6s %8.3f %8s %8s %8s %8.3f" [$inst getName]/$name \
                [get_name [get_property $pin clocks]] "" $late "" "" "" $early]
        } else {
            add_pin memories $pin
        }
    }
}
report_group "engine clock pins" $engines
report_group "SRAM clock pins" $memories

# CLOCK PIN SLEW
# Flops and clock gates apart: a gate stands early in its tree, often at the end of a long leaf wire.
set worst [dict create flop 0.0 gate 0.0]
set worst_pin [dict create flop - gate -]
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set kind flop
    if {[llength [get_pins -quiet [get_full_name $cell]/GCLK]] > 0} {
        set kind gate
    }
    if {$slew > [dict get $worst $kind]} {
        dict set worst $kind $slew
        dict set worst_pin $kind [get_full_name $pin]
    }
}
foreach kind {flop gate} {
    lappend lines [format "worst clock slew at a %s %.3f ns (%s)" $kind [dict get $worst $kind] [dict get $worst_pin $kind]]
}

set handle [open [need REPORT] w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
