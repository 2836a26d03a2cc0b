source flow/common/load.tcl
source flow/segment_finder/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

proc dbu {value} {
    ord::microns_to_dbu $value
}

# CLOCK AND MACROS
set clock_port [$block findBTerm [get_name [get_ports clk]]]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# A hardened block takes the clock on its one pin clk, an SRAM on clk0 and clk1.
set engines {}
set memories {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[[$iterm getMTerm] getName] eq "clk"} {
        lappend engines [list [[$iterm getBBox] xCenter] $iterm]
    } else {
        lappend memories $inst
    }
}
set engines [lmap pair [lsort -integer -index 0 $engines] {lindex $pair 1}]
if {[llength $engines] == 0} {
    error "cts: no hardened block on [$clock_net getName]"
}

# REGIONS
# The west section is one region, each engine's column another, and the east section joins the last
# engine's. A column ends halfway across the channel to the next engine.
set regions [list west]
set bounds [list [$core xMin]]
set tap_x [dict create]
foreach iterm $engines {
    set box [[$iterm getInst] getBBox]
    set name [[$iterm getInst] getName]
    if {[llength $regions] == 1} {
        lappend bounds [$box xMin]
    } else {
        set previous [lindex $bounds end]
        lset bounds end [expr {($previous + [$box xMin]) / 2}]
    }
    lappend regions $name
    lappend bounds [$box xMax]
    dict set tap_x $name [[$iterm getBBox] xCenter]
}
lset bounds end [$core xMax]

proc region_of {x} {
    global regions bounds
    for {set index 1} {$index < [llength $bounds] - 1} {incr index} {
        if {$x < [lindex $bounds $index]} {
            return [lindex $regions [expr {$index - 1}]]
        }
    }
    return [lindex $regions end]
}

# Sinks other than the engines' pins, by region. The west tap stands over the middle of its sinks.
set sinks [dict create]
foreach region $regions {
    dict set sinks $region {}
}
set west_sum 0
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $engines $iterm] >= 0} {
        continue
    }
    set x [[$iterm getBBox] xCenter]
    set region [region_of $x]
    dict lappend sinks $region $iterm
    if {$region eq "west"} {
        incr west_sum $x
    }
}
set west_count [llength [dict get $sinks west]]
if {$west_count == 0} {
    error "cts: no sink of [$clock_net getName] in the west section"
}
dict set tap_x west [expr {$west_sum / $west_count}]

# SPINE
# The spine runs along the middle of the north channel, from a root under the clk pin to the west tap
# and east through every engine tap, with a repeater wherever two nodes lie over spine_step apart. A tap
# within 100 um of the root hangs on the root itself.
set spine_buffer sky130_fd_sc_hd__clkbuf_16
set pad_buffer sky130_fd_sc_hd__clkbuf_4
set spine_step 1000
set spine_y [expr {[$core yMax] - [dbu $north_channel] / 2}]

