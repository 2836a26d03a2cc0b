set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# SETTINGS
# The level's settings give the grid pitch, the reach, how far a cluster spreads once legalized,
# the cells of one cluster, the inputs that one tie cell holds and the clock of the spare flops. An
# environment variable of the same name in capitals overrides each.
if {![info exists spare_clock_buffer]} {
    set spare_clock_buffer {}
}
foreach setting {spare_pitch_x spare_pitch_y spare_reach spare_spread spare_mix spare_tie_loads spare_clock spare_clock_buffer} {
    set variable [string toupper $setting]
    if {[info exists ::env($variable)]} {
        set $setting $::env($variable)
    }
}

set spare_step 10.0

# FREE AREA
# Rows, less the macros and hardened blocks with their halos and every placement blockage, sampled
# every 10 um along each row's centre line.
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
        set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend keepouts [list [expr {([$box xMin] - [lindex $grow 0]) / $units}] [expr {([$box yMin] - [lindex $grow 1]) / $units}] \
        [expr {([$box xMax] + [lindex $grow 2]) / $units}] [expr {([$box yMax] + [lindex $grow 3]) / $units}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

proc spare_is_free {x y keepouts} {
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 0
        }
    }
    return 1
}

set samples {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set right [expr {[$box xMax] / $units}]
    for {set x [expr {[$box xMin] / $units + $spare_step / 2}]} {$x < $right} {set x [expr {$x + $spare_step}]} {
        if {[spare_is_free $x $y $keepouts]} {
            lappend samples $x $y
        }
    }
}
if {![llength $samples]} {
    error "spares: the core has no free rows"
}

# GRID
# The core is cut into equal tiles no wider than the pitch. A tile that holds free rows gets a
# cluster at the free point nearest its centre.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_bottom [expr {[$core yMin] / $units}]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
set columns [expr {max(1, int(ceil($core_width / $spare_pitch_x)))}]
set tile_rows [expr {max(1, int(ceil($core_height / $spare_pitch_y)))}]
set tile_width [expr {$core_width / $columns}]
set tile_height [expr {$core_height / $tile_rows}]

set nearest [dict create]
foreach {x y} $samples {
    set column [expr {min($columns - 1, int(($x - $core_left) / $tile_width))}]
    set tile_row [expr {min($tile_rows - 1, int(($y - $core_bottom) / $tile_height))}]
    set distance [expr {hypot($x - $core_left - ($column + 0.5) * $tile_width, $y - $core_bottom - ($tile_row + 0.5) * $tile_height)}]
    set tile [list $tile_row $column]
    if {![dict exists $nearest $tile] || $distance < [lindex [dict get $nearest $tile] 0]} {
        dict set nearest $tile [list $distance $x $y]
    }
}
set points {}
foreach tile [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $nearest]]] {
    lassign [dict get $nearest $tile] distance x y
    lappend points [list $x $y]
}

proc spare_farthest {samples points} {
    set worst -1.0
    set where {}
    foreach {x y} $samples {
        set best 1e12
        foreach point $points {
            lassign $point px py
            set distance [expr {hypot($x - $px, $y - $py)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        if {$best > $worst} {
            set worst $best
            set where [list $x $y]
        }
    }
    return [list $worst $where]
}

# The points are planned to a reach shorter by the spread of a cluster, and the placed clusters are
# held to the full reach. Free area that the tiles' points leave too far away, as in narrow bands
# between macros, gets a cluster of its own at its farthest point.
set planned [expr {$spare_reach - $spare_spread}]
set distances [lrepeat [expr {[llength $samples] / 2}] 1e12]
set pending $points
while {1} {
    foreach point $pending {
        lassign $point px py
        set index 0
        foreach {x y} $samples {
            set distance [expr {hypot($x - $px, $y - $py)}]
            if {$distance < [lindex $distances $index]} {
                lset distances $index $distance
            }
            incr index
        }
    }
    set worst [tcl::mathfunc::max {*}$distances]
    if {$worst <= $planned} {
        break
    }
    set index [lsearch -exact -real $distances $worst]
    set pending [list [lrange $samples [expr {2 * $index}] [expr {2 * $index + 1}]]]
    lappend points [lindex $pending 0]
}

# Where the reach of several points overlaps, as along the bands between macros, a point whose free
# area lies within the planned reach of others is dropped, those that cover least alone first.
set counts [lrepeat [llength $distances] 0]
set covered {}
foreach point $points {
    lassign $point px py
    set indices {}
    set index 0
    foreach {x y} $samples {
        if {hypot($x - $px, $y - $py) <= $planned} {
            lappend indices $index
            lset counts $index [expr {[lindex $counts $index] + 1}]
        }
        incr index
    }
    lappend covered $indices
}
set order {}
set position 0
foreach indices $covered {
    set alone 0
    foreach index $indices {
        if {[lindex $counts $index] == 1} {
            incr alone
        }
    }
    lappend order [list $alone $position]
    incr position
}
set dropped {}
foreach entry [lsort -integer -index 0 $order] {
    set position [lindex $entry 1]
    set needed 0
    foreach index [lindex $covered $position] {
        if {[lindex $counts $index] < 2} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        foreach index [lindex $covered $position] {
            lset counts $index [expr {[lindex $counts $index] - 1}]
        }
        lappend dropped $position
    }
}
set kept {}
set position 0
foreach point $points {
    if {$position ni $dropped} {
        lappend kept $point
    }
    incr position
}
set points $kept

# CLOCK LEAVES
# Sign-off's constrained check wants a clock at every register, so each spare flop takes its clock
# from a leaf net of the tree. Only leaves that reach the clock port through buffers and an even
# number of inverters count, so that no clock gate holds a spare flop.
set leaves {}
set queue [list [list [[$block findBTerm $spare_clock] getNet] 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|buf|clkinv|inv)_} $master -> kind]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ [string match *inv $kind]}]]
                }
            }
        } elseif {[regexp {__s?df} $master]} {
            incr sinks
        }
    }
    if {$sinks && !$inverted} {
        set sink_points {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                lappend sink_points [list [expr {$sink_x / $units}] [expr {$sink_y / $units}]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $sink_points]
            }
        }
    }
}
if {![llength $leaves]} {
    error "spares: no leaf net of $spare_clock clocks a register"
}

