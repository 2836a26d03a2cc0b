# SCAN CHAINS OF THE ECO
# The new flops join the chains of release 1.0 without restitching them: the
# fabric_clk flops lead chain 7, ahead of its lockup latch, the clk flops
# follow the collector's seg_valid flop in its chain, and then single flops
# move from the end of the longest chain to the end of the shortest until no
# two chains differ by more than one flop. Hold buffers that repair put on
# scan paths stay on the nets they were on.

set block [ord::get_db_block]
set first_stage_pattern {first_stage|u_reset_sync\.stages\\?\[0\\?\]}

proc output_net {inst pin} {
    if {$pin eq "SCD" || $pin eq "D"} {
        return [[$inst findITerm Q] getNet]
    }
    return [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
}

# Where a net leads through buffers and inverters only: a scan pin, or the
# chain's output port. The hop is the load through which the way can be
# moved: the first one on the way behind which every net feeds the way alone,
# so that no functional load moves with it.
proc exclusive_hop {path} {
    set hop [lindex $path end]
    for {set index [expr {[llength $path] - 1}]} {$index > 0} {incr index -1} {
        set net [[lindex $path $index] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1 || ([$net getBTermCount] > 0 && $index < [llength $path] - 1)} {
            break
        }
        set hop [lindex $path [expr {$index - 1}]]
    }
    return $hop
}

proc scan_successor {net} {
    set queue [list [list $net {}]]
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net path
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list end [$bterm getName] {} $path]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            set way [concat $path [list $iterm]]
            if {$pin eq "SCD" || ($master eq "fit_engine" && [string match scan_in* $pin])
                || ([$inst getName] eq "scan_lockup_latch" && $pin eq "D")} {
                lappend found [list element $inst $pin $way]
            } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)\w*_\d+$} $master]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [list [$other getNet] $way]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan: [$net getName] reaches [llength $found] scan pins"
    }
    lassign [lindex $found 0] kind inst pin path
    return [list $kind $inst $pin [exclusive_hop $path]]
}

proc element_length {inst pin} {
    global engine_chain_lengths
    if {[[$inst getMaster] getName] eq "fit_engine"} {
        regexp {\[(\d+)\]} $pin -> index
        return [lindex $engine_chain_lengths $index]
    }
    if {[$inst getName] eq "scan_lockup_latch"} {
        return 0
    }
    return 1
}

# A chain as a list of {instance pin} elements from its scan_in port, and the
# hop from its last element towards its scan_out port.
proc trace_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set elements {}
    while 1 {
        lassign [scan_successor $net] kind inst pin hop
        if {$kind eq "end"} {
            if {$inst ne "scan_out\[$index\]"} {
                error "scan: chain $index ends at $inst"
            }
            return [list $elements $hop]
        }
        lappend elements [list $inst $pin]
        set net [output_net $inst $pin]
    }
}

proc chain_length {elements} {
    tcl::mathop::+ 0 {*}[lmap element $elements {element_length {*}$element}]
}

# The new flop takes the net, and the hop that led on from it takes the flop's
# output.
proc insert_after {net inst} {
    set hop [lindex [scan_successor $net] 3]
    [$inst findITerm SCD] connect $net
    $hop connect [[$inst findITerm Q] getNet]
}

proc trace_all {} {
    global chains ends top_scan_chains
    for {set index 0} {$index < $top_scan_chains} {incr index} {
        lassign [trace_chain $index] elements hop
        dict set chains $index $elements
        dict set ends $index $hop
    }
}

trace_all

# NEW FLOPS
proc location_order {flops} {
    lsort -command {apply {{a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
    }}} $flops
}

set fabric_flops {}
set core_flops {}
foreach inst $new_flops {
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {[string match *qmin_copy* [$inst getName]]} {
        lappend core_flops $inst
    } else {
        lappend fabric_flops $inst
    }
}

set lockup_chain [expr {$top_scan_chains - 1}]
set port_net [port_net "scan_in\[$lockup_chain\]"]
foreach inst [lreverse [location_order $fabric_flops]] {
    insert_after $port_net $inst
    puts "scan: [$inst getName] joins chain $lockup_chain at its head"
}

set anchor [[register {u_collector.seg_valid$*}] findITerm Q]
foreach inst [lreverse [location_order $core_flops]] {
    insert_after [$anchor getNet] $inst
    puts "scan: [$inst getName] joins the chain of [[$anchor getInst] getName] behind it"
}

trace_all

# BALANCE
# The last element moves with three connections: the hop towards the chain's
# output takes the net that fed the element, the element takes the other
# chain's last output, and the other chain's hop takes the element's output.
proc move_end {from to} {
    global chains ends first_stage_pattern
    set donor [dict get $chains $from]
    lassign [lindex $donor end] inst pin
    lassign [lindex $donor end-1] before
    if {[element_length $inst $pin] != 1} {
        error "scan: chain $from ends on [$inst getName], which cannot move"
    }
    if {[regexp $first_stage_pattern [$before getName]] || [regexp $first_stage_pattern [$inst getName]]} {
        error "scan: moving [$inst getName] would end a chain on a synchronizer's first stage"
    }
    set from_hop [dict get $ends $from]
    set to_hop [dict get $ends $to]
    set element [$inst findITerm $pin]
    set feed [$element getNet]
    set element_out [$from_hop getNet]
    set to_out [$to_hop getNet]
    $from_hop connect $feed
    $element connect $to_out
    $to_hop connect $element_out
    puts "scan: [$inst getName] moves from the end of chain $from to the end of chain $to"
    trace_all
}

proc distance {a b} {
    lassign [[lindex $a 0] getLocation] ax ay
    lassign [[lindex $b 0] getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

while 1 {
    set lengths [dict map {index elements} $chains {chain_length $elements}]
    set longest [lindex [lsort -stride 2 -index 1 -integer -decreasing $lengths] 0]
    set shortest [lindex [lsort -stride 2 -index 1 -integer $lengths] 1]
    if {[dict get $lengths $longest] - $shortest <= 1} {
        break
    }
    set tail [lindex [dict get $chains $longest] end]
    set best {}
    dict for {index length} $lengths {
        if {$length == $shortest} {
            set reach [distance $tail [lindex [dict get $chains $index] end]]
            if {$best eq {} || $reach < [lindex $best 1]} {
                set best [list $index $reach]
            }
        }
    }
    move_end $longest [lindex $best 0]
}

# LOG
# The lines that the scan shift simulation compares with the netlist.
trace_all
dict for {index elements} $chains {
    set blocks 0
    set flops 0
    set ahead 0
    foreach element $elements {
        lassign $element inst pin
        if {[[$inst getMaster] getName] eq "fit_engine"} {
            incr blocks
        } elseif {[$inst getName] eq "scan_lockup_latch"} {
            set ahead $flops
            puts "scan: chain $index has a lockup latch behind $flops $lockup_clock flops, on [[[$inst findITerm GATE_N] getNet] getName]"
        } else {
            incr flops
        }
    }
    puts "scan: chain $index has $flops top flops and $blocks engine chains"
    puts "scan: chain $index is [chain_length $elements] flops long"
}