set buffer_count 0
proc clock_buffer {name cell x y input} {
    global db block buffer_count
    set master [$db findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr buffer_count
    return $output
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

set root [clock_buffer clock_spine_root $spine_buffer $pin_x $spine_y $clock_net]
set nodes [dict create]
set west_nodes {}
set east_nodes {}
foreach region $regions {
    if {[dict get $tap_x $region] < $pin_x} {
        lappend west_nodes $region
    } else {
        lappend east_nodes $region
    }
}
set west_nodes [lsort -command {apply {{a b} {
    expr {[dict get $::tap_x $b] - [dict get $::tap_x $a]}
}}} $west_nodes]
set east_nodes [lsort -command {apply {{a b} {
    expr {[dict get $::tap_x $a] - [dict get $::tap_x $b]}
}}} $east_nodes]

set step [dbu $spine_step]
foreach side {west east} order [list $west_nodes $east_nodes] {
    set net $root
    set x $pin_x
    set repeater 0
    foreach region $order {
        set target [dict get $tap_x $region]
        set length [expr {abs($target - $x)}]
        set pieces [expr {($length + $step - 1) / $step}]
        for {set piece 1} {$piece < $pieces} {incr piece} {
            set position [expr {$x + ($target - $x) * $piece / $pieces}]
            set net [clock_buffer clock_spine_${side}_[incr repeater] $spine_buffer $position $spine_y $net]
        }
        if {$length > [dbu 100]} {
            set net [clock_buffer clock_spine_$region $spine_buffer $target $spine_y $net]
        }
        dict set nodes $region $net
        set x $target
    }
}

# ENGINE BRANCHES
# Each engine's clk pin is fed from its spine node by one buffer beside the west side of the bank above
# it, so that neither wire crosses the SRAM and the estimate follows the route.
set halo [dbu $macro_halo]
set engine_heads [dict create]
foreach iterm $engines {
    set engine [$iterm getInst]
    set name [$engine getName]
    set pin [$iterm getBBox]
    set drop_x [$pin xCenter]
    set drop_y [expr {([$pin yMax] + $spine_y) / 2}]
    foreach memory $memories {
        set box [$memory getBBox]
        if {[$box xMin] < [$pin xCenter] && [$box xMax] > [$pin xCenter] && [$box yMin] > [$pin yMax]} {
            set drop_x [expr {[$box xMin] - $halo - [dbu 5]}]
            set drop_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set feed [clock_buffer clock_engine_${name}_feed $spine_buffer $drop_x $drop_y [dict get $nodes $name]]
    move_sinks [list $iterm] $feed
    dict set engine_heads $name [$block findInst clock_engine_${name}_feed]

    # The wire from the feed runs about 250 um on met3 into the engine's clock root, over the side-area
    # ratio that sign-off reads from the engine's view, and the router's own check credits the feed's
    # driver, which only met4 joins. A diode beside the pin protects the gate.
    set diode [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__diode_2] clock_engine_${name}_diode]
    [$diode findITerm DIODE] connect $feed
    $diode setLocation [$pin xCenter] [expr {[$pin yMax] + $halo + [dbu 3]}]
    $diode setPlacementStatus PLACED
}

# REGISTER BRANCHES
# The top's registers, clock gates and SRAM pins of a region hang on one tap net, whose tree the
# builder makes below the tap.
set tap_nets {}
set region_heads [dict create]
foreach region $regions {
    set tap [clock_buffer clock_tap_$region $spine_buffer [dict get $tap_x $region] \
        [expr {$spine_y - [dbu 5]}] [dict get $nodes $region]]
    move_sinks [dict get $sinks $region] $tap
    lappend tap_nets [$tap getName]
    dict set region_heads $region [$block findInst clock_tap_$region]
}
puts "cts: spine and branches of [$clock_net getName], $buffer_count buffers"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Nets behind clock gates get a tree only when listed, so every gated net below the taps and below the
# other clocks joins the list.
proc gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {![string match *clkp* [$master getName]]} {
            continue
        }
        set output [[$iterm getInst] findITerm GCLK]
        set gated [$output getNet]
        if {$gated ne "NULL"} {
            lappend found [$gated getName] {*}[gated_nets $gated]
        }
    }
    return $found
}

set gated {}
foreach name $tap_nets {
    lappend gated {*}[gated_nets [$block findNet $name]]
}

# The other clocks keep the stock tree.
set other_nets {}
foreach clock [all_clocks] {
    if {[get_name $clock] eq [get_name [get_ports clk]]} {
        continue
    }
    foreach source [get_property $clock sources] {
        set net [[$block findBTerm [get_name $source]] getNet]
        lappend other_nets [$net getName] {*}[gated_nets $net]
    }
}

# LEAF TREES
# The gated nets are built first. A tree built in the same call as the tap trees is not balanced against
# them, and in the first routed layout the registers behind gates came 1.2 ns after the rest; built
# beforehand, their delay counts as the gates' insertion when the tap trees are balanced.
set tree_options {-root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
    -max_skew 0.2 -max_slew 0.12}
estimate_parasitics -placement
if {[llength $gated] > 0} {
    clock_tree_synthesis -clk_nets $gated {*}$tree_options
}
clock_tree_synthesis -clk_nets $tap_nets {*}$tree_options
if {[llength $other_nets] > 0} {
    clock_tree_synthesis -clk_nets $other_nets -root_buf sky130_fd_sc_hd__clkbuf_16 \
        -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} -max_skew 0.2
}
set_propagated_clock [all_clocks]

