source flow/common/load.tcl
source flow/common/scan.tcl
source flow/segment_finder/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set results $::env(STAGE_DIR)

# START
# Every cell of release 1.0 keeps its place: it is locked while new cells are
# legalized, and gets its own status back at the end.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# ANCHORS
# The database keeps a backslash ahead of each bracket of a flattened name.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "change: $pattern matches [llength $found] cells"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "change: [$inst getName]/$pin is unconnected"
    }
    return $net
}

# An input port's own net feeds only its port buffer; the patch reads the
# buffer's output, as the logic of release 1.0 does.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match *buf* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

set access_write [register {u_ahb_slave.access_write$*}]
set seg_valid [register {u_collector.seg_valid$*}]

set inputs [dict create \
    fabric_clk [pin_net $access_write CLK] \
    clk [pin_net $seg_valid CLK] \
    ahb_rst_n [pin_net $access_write RESET_B] \
    core_rst_n [pin_net $seg_valid RESET_B] \
    ahb_hresetn [pin_net $access_write RESET_B] \
    ahb_hsel [port_net ahb_hsel] \
    ahb_htrans [port_net {ahb_htrans[1]}] \
    ahb_hready [port_net ahb_hready] \
    hreadyout [pin_net [register {u_ahb_slave.ahb_hreadyout$*}] Q] \
    hresp [pin_net [register {u_ahb_slave.ahb_hresp$*}] Q] \
    access_write [pin_net $access_write Q] \
    stop [pin_net [register {u_ahb_slave.stop$*}] Q] \
    acknowledge_sync [pin_net [register {u_ahb_slave.u_acknowledge_sync.q$*}] Q] \
    stop_sync [pin_net [register {u_stop_control.u_stop_sync.q$*}] Q] \
    stop_history [pin_net [register {u_stop_control.stop_history\[0\]$*}] Q]]
for {set bit 2} {$bit < 16} {incr bit} {
    dict set inputs "ahb_haddr\[$bit\]" [port_net "ahb_haddr\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set inputs "ahb_hwdata\[$bit\]" [port_net "ahb_hwdata\[$bit\]"]
}

# The registers whose next state changes, by the patch's output that now
# drives their D input and the input that takes their old D net.
set changed [dict create \
    access_bad_eco {u_ahb_slave.access_bad$* access_bad_next} \
    hreadyout_eco {u_ahb_slave.ahb_hreadyout$* hreadyout_next} \
    hresp_eco {u_ahb_slave.ahb_hresp$* hresp_next} \
    stop_eco {u_ahb_slave.stop$* stop_next} \
    seg_valid_eco {u_collector.seg_valid$* seg_valid_next}]
for {set bit 0} {$bit < 4} {incr bit} {
    dict set changed "read_value_eco\[$bit\]" [list "u_ahb_slave.read_value\\\[$bit\\\]$*" "read_value_next\[$bit\]"]
}
for {set bit 0} {$bit < 48} {incr bit} {
    dict set changed "seg_data_eco\[$bit\]" [list "u_collector.seg_data\\\[$bit\\\]$*" "seg_data_next\[$bit\]"]
}

# PATCH
source $::env(PATCH_CELLS)

set nets {}
set touched {}
dict for {output target} $changed {
    lassign $target pattern input
    set iterm [[register $pattern] findITerm D]
    dict set inputs $input [$iterm getNet]
    $iterm disconnect
    set net [odb::dbNet_create $block [escaped "eco_$output"]]
    $iterm connect $net
    dict set nets $output $net
    lappend touched $net
}
dict for {port entry} $patch_ports {
    lassign $entry direction target
    if {$direction eq "input"} {
        if {![dict exists $inputs $port]} {
            error "change: the patch input $port has no anchor"
        }
        dict set nets $port [dict get $inputs $port]
    } elseif {![dict exists $nets $port]} {
        error "change: the patch output $port drives no register"
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set new_cells {}
set new_flops {}
foreach cell $patch_cells {
    lassign $cell name master_name connections
    set master [$db findMaster $master_name]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    foreach {pin net_name} $connections {
        if {![dict exists $nets $net_name]} {
            dict set nets $net_name [odb::dbNet_create $block [escaped "eco_$net_name"]]
        }
        set net [dict get $nets $net_name]
        [$inst findITerm $pin] connect $net
        if {$net ni $touched} {
            lappend touched $net
        }
    }
    if {$twin ne ""} {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
        lappend new_flops $inst
    }
    lappend new_cells $inst
}
puts "change: [llength $new_cells] cells, [llength $new_flops] of them flops, into [llength $touched] nets"

# PLACE
# A new flop starts beside a register of its module, a gate that drives a
# flop's D input beside that flop, and any other gate at the middle of the
# cells it connects to. Clock and reset nets do not count. Cells are then
# legalized into free sites with every other cell locked.
set anchors [dict create u_ahb_slave $access_write u_collector $seg_valid]
set placed {}
foreach inst $new_flops {
    regexp {^([^.]+)\.} [$inst getName] -> module
    $inst setLocation {*}[[dict get $anchors $module] getLocation]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
}

proc signal_net {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SET_B GATE_N}} {
            return 0
        }
    }
    return 1
}

proc neighbours_middle {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![signal_net $net]} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ([dict exists $placed [$cell getName]] && ![dict get $placed [$cell getName]])} {
                continue
            }
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set gates {}
foreach inst $new_cells {
    if {$inst in $new_flops} {
        continue
    }
    lappend gates $inst
    dict set placed [$inst getName] 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [$load getInst] in $new_flops} {
                    $inst setLocation {*}[[$load getInst] getLocation]
                    $inst setPlacementStatus PLACED
                    dict set placed [$inst getName] 1
                }
            }
        }
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $gates {
        if {[dict get $placed [$inst getName]] == 1} {
            continue
        }
        set middle [neighbours_middle $inst $placed]
        if {[llength $middle]} {
            $inst setLocation {*}$middle
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 2
        }
    }
}
foreach inst $new_cells {
    if {![dict get $placed [$inst getName]]} {
        error "change: [$inst getName] connects to nothing placed"
    }
}

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] ne "FIXED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

# CLOCK LEAVES
# Nine fabric_clk flops on one leaf of the tree broke the clock slew limit at tt (0.159 ns), so each new
# AHB slave flop takes the leaf of the nearest flop of the slave, with at most two new flops a leaf.
set added_sinks {}
foreach inst $new_flops {
    if {![string match u_ahb_slave.* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach other [$block getInsts] {
        if {![string match u_ahb_slave.* [$other getName]] || ![dict exists $start_status [$other getName]]} {
            continue
        }
        set clock [$other findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set leaf [$clock getNet]
        if {[dict exists $added_sinks [$leaf getName]] && [dict get $added_sinks [$leaf getName]] >= 2} {
            continue
        }
        lassign [$other getLocation] ox oy
        set reach [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq {} || $reach < [lindex $best 1]} {
            set best [list $leaf $reach]
        }
    }
    set leaf [lindex $best 0]
    [$inst findITerm CLK] connect $leaf
    dict incr added_sinks [$leaf getName]
    if {$leaf ni $touched} {
        lappend touched $leaf
    }
}
dict for {leaf count} $added_sinks {
    puts "change: $count new flops on the clock leaf $leaf"
}

# SCAN
source flow/segment_finder/eco_stitch.tcl

# SPARES
source flow/common/spares.tcl

# ROUTE
# As in the flow's routing, lower layers keep spare capacity.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $results/route_drc.rpt -verbose 0

source flow/common/check_supplies.tcl
check_antennas -report_file $results/antennas.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source flow/common/save.tcl
