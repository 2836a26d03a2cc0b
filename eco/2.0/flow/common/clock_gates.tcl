# CLOCK GATES BESIDE THEIR REGISTERS
# Global placement pulls a clock gate towards its enable logic, often far from the registers that it
# clocks, and the tree then reaches the gate early at the end of a long leaf wire. Each gate is moved
# to the centroid of the pins that it drives before the legalizer settles it into the rows. A gate
# behind another gate is moved first, so that the one in front sees its new place.
proc gated_clock {inst} {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
        return NULL
    }
    return [$output getNet]
}

proc place_gate {inst} {
    global gates_placed
    if {[dict exists $gates_placed [$inst getName]]} {
        return
    }
    dict set gates_placed [$inst getName] 1
    set net [gated_clock $inst]
    if {$net eq "NULL" || [$inst isFixed]} {
        return
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[gated_clock [$iterm getInst]] ne "NULL"} {
            place_gate [$iterm getInst]
        }
        set box [$iterm getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
        incr count
    }
    if {$count == 0} {
        return
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc place_clock_gates {} {
    global gates_placed
    set gates_placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[gated_clock $inst] ne "NULL"} {
            place_gate $inst
        }
    }
    return [dict size $gates_placed]
}

# Every gated net behind a net, gates behind gates included. Spare gates are sinks like registers.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [string match spare_* [[$iterm getInst] getName]]} {
            continue
        }
        set gated [gated_clock [$iterm getInst]]
        if {$gated ne "NULL"} {
            lappend found $gated {*}[gated_nets $gated]
        }
    }
    return $found
}

# SMALL GATED NETS
# The tree builder gives every net a root buffer and a level of leaves, three to five buffers for a
# gate of 16 registers, while the gate alone drives them at 0.3 to 0.4 ns of slew at ss. A gate whose
# sinks are few and close drives one buffer beside it instead, the smallest that keeps the sinks'
# slew within the trees' aim. Returns the nets that still need a tree.
set leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_count 0

proc buffer_small_gated_nets {nets most_sinks widest_span slew_aim} {
    global leaf_sizes
    set db [ord::get_db]
    set block [ord::get_db_block]
    set span_limit [ord::microns_to_dbu $widest_span]
    set left {}
    set leaves {}
    foreach net $nets {
        set gate NULL
        set loads {}
        set xs {}
        set ys {}
        set nested 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
                continue
            }
            if {[gated_clock [$iterm getInst]] ne "NULL"} {
                set nested 1
            }
            lappend loads $iterm
            lappend xs [[$iterm getBBox] xCenter]
            lappend ys [[$iterm getBBox] yCenter]
        }
        if {[llength $loads] == 0 || $gate eq "NULL"} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$nested || [llength $loads] > $most_sinks || $span > $span_limit} {
            lappend left $net
            continue
        }
        set name clock_leaf_[incr ::clock_leaf_count]
        set inst [odb::dbInst_create $block [$db findMaster [lindex $leaf_sizes 0]] $name]
        set output [odb::dbNet_create $block ${name}_clock]
        $output setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        set location [$gate getLocation]
        $inst setLocation [lindex $location 0] [lindex $location 1]
        $inst setPlacementStatus PLACED
        lappend leaves $inst
    }

    # A leaf whose sinks see more slew than the aim takes the next size, and goes back to the builder
    # past the largest. An ideal clock carries no slew, so the clocks are propagated first.
    set_propagated_clock [all_clocks]
    foreach size [lrange $leaf_sizes 1 end] {
        estimate_parasitics -placement
        foreach inst $leaves {
            if {[leaf_slew $inst] > $slew_aim && [[$inst getMaster] getName] ne [lindex $leaf_sizes end]} {
                $inst swapMaster [$db findMaster $size]
            }
        }
    }
    estimate_parasitics -placement
    set kept {}
    foreach inst $leaves {
        if {[leaf_slew $inst] <= $slew_aim} {
            lappend kept $inst
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend left $input
    }
    set sizes [dict create]
    foreach inst $kept {
        dict incr sizes [[$inst getMaster] getName]
    }
    puts "clock gates: [llength $kept] small gated nets each drive one buffer ($sizes), [llength $left] get a tree"
    return $left
}

proc leaf_slew {inst} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}

# HELD GATED TREES
# The builder of a tree above the gates sizes the gated trees' buffers up to buf_16 to speed up their
# branches, where it can as well reach the gate earlier. Every buffer below the gates of the given nets
# is held while that tree is built: hold_gated_trees returns the names that release_gated_trees frees.
proc buffers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set output [[$iterm getInst] findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        lappend found [[$iterm getInst] getName] {*}[buffers_below [$output getNet]]
    }
    return $found
}

proc hold_gated_trees {nets} {
    set held {}
    foreach net $nets {
        foreach gated [gated_nets $net] {
            lappend held {*}[buffers_below $gated]
        }
    }
    if {[llength $held] > 0} {
        set_dont_touch $held
    }
    return $held
}

proc release_gated_trees {held} {
    if {[llength $held] > 0} {
        unset_dont_touch $held
    }
}

# GATED ROOTS
# The tree builder starts every gated net with a root buffer, one stage more than an ungated branch.
# Where that buffer is a gate's only load, the gate drives the buffer's loads itself.
proc drop_gated_roots {nets} {
    set block [ord::get_db_block]
    set dropped 0
    foreach net $nets {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set root [[lindex $loads 0] getInst]
        if {![regexp {__clkbuf_\d+$} [[$root getMaster] getName]]} {
            continue
        }
        set below [[$root findITerm X] getNet]
        foreach iterm [$below getITerms] {
            if {[$iterm getInst] ne $root} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        odb::dbInst_destroy $root
        odb::dbNet_destroy $below
        incr dropped
    }
    return $dropped
}
