source flow/common/load.tcl

set results $::env(STAGE_DIR)
set design $::env(DESIGN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PINS
# The abstract writer gives every pin with its antenna figures. Its obstructions are replaced below.
set pins_lef $results/$design.pins.lef
write_abstract_lef -bloat_occupied_layers $pins_lef

# SUPPLY PIN SHAPES
set supply_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend supply_boxes [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {[dict size $supply_boxes] == 0} {
    error "hand-off LEF: the design has no supply pins"
}

# A rectangle less the parts that others cover, as rectangles.
proc subtract {rect cuts} {
    set pieces [list $rect]
    foreach cut $cuts {
        lassign $cut cx1 cy1 cx2 cy2
        set kept {}
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
                lappend kept $piece
                continue
            }
            if {$cx1 > $x1} { lappend kept [list $x1 $y1 $cx1 $y2] }
            if {$cx2 < $x2} { lappend kept [list $cx2 $y1 $x2 $y2] }
            set mx1 [expr {max($x1, $cx1)}]
            set mx2 [expr {min($x2, $cx2)}]
            if {$cy1 > $y1} { lappend kept [list $mx1 $y1 $mx2 $cy1] }
            if {$cy2 < $y2} { lappend kept [list $mx1 $cy2 $mx2 $y2] }
        }
        set pieces $kept
    }
    return $pieces
}

# OBSTRUCTIONS
# Every layer up to the top routing layer is closed over the whole outline. A layer above it holds only
# the grid, so it is closed just where the grid has metal outside the pins; a blanket there would cover
# the supply pins that the chip's grid must reach.
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_level [$block getMaxRoutingLayer]

set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {[$layer getRoutingLevel] <= $top_level} {
        dict set obstructions $name [list $outline]
        continue
    }
    set pins [expr {[dict exists $supply_boxes $name] ? [dict get $supply_boxes $name] : {}}]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $name} {
                    continue
                }
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                foreach piece [subtract $rect $pins] {
                    dict lappend obstructions $name $piece
                }
            }
        }
    }
}

# LEF
set handle [open $pins_lef]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $design\n" $text]
if {$start < 0 || $end < 0} {
    error "hand-off LEF: no obstruction section in $pins_lef"
}

set lines {}
lappend lines "  OBS"
dict for {name rects} $obstructions {
    lappend lines "    LAYER $name ;"
    foreach rect $rects {
        lappend lines "     RECT  [join [lmap value $rect {ord::dbu_to_microns $value}]] ;"
    }
}
lappend lines "  END"

set handle [open $results/$design.lef w]
puts -nonewline $handle "[string range $text 0 $start][join $lines "\n"][string range $text $end end]"
close $handle
file delete $pins_lef
puts "hand-off LEF: [join [dict keys $obstructions]] obstructed, supply pins on [join [dict keys $supply_boxes]]"
