source flow/common/load.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# FLOPS BY CLOCK
# Each chain keeps to one clock, so no chain needs a lockup latch. The clocks share the chains in
# proportion to their flops, and every clock gets one at least.
set domains {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst findITerm SCD] ne "NULL"} {
            dict lappend domains [get_name $clock] $inst
        }
    }
}

set total 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr total
    }
}
set clocked [tcl::mathop::+ {*}[lmap {clock flops} $domains {llength $flops}]]
if {$clocked != $total} {
    error "scan: [expr {$total - $clocked}] scan flops have no clock"
}

set shares {}
set left $chains
dict for {clock flops} $domains {
    set share [expr {max(1, int(round(double($chains) * [llength $flops] / $total)))}]
    dict set shares $clock $share
    incr left -$share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest $left

# ORDER BY PLACE
# Flops are taken in bands of 20 um, alternately west to east and back, and cut into equal runs.
set band [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set runs {}
dict for {clock flops} $domains {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set count [dict get $shares $clock]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $length} {
        lappend runs [lrange $ordered $first [expr {$first + $length - 1}]]
    }
}
if {[llength $runs] != $chains} {
    error "scan: [llength $runs] runs for $chains chains"
}

# STITCH
set index 0
foreach run $runs {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $run {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName].scan"]
        }
        set previous [$output getNet]
    }

    # The RTL ties each scan output low. The port's driver lets go of it, and the logic left without a
    # load goes, back to the tie cell. A buffer then takes the output from the chain's last flop.
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$port_net getFirstOutput]
    set unloaded [list [$driver getInst]]
    $driver disconnect
    while {[llength $unloaded]} {
        set unloaded [lassign $unloaded cell]
        set loaded [[$cell getMaster] isSequential]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount])} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            $iterm disconnect
            if {[$net getITermCount] == 1 && [$net getBTermCount] == 0 && [$net getFirstOutput] ne "NULL"} {
                lappend unloaded [[$net getFirstOutput] getInst]
            } elseif {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $cell
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    puts "scan: chain $index has [llength $run] flops"
    incr index
}

global_connect

source flow/common/save.tcl