# A spare flop adds load to its leaf and delays that leaf's clock. A leaf qualifies only where its
# registers keep 1 ns of setup slack at their outputs and 0.1 ns of hold slack at their inputs, by
# the placement estimate, so that no critical path pays for the spares.
estimate_parasitics -placement
set leaf_slack [dict create]
proc spare_leaf_qualifies {net} {
    upvar leaf_slack leaf_slack
    if {[dict exists $leaf_slack $net]} {
        return [dict get $leaf_slack $net]
    }
    set qualifies 1
    foreach iterm [$net getITerms] {
        set register [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {__s?df} [[$register getMaster] getName]]} {
            continue
        }
        foreach register_term [$register getITerms] {
            set mterm [$register_term getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins [$register getName]/[$mterm getName]]
            if {[$mterm getIoType] eq "OUTPUT" && [get_property $pin slack_max] < 1.0} {
                set qualifies 0
            } elseif {[$mterm getIoType] eq "INPUT" && [get_property $pin slack_min] < 0.1} {
                set qualifies 0
            }
        }
    }
    dict set leaf_slack $net $qualifies
    return $qualifies
}

# CLUSTERS
# Every other input of a spare is held low by a tie cell, which keeps a site free on each side as
# the kit's npc.2 rule needs. Outputs stay open.
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $units}]
set cluster_width 30.0

set cluster 0
set clusters {}
set clock_buffers {}
set clocked_on_slack 0
set spare_flops 0
foreach point $points {
    lassign $point x y
    set gates {}
    foreach {master_name count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        regsub {^sky130_fd_sc_hd__} $master_name {} kind
        regsub {_[0-9]+$} $kind {} kind
        for {set index 0} {$index < $count} {incr index} {
            lappend gates [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
        }
    }

    set inputs {}
    set clocks {}
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {[$mterm getSigType] eq "CLOCK"} {
                lappend clocks $iterm
            } elseif {[$mterm getSigType] eq "SIGNAL"} {
                lappend inputs $iterm
            }
        }
    }

    # One flop on each of the nearest leaves that qualify, so that no leaf takes more than one load
    # of a cluster. Among the nearest 32, qualifying leaves come first. Where the level sets a clock
    # buffer, leaves count by their nearest register, and the cluster's flops hang on one buffer
    # beside that register: at the top, where registers lie far apart, the flops' own wires on the
    # leaves broke the clock slew limit at 146 pins.
    set nearby {}
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y sink_points
        if {$spare_clock_buffer eq {}} {
            lappend nearby [list [expr {hypot($leaf_x - $x, $leaf_y - $y)}] $net]
            continue
        }
        set best {}
        foreach sink $sink_points {
            lassign $sink sink_x sink_y
            set reach [expr {hypot($sink_x - $x, $sink_y - $y)}]
            if {$best eq {} || $reach < [lindex $best 0]} {
                set best [list $reach $net $sink_x $sink_y]
            }
        }
        lappend nearby $best
    }
    set nearby [lsort -real -index 0 $nearby]
    set first {}
    set later {}
    foreach entry [lrange $nearby 0 31] {
        if {[spare_leaf_qualifies [lindex $entry 1]]} {
            lappend first [lindex $entry 1]
        } else {
            lappend later [lindex $entry 1]
        }
    }
    set choice [concat $first $later]
    incr spare_flops [llength $clocks]
    if {$spare_clock_buffer ne {} && [llength $clocks]} {
        set leaf [lindex $choice 0]
        foreach entry $nearby {
            if {[lindex $entry 1] eq $leaf} {
                lassign $entry reach leaf sink_x sink_y
                break
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $spare_clock_buffer] clock_spare_$cluster]
        [$buffer findITerm A] connect $leaf
        set clock_net [odb::dbNet_create $block clock_spare_${cluster}_net]
        $clock_net setSigType CLOCK
        foreach output [$buffer getITerms] {
            if {[$output isOutputSignal]} {
                $output connect $clock_net
            }
        }
        $buffer setLocation [expr {round($sink_x * $units)}] [expr {round($sink_y * $units)}]
        $buffer setPlacementStatus PLACED
        lappend clock_buffers $buffer

        # A cluster farther than the reach from that register gets a second buffer of its own, since
        # one buffer over 600 um of wire left the flops' clock slew at 0.20 ns at tt.
        if {$reach > $spare_reach} {
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $spare_clock_buffer] clock_spare_${cluster}_far]
            [$repeater findITerm A] connect $clock_net
            set clock_net [odb::dbNet_create $block clock_spare_${cluster}_far_net]
            $clock_net setSigType CLOCK
            foreach output [$repeater getITerms] {
                if {[$output isOutputSignal]} {
                    $output connect $clock_net
                }
            }
            $repeater setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
            $repeater setPlacementStatus PLACED
            lappend clock_buffers $repeater
        }
        foreach iterm $clocks {
            $iterm connect $clock_net
        }
        if {[llength $first]} {
            incr clocked_on_slack [llength $clocks]
        }
    } else {
        set index 0
        foreach iterm $clocks {
            $iterm connect [lindex $choice [expr {$index % [llength $choice]}]]
            if {$index < [llength $first]} {
                incr clocked_on_slack
            }
            incr index
        }
    }

    # Each tie leads the gates that it holds, so that the group starts out side by side.
    set order {}
    set ties 0
    for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_loads} {
        set tie [odb::dbInst_create $block $tie_master spare_${cluster}_conb_$ties]
        set net [odb::dbNet_create $block spare_${cluster}_tie_$ties]
        [$tie findITerm LO] connect $net
        lappend order $tie
        foreach iterm [lrange $inputs $start [expr {$start + $spare_tie_loads - 1}]] {
            $iterm connect $net
            set gate [$iterm getInst]
            if {$gate ni $order} {
                lappend order $gate
            }
        }
        incr ties
    }

    # Start places: a block 30 um wide around the point, row on row, which legalization spreads.
    set cursor 0.0
    set level 0
    foreach inst $order {
        set width [expr {[[$inst getMaster] getWidth] / $units}]
        if {$cursor + $width > $cluster_width} {
            set cursor 0.0
            incr level
        }
        set offset [expr {($level % 2 ? -1 : 1) * (($level + 1) / 2) * $row_height}]
        $inst setLocation [expr {round(($x - $cluster_width / 2 + $cursor) * $units)}] [expr {round(($y + $offset) * $units)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $width}]
    }
    lappend clusters [list $cluster $order]
    incr cluster
}
global_connect

