source flow/common/load.tcl
source flow/segment_finder/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ELEMENTS BY CLOCK
# An element is a scan flop of the top, or one chain of an engine, entered at
# its scan_in pin and left at its scan_out pin. Engine chains count with the
# length that the engine's own stitch gives them.
set domains {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] ne "NULL"} {
            lassign [$inst getLocation] x y
            dict lappend domains [get_name $clock] [list $inst "" 1 $x $y]
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fit_engine"} {
        continue
    }
    for {set index 0} {$index < $engine_scan_chains} {incr index} {
        set pin [$inst findITerm "scan_in\[$index\]"]
        lassign [$pin getAvgXY] found x y
        dict lappend domains $engine_clock [list $inst $index $engine_chain_length $x $y]
    }
}

set total 0
dict for {clock elements} $domains {
    foreach element $elements {
        incr total [lindex $element 2]
    }
}

# CHAINS PER CLOCK
# Each chain keeps to one clock, so no chain needs a lockup latch. The clocks
# share the chains by their length, and every clock gets one at least.
set shares {}
set left $chains
dict for {clock elements} $domains {
    set length [tcl::mathop::+ {*}[lmap element $elements {lindex $element 2}]]
    set share [expr {max(1, int(round(double($chains) * $length / $total)))}]
    dict set shares $clock $share
    incr left -$share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest $left

# ORDER BY PLACE
# The strip is walked in columns, alternately south to north and back. Each
# clock's walk is cut into runs so that the longest run is as short as it can
# be, found by halving the bound on a run's length.
proc cut_walk {ordered count} {
    set lengths [lmap element $ordered {lindex $element 2}]
    set low [tcl::mathfunc::max {*}$lengths]
    set high [tcl::mathop::+ {*}$lengths]
    while {$low < $high} {
        set bound [expr {($low + $high) / 2}]
        set needed 1
        set filled 0
        foreach length $lengths {
            if {$filled + $length > $bound} {
                incr needed
                set filled 0
            }
            incr filled $length
        }
        if {$needed <= $count} {
            set high $bound
        } else {
            set low [expr {$bound + 1}]
        }
    }

    set runs {}
    set run {}
    set filled 0
    foreach element $ordered position [lsearch -all $ordered *] {
        set length [lindex $element 2]
        set left [expr {[llength $ordered] - $position}]
        set open [expr {$count - [llength $runs] - 1}]
        if {[llength $run] > 0 && ($filled + $length > $low || $left <= $open)} {
            lappend runs $run
            set run {}
            set filled 0
        }
        lappend run $element
        incr filled $length
    }
    lappend runs $run
    return $runs
}

set column 40000
set runs {}
dict for {clock elements} $domains {
    set keyed {}
    foreach element $elements {
        lassign $element inst index length x y
        set band [expr {$x / $column}]
        lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $element]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    lappend runs {*}[cut_walk $ordered [dict get $shares $clock]]
}
if {[llength $runs] != $chains} {
    error "scan: [llength $runs] runs for $chains chains"
}

# A chain that ended on the first stage of a synchronizer would fail the
# crossing checks, so the last element that is no first stage moves to the
# end. The fabric_clk chain holds seventeen first stages, so the flop before
# the last is not enough.
set first_stage {first_stage|u_reset_sync\.stages\\?\[0\\?\]}
set runs [lmap run $runs {
    set position [expr {[llength $run] - 1}]
    while {$position >= 0 && [lindex $run $position 1] eq "" && [regexp $first_stage [[lindex $run $position 0] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        error "scan: a chain holds only first stages of synchronizers"
    }
    concat [lreplace $run $position $position] [list [lindex $run $position]]
}]

# STITCH
# The RTL ties the engines' scan inputs and the top's scan outputs low. A net
# that nothing reads any more goes, and so does a driver that then drives
# nothing.
proc drop_if_unread {net} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

set index 0
foreach run $runs {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops 0
    foreach element $run {
        lassign $element inst chain
        if {$chain eq ""} {
            [$inst findITerm SCD] connect $previous
            set output [$inst findITerm Q]
            incr flops
        } else {
            set input [$inst findITerm "scan_in\[$chain\]"]
            set tie [$input getNet]
            $input connect $previous
            drop_if_unread $tie
            set output [$inst findITerm "scan_out\[$chain\]"]
        }
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName].scan_$index"]
        }
        set previous [$output getNet]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tie [$port getNet]
    set port_net [odb::dbNet_create $block "scan_out_net_$index"]
    $port connect $port_net
    drop_if_unread $tie
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    puts "scan: chain $index has $flops top flops and [expr {[llength $run] - $flops}] engine chains"
    incr index
}

global_connect

source flow/common/save.tcl
