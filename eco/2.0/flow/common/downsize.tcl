# DOWNSIZING
# The setup repair sizes cells up along the worst paths and leaves the rest as synthesis chose them,
# often at drive 2 or 4 where the slack is many times the margin. Each cell whose output keeps more
# than the margin by a guard takes the next smaller drive of its kind, most slack first, and goes back
# where its output's slack falls under the margin or the slew at its loads over the limit. Clock cells,
# port buffers, held cells and the drivers of macro pins keep their size: two inverters downsized on
# SRAM data inputs of the first such top left 0.78 ns of slew there at sign-off, over the 0.75 ns limit.
proc cell_family {name} {
    if {[regexp {^(.*)_(\d+)$} $name -> family drive]} {
        return [list $family $drive]
    }
    return {}
}

proc smaller_cells {} {
    global downsize_dont_use
    set families [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[$master getType] ne "CORE" || [llength [cell_family $name]] == 0} {
                continue
            }
            set barred 0
            foreach pattern $downsize_dont_use {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {$barred || [llength [get_lib_cells -quiet */$name]] == 0} {
                continue
            }
            lassign [cell_family $name] family drive
            dict lappend families $family [list $drive $master]
        }
    }
    set next [dict create]
    dict for {family sizes} $families {
        set sizes [lsort -integer -index 0 $sizes]
        for {set index 1} {$index < [llength $sizes]} {incr index} {
            dict set next [[lindex $sizes $index 1] getName] [lindex $sizes [expr {$index - 1}] 1]
        }
    }
    return $next
}

# Worst setup slack over a cell's outputs, and slowest slew at the pins that they drive
proc output_timing {inst} {
    set slack inf
    set slew 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $pin_slack]} {
            set slack [expr {min($slack, $pin_slack)}]
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} {
                set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
    }
    return [list $slack $slew]
}

# Cells between a register and the pins of a hardened block or a macro. The timer sees a block's own
# short clock-to-output there, while the block's port budgets hold the outside part of each path: a
# downsized top let engine 3's res_out take 9.03 ns against its budget of 7.125 ns.
proc block_path_cells {} {
    set found [dict create]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                mark_cone $net forward found
            } else {
                mark_cone $net backward found
            }
        }
    }
    return $found
}

proc mark_cone {net direction found_name} {
    upvar $found_name found
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] != ($direction eq "backward")} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [dict exists $found [$inst getName]]} {
                continue
            }
            dict set found [$inst getName] 1
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && [$other isOutputSignal] == ($direction eq "forward")
                        && [$next getSigType] ni {POWER GROUND CLOCK}} {
                    lappend nets $next
                }
            }
        }
    }
}

proc downsize_cells {margin guard slew_limit} {
    global downsize_dont_use
    set downsize_dont_use $::env(DONT_USE)
    set next [smaller_cells]
    set block [ord::get_db_block]
    set kept_paths [block_path_cells]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $next [$master getName]] || [$inst isFixed] || [$inst isDoNotTouch]
                || [dict exists $kept_paths [$inst getName]]} {
            continue
        }
        if {[regexp {__(s?dlclkp|clkbuf|clkinv|clkdly)} [$master getName]]} {
            continue
        }
        set kept_size 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[llength [$net getBTerms]] > 0 || ([$net getSigType] eq "CLOCK" && [$iterm isOutputSignal])} {
                set kept_size 1
            }
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isBlock]} {
                        set kept_size 1
                    }
                }
            }
        }
        if {$kept_size} {
            continue
        }
        set slack [lindex [output_timing $inst] 0]
        if {$slack > $margin + $guard} {
            lappend candidates [list $slack $inst]
        }
    }
    set kept 0
    set undone 0
    foreach pair [lsort -real -decreasing -index 0 $candidates] {
        set inst [lindex $pair 1]
        while {[dict exists $next [[$inst getMaster] getName]]} {
            set master [$inst getMaster]
            $inst swapMaster [dict get $next [$master getName]]
            lassign [output_timing $inst] slack slew
            if {$slack < $margin || $slew > $slew_limit} {
                $inst swapMaster $master
                incr undone
                break
            }
            incr kept
        }
    }
    puts "downsizing: [dict size $kept_paths] cells on block paths kept, [llength $candidates] cells over [format %.2f [expr {$margin + $guard}]] ns of slack, $kept steps down kept, $undone undone"
}