# BALANCE
# The engines' registers sit behind their own tree, so each engine's pin must see the clock that much
# ahead of the top's registers. engine_insertion is the engine's max_clock_tree_path at ss for a clk
# slew of 0.1 to 0.2 ns. Every branch that comes early is held back by pads at its head, at the slow
# corner, up to the latest arrival of the first round; the pad's delay is measured as pads go in.
set engine_insertion 2.05
set pad_delay 0.2

proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *dlclkp* $cell]} {
            set output GCLK
        } elseif {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d)_} $cell]} {
            set output X
        } elseif {[regexp {__(clkinv|inv)_} $cell]} {
            set output Y
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found [get_pins [$inst getName]/CLK]
            continue
        } else {
            continue
        }
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
            lappend found {*}[clock_sinks $next]
        }
    }
    return $found
}

proc region_arrival {region} {
    set tap [[[dict get $::region_heads $region] findITerm X] getNet]
    set pins [clock_sinks $tap]
    if {[llength $pins] == 0} {
        error "cts: no register behind the tap of $region"
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc pad_branch {heads_name key prefix count} {
    global pad_buffer db block
    upvar 1 $heads_name heads
    for {set index 0} {$index < $count} {incr index} {
        set head [dict get $heads $key]
        set input [$head findITerm A]
        set location [$head getLocation]
        set name clock_pad_${prefix}_[incr ::pad_count($prefix)]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        set source [$input getNet]
        $input disconnect
        $input connect $net
        set inst [odb::dbInst_create $block [$db findMaster $pad_buffer] $name]
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $net
        $inst setLocation [expr {[lindex $location 0] - [dbu 3]}] [lindex $location 1]
        $inst setPlacementStatus PLACED
        dict set heads $key $inst
    }
}

proc branch_arrivals {} {
    global regions engines engine_insertion
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach region $regions {
        dict set arrivals $region [region_arrival $region]
    }
    foreach iterm $engines {
        set name [[$iterm getInst] getName]
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        dict set arrivals engine:$name [expr {[get_property $pin arrival_max_rise] + $engine_insertion}]
    }
    return $arrivals
}

array set pad_count {}
set arrivals [branch_arrivals]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set balanced 0
set rounds 8
for {set round 1} {$round <= $rounds} {incr round} {
    set line "cts: round $round, target [format %.3f $target] ns, pad [format %.3f $pad_delay] ns:"
    set added [dict create]
    dict for {key arrival} $arrivals {
        append line [format " %s %.3f" $key $arrival]
        set deficit [expr {$target - $arrival}]
        if {$deficit < 0.5 * $pad_delay} {
            continue
        }
        set count [expr {max(1, int($deficit / $pad_delay))}]
        if {[string match engine:* $key]} {
            set name [string range $key 7 end]
            pad_branch engine_heads $name engine_$name $count
        } else {
            pad_branch region_heads $key $key $count
        }
        dict set added $key $count
    }
    puts $line
    if {[dict size $added] == 0} {
        set balanced 1
        break
    }
    set previous $arrivals
    set arrivals [branch_arrivals]
    set delays {}
    dict for {key count} $added {
        lappend delays [expr {([dict get $arrivals $key] - [dict get $previous $key]) / $count}]
    }
    set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}
if {!$balanced} {
    error "cts: the branches of [$clock_net getName] still differ by more than half a pad after $rounds rounds"
}

# LEGALIZATION
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

source flow/common/check_supplies.tcl

# REPORTS
set reports $::env(STAGE_DIR)
estimate_parasitics -placement
report_clock_skew > $reports/skew.txt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source flow/common/save.tcl