# PLACEMENT
# Every cell that was there is locked while the spares are legalized, so none of them moves, and
# is set back to PLACED after.
set locked {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] && $inst ni $clock_buffers && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The check pads the spare ties alone, since release 1.0's top holds two places where its timing
# ECO left a cell and a tie cell side by side (at load_slew5254 and u_table_b.u_sram_6321).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set_placement_padding -instances [get_cells spare_*_conb_*] -left 1 -right 1
check_placement -verbose
set_dont_touch [get_cells spare_*]

# REPORT
# Each cluster's place is the mean of its cells' centres.
set logic 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
        incr logic
    }
}
set report [open $::env(STAGE_DIR)/spares.txt w]
puts $report [format "%-8s %10s %10s  %s" cluster x_um y_um cells]
set gate_count 0
set tie_count 0
set centres {}
foreach entry $clusters {
    lassign $entry cluster order
    set sum_x 0.0
    set sum_y 0.0
    set kinds [dict create]
    foreach inst $order {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set master [[$inst getMaster] getName]
        dict incr kinds [regsub {^sky130_fd_sc_hd__} $master {}]
        if {$master eq "sky130_fd_sc_hd__conb_1"} {
            incr tie_count
        } else {
            incr gate_count
        }
    }
    set centre [list [expr {$sum_x / [llength $order]}] [expr {$sum_y / [llength $order]}]]
    lappend centres $centre
    set cells {}
    dict for {kind count} $kinds {
        lappend cells "$count $kind"
    }
    puts $report [format "%-8s %10.1f %10.1f  %s" spare_$cluster {*}$centre [join $cells ", "]]
}

lassign [spare_farthest $samples $centres] worst where
set share [expr {100.0 * $gate_count / $logic}]
set summary [format "spares: %d clusters on a %d x %d grid of %.1f x %.1f um tiles, %d gates (%.2f%% of %d logic cells) and %d ties; free area at most %.1f um from a cluster" \
    [llength $clusters] $columns $tile_rows $tile_width $tile_height $gate_count $share $logic $tie_count $worst]
set clocking [format "spares: %d of %d spare flops on leaves of %s with slack to spare" \
    $clocked_on_slack $spare_flops $spare_clock]
puts $report $summary
puts $report $clocking
close $report
puts $summary
puts $clocking
if {$worst > $spare_reach} {
    error "spares: free area at ([format %.1f [lindex $where 0]], [format %.1f [lindex $where 1]]) um lies [format %.1f $worst] um from the nearest cluster, over $spare_reach um"
}
