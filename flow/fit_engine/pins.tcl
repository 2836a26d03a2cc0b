set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# SORT THE PORTS
# Window and result buses cross the engine from west to east. Bit i of an input and bit i of its output
# take one key, so both land on one track and the wires across the channels run straight.
set passing {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(win|res)_(in|out)_([a-z_]+)(?:\[([0-9]+)\])?$} $name -> bus side field bit]} {
        if {$bit eq ""} {
            set bit 0
        }
        dict set passing $side [list $bus $field $bit] $name
    } else {
        lappend north $name
    }
}

set keys [lsort -dictionary [dict keys [dict get $passing in]]]
if {$keys ne [lsort -dictionary [dict keys [dict get $passing out]]]} {
    error "pins: the west and east buses differ"
}

# WEST AND EAST
set track 0.68
set first_track 0.34
set count [llength $keys]
set step [expr {min(4, int(($die_height - 20.0) / $track / $count))}]
if {$step < 1} {
    error "pins: $count bus pins do not fit the west edge"
}
set start [expr {int(($die_height - $count * $step * $track) / 2.0 / $track)}]

set index 0
foreach key $keys {
    set y [expr {$first_track + ($start + $index * $step) * $track}]
    place_pin -pin_name [dict get $passing in $key] -layer $pin_layer_feedthrough -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [dict get $passing out $key] -layer $pin_layer_feedthrough -location [list $die_width $y] -force_to_die_boundary
    incr index
}

# NORTH
set track 0.46
set first_track 0.23
set north [lsort -dictionary $north]
set count [llength $north]
set step [expr {min(8, int(($die_width - 20.0) / $track / $count))}]
set start [expr {int(($die_width - $count * $step * $track) / 2.0 / $track)}]

set index 0
foreach name $north {
    set x [expr {$first_track + ($start + $index * $step) * $track}]
    place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] -force_to_die_boundary
    incr index
}
