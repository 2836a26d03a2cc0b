source flow/common/load.tcl
source flow/segment_finder/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ELEMENTS
# An element is a scan flop of the top, or one chain of an engine, entered at
# its scan_in pin and left at its scan_out pin. Engine chains count with the
# length that the engine's own stitch gives them.
set core_flops {}
set lockup_flops {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ni [list $engine_clock $lockup_clock]} {
        error "scan: no chain takes the flops of clock $name"
    }
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$name eq $engine_clock} {
            lappend core_flops [list $inst "" 1 $x $y]
        } else {
            lappend lockup_flops [list $inst "" 1 $x $y]
        }
    }
}

set engine_chains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fit_engine"} {
        continue
    }
    for {set index 0} {$index < [llength $engine_chain_lengths]} {incr index} {
        set length [lindex $engine_chain_lengths $index]
        lassign [[$inst findITerm "scan_in\[$index\]"] getAvgXY] found x y
        lappend engine_chains [list $inst $index $length $x $y]
    }
}
if {[llength $engine_chains] != $chains} {
    error "scan: [llength $engine_chains] engine chains for $chains chains"
}

# ORDER BY PLACE
# The strip is walked in columns of 40 um, alternately south to north and
# back.
set column [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

proc walk {elements column} {
    set keyed {}
    foreach element $elements {
        lassign $element inst index length x y
        set band [expr {$x / $column}]
        lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $element]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set core_flops [walk $core_flops $column]
set lockup_flops [walk $lockup_flops $column]
set engine_chains [walk $engine_chains $column]

# CHAIN LENGTHS
# Every chain holds one engine chain, and the top's clk flops make up the
# rest, so that no two chains differ by more than one flop. The last chain
# starts with the fabric_clk flops of the AHB slave at the west end, and then
# takes the westmost run of clk flops. The other chains take the runs that
# follow, west to east, each with the engine chain next in the walk.
set total [expr {[llength $core_flops] + [llength $lockup_flops]}]
foreach element $engine_chains {
    incr total [lindex $element 2]
}
set lockup_chain [expr {$chains - 1}]
set order [list $lockup_chain]
for {set chain 0} {$chain < $lockup_chain} {incr chain} {
    lappend order $chain
}

# A run is shifted out and back, taking every other element of the walk on
# the way east and the rest on the way west, so that it starts and ends at
# the end of its run nearest the scan pins. The first and last hops carry the
# port budgets, and a chain that ended on engine 2 missed the slew limit on
# its 2.4 mm return.
proc out_and_back {run} {
    set out {}
    set back {}
    foreach {east west} $run {
        lappend out $east
        if {$west ne ""} {
            set back [linsert $back 0 $west]
        }
    }
    return [concat $out $back]
}

set first 0
set runs {}
foreach chain $order engine $engine_chains {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set share [expr {$length - [lindex $engine 2]}]
    if {$chain == $lockup_chain} {
        incr share -[llength $lockup_flops]
    }
    if {$share < 0} {
        error "scan: chain $chain cannot be $length flops long"
    }
    set run [walk [concat [lrange $core_flops $first [expr {$first + $share - 1}]] [list $engine]] $column]
    dict set runs $chain [out_and_back $run]
    incr first $share
}
if {$first != [llength $core_flops]} {
    error "scan: [expr {[llength $core_flops] - $first}] clk flops are left over"
}

# A chain that ended on the first stage of a synchronizer would fail the
# crossing checks, so the last element that is no first stage moves to the
# end. The fabric_clk flops hold seventeen first stages, so the flop before
# the last is not enough. They end the same way ahead of the lockup latch,
# since a first stage there would drive the latch as well.
set first_stage {first_stage|u_reset_sync\.stages\\?\[0\\?\]}

proc end_on_no_first_stage {run pattern} {
    set position [expr {[llength $run] - 1}]
    while {$position >= 0 && [lindex $run $position 1] eq "" && [regexp $pattern [[lindex $run $position 0] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        error "scan: a chain holds only first stages of synchronizers"
    }
    return [concat [lreplace $run $position $position] [list [lindex $run $position]]]
}

set lockup_flops [end_on_no_first_stage $lockup_flops $first_stage]
dict for {chain run} $runs {
    dict set runs $chain [end_on_no_first_stage $run $first_stage]
}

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

proc link_element {block element previous index} {
    lassign $element inst chain
    if {$chain eq ""} {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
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
    return [$output getNet]
}

foreach index [lsort -integer [dict keys $runs]] {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head {}
    if {$index == $lockup_chain} {
        set head $lockup_flops
    }
    foreach element $head {
        set previous [link_element $block $element $previous $index]
    }

    # The lockup latch is open while fabric_clk is low, so it holds the last
    # fabric_clk flop's data for the first half of every shift cycle. The
    # first clk flop, whose tree arrives several nanoseconds later, still
    # takes the old bit.
    if {[llength $head]} {
        set last [lindex $head end 0]
        set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_latch]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set previous [odb::dbNet_create $block scan_lockup_net]
        [$latch findITerm Q] connect $previous
        lassign [$last getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts "scan: chain $index has a lockup latch behind [llength $head] $lockup_clock flops, on [[[$latch findITerm GATE_N] getNet] getName]"
    }

    set run [dict get $runs $index]
    foreach element $run {
        set previous [link_element $block $element $previous $index]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tie [$port getNet]
    set port_net [odb::dbNet_create $block "scan_out_net_$index"]
    $port connect $port_net
    drop_if_unread $tie
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net

    set elements [concat $head $run]
    set blocks [llength [lsearch -all -index 1 -not -exact $elements ""]]
    set length [tcl::mathop::+ {*}[lmap element $elements {lindex $element 2}]]
    puts "scan: chain $index has [expr {[llength $elements] - $blocks}] top flops and $blocks engine chains"
    puts "scan: chain $index is $length flops long"
}

global_connect

source flow/common/save.tcl
