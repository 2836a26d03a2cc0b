proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "bus plan: $name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file isfile $path]} {
        error "bus plan: missing $path"
    }
    return $path
}

set step [need STEP]
set repeater_pattern {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)}

# NETS AND CHAINS
proc microns {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc is_repeater {inst} {
    return [regexp $::repeater_pattern [[$inst getMaster] getName]]
}

proc signal_iterm {inst io} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $io} {
            return $iterm
        }
    }
    error "bus plan: [$inst getName] has no $io pin"
}

# Sinks of a net other than its driver and the port diodes.
proc net_sinks {net driver} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lappend sinks $iterm
    }
    return $sinks
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }
    return [lsort -unique $layers]
}

proc wire_length {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

proc place_of {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Names without the escapes of the database, for reports and for matching the timer's names.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc term_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# A chain from a driving pin through repeaters to the first pin that is not a repeater's. It stops
# where a net fans out to more than one sink, so a branching net ends the chain at its first sink.
proc chain_forward {start net} {
    set nets {}
    set repeaters {}
    set driver $start
    while {1} {
        lappend nets $net
        set sinks [net_sinks $net $driver]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks $bterm
            }
        }
        if {[llength $sinks] == 0} {
            error "bus plan: [$net getName] from [term_name $start] has no sink"
        }
        set sink [lindex $sinks 0]
        if {[llength $sinks] > 1 || [string match *dbBTerm* $sink] || ![is_repeater [$sink getInst]]} {
            return [dict create start $start end $sink nets $nets repeaters $repeaters fanout [llength $sinks]]
        }
        lappend repeaters [$sink getInst]
        set driver [signal_iterm [$sink getInst] OUTPUT]
        set net [$driver getNet]
    }
}

# The same chain traced back from its last pin to the first driver that is not a repeater.
proc chain_back {end} {
    set net [$end getNet]
    set nets {}
    set repeaters {}
    while {1} {
        set nets [linsert $nets 0 $net]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "bus plan: [$net getName] into [term_name $end] has no driver"
        }
        if {[string match *dbBTerm* $driver] || ![is_repeater [$driver getInst]]} {
            return [dict create start $driver end $end nets $nets repeaters $repeaters fanout 1]
        }
        set repeaters [linsert $repeaters 0 [$driver getInst]]
        set net [[signal_iterm [$driver getInst] INPUT] getNet]
    }
}

# One line of figures for a chain: length, repeaters and their cells, mean spacing, layers and the
# y of both ends.
proc chain_figures {chain} {
    set length 0
    set layers {}
    foreach net [dict get $chain nets] {
        incr length [wire_length $net]
        lappend layers {*}[wire_layers $net]
    }
    set points [list [place_of [dict get $chain start]]]
    set cells {}
    foreach inst [dict get $chain repeaters] {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend cells [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    }
    lappend points [place_of [dict get $chain end]]
    set spans {}
    foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
        lappend spans [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
    }
    set spacing [expr {[llength $cells] ? [microns [expr {[tcl::mathop::+ {*}$spans] / double([llength $spans])}]] : "-"}]
    return [list length [microns $length] repeaters [llength $cells] cells [join [lsort $cells] ,] spacing $spacing \
        layers [join [lsort -unique $layers] ,] y_start [microns [lindex $points 0 1]] y_end [microns [lindex $points end 1]] \
        start [plain [term_name [dict get $chain start]]] end [plain [term_name [dict get $chain end]]]]
}

proc write_lines {path lines} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts $handle [join $lines "\n"]
    close $handle
}

# ENGINE STEP
# The engine's final DEF: each station's register, its place in the engine, and the run from the
# west pins to the station and from the station to the east pins.
if {$step eq "engine"} {
    read_lef [need_file [need TECH_LEF]]
    read_lef [need_file [need CELL_LEF]]
    read_def [need_file [need ENGINE_DEF]]
    set block [ord::get_db_block]
    set lines {}
    lappend lines "engine_size [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]"

    foreach {bus valid} {window win_out_valid result res_out_valid} {
        set port [$block findBTerm $valid]
        if {$port eq "NULL"} {
            error "bus plan: the engine has no port $valid"
        }
        set flop [[dict get [chain_back $port] start] getInst]
        if {![[$flop getMaster] isSequential]} {
            error "bus plan: $valid is driven by [$flop getName], not a register"
        }
        set box [$flop getBBox]
        lappend lines "station $bus [plain [$flop getName]] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }

    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(win|res)_(in|out)_} $name -> bus side]} {
            continue
        }
        if {$side eq "out"} {
            set chain [chain_back $bterm]
        } else {
            set chain [chain_forward $bterm [$bterm getNet]]
        }
        lappend lines "section $bus $side $name [chain_figures $chain]"
    }
    write_lines [need RESULT] $lines
    puts "bus plan: engine sections written to $::env(RESULT)"
    exit 0
}

# TOP STEP
# The top's final database with one corner's routed parasitics. Every hop is traced pin by pin from
# its source to its sink, and each sink's worst path at this corner gives the hop's delay and slack.
if {$step eq "top"} {
    set corner [need CORNER]
    set ::env(CORNERS) $corner
    source flow/common/platform.tcl
    read_db [need_file [need INPUT_DB]]
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc [need_file [need SDC_FILE]]
    read_spef [need_file [need SPEF]]
    set_propagated_clock [all_clocks]
    set delay_type [dict get {ss_100C_1v60 max tt_025C_1v80 max ff_n40C_1v95 min} $corner]

    set block [ord::get_db_block]
    set lines {}

    # Engines from west to east
    set engines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^u_engine} [$inst getName]]} {
            lappend engines [list [[$inst getBBox] xMin] $inst]
        }
    }
    set engines [lmap pair [lsort -integer -index 0 $engines] {lindex $pair 1}]
    if {[llength $engines] < 2} {
        error "bus plan: [llength $engines] engines found"
    }
    foreach inst $engines {
        lassign [$inst getLocation] x y
        lappend lines "engine [$inst getName] [microns $x] [microns $y] [$inst getOrient]"
    }

    # Hops as lists of chains
    set hops {}
    set last [expr {[llength $engines] - 1}]
    set first_engine [lindex $engines 0]
    foreach iterm [$first_engine getITerms] {
        if {[regexp {^win_in_} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend hops dispatch [chain_back $iterm]
        }
    }
    for {set index 0} {$index <= $last} {incr index} {
        set engine [lindex $engines $index]
        foreach iterm [$engine getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![regexp {^(win|res)_out_} $pin -> bus] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {$index == $last && $bus eq "win"} {
                continue
            }
            set chain [chain_forward $iterm [$iterm getNet]]
            if {$index < $last} {
                dict lappend hops "${bus}_$index" $chain
            } elseif {$bus eq "res"} {
                dict lappend hops collect $chain
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[regexp {^seg_} [$bterm getName]]} {
            dict lappend hops output [chain_back $bterm]
        }
    }

    # Dispatcher and collector stations
    foreach {station term} [list dispatcher [$first_engine findITerm win_in_valid] collector [$block findBTerm seg_valid]] {
        set flop [[dict get [chain_back $term] start] getInst]
        if {![[$flop getMaster] isSequential]} {
            error "bus plan: [term_name $term] is driven by [$flop getName], not a register"
        }
        set box [$flop getBBox]
        lappend lines "station $station [plain [$flop getName]] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]"
    }

    # Figures and timing, bit by bit
    dict for {hop chains} $hops {
        foreach chain $chains {
            set start [dict get $chain start]
            set end [dict get $chain end]
            set figures [chain_figures $chain]
            set start_pin [get_pins -quiet [term_name $start]]
            if {$start_pin eq ""} {
                set start_pin [get_ports [term_name $start]]
            }
            if {[string match *dbBTerm* $end]} {
                set to [list -to [get_ports [term_name $end]]]
            } else {
                set to [list -through [get_pins [term_name $end]]]
            }
            set paths [find_timing_paths -through $start_pin {*}$to -path_delay $delay_type -group_path_count 1]
            if {[llength $paths] == 0} {
                error "bus plan: no $delay_type path from [term_name $start] to [term_name $end] at $corner"
            }
            set path [lindex $paths 0]
            set arrivals {}
            foreach point [get_property $path points] {
                dict set arrivals [plain [get_full_name [get_property $point pin]]] [get_property $point arrival]
            }
            foreach name [list [plain [term_name $start]] [plain [term_name $end]]] {
                if {![dict exists $arrivals $name]} {
                    error "bus plan: the worst path through [term_name $end] at $corner misses $name"
                }
            }
            set end_arrival [dict get $arrivals [plain [term_name $end]]]
            set between [expr {$end_arrival - [dict get $arrivals [plain [term_name $start]]]}]

            # The path delay counts from the clock pin of the launching register or engine, so an engine's
            # clock-to-output is in it. Every bus register takes the rising edge, whose arrival is read.
            if {[string match *dbBTerm* $start]} {
                error "bus plan: [term_name $start] is a port, not a register"
            }
            set launch [get_cells [plain [file dirname [term_name $start]]]]
            set clock_pins [lsearch -all -inline -not [lmap pin [get_pins -of_objects $launch] \
                {expr {[get_property $pin is_clock] ? $pin : ""}}] {}]
            if {[llength $clock_pins] != 1} {
                error "bus plan: [get_full_name $launch] has [llength $clock_pins] clock pins"
            }
            set delay [expr {$end_arrival - [get_property [lindex $clock_pins 0] arrival_${delay_type}_rise]}]
            lappend lines "hop $hop $figures delay [format %.3f $delay] between [format %.3f $between] \
                slack [format %.3f [get_property $path slack]] endpoint [plain [get_full_name [get_property $path endpoint]]]"
        }
    }
    write_lines [need RESULT] $lines
    puts "bus plan: [dict size $hops] hops at $corner written to $::env(RESULT)"
    exit 0
}

# REPORT STEP
# Tables for the bus plan notes. A hop's length adds, bit by bit, the run inside the engine that
# launches it and the run inside the engine that captures it to the wire at the top.
proc read_records {path} {
    set records {}
    set handle [open [need_file $path]]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[catch {llength $line}] || [llength $line] < 2} {
            close $handle
            error "bus plan: cannot read '$line' in $path"
        }
        lappend records $line
    }
    close $handle
    return $records
}

proc numbers {records key} {
    set values {}
    foreach record $records {
        if {[string is double -strict [dict get $record $key]]} {
            lappend values [dict get $record $key]
        }
    }
    return $values
}

proc span {values {digits 1}} {
    if {[llength $values] == 0} {
        return "-"
    }
    set low [format %.${digits}f [tcl::mathfunc::min {*}$values]]
    set high [format %.${digits}f [tcl::mathfunc::max {*}$values]]
    return [expr {$low eq $high ? $low : "$low to $high"}]
}

proc repeaters {records} {
    set counts {}
    foreach record $records {
        foreach cell [split [dict get $record cells] ,] {
            if {$cell ne ""} {
                dict incr counts $cell
            }
        }
    }
    if {[dict size $counts] == 0} {
        return none
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set cells [lmap pair [lsort -integer -decreasing -index 1 [lmap {cell count} $counts {list $cell $count}]] {
        expr {"[lindex $pair 1] [lindex $pair 0]"}
    }]
    set text "$total ([span [numbers $records repeaters] 0] a bit): [join [lrange $cells 0 2] {, }]"
    if {[llength $cells] > 3} {
        set others [llength [lrange $cells 3 end]]
        append text ", $others other [expr {$others == 1 ? "kind" : "kinds"}]"
    }
    set spacing [numbers $records spacing]
    if {[llength $spacing]} {
        append text [format "; spacing %.0f um on average" [expr {[tcl::mathop::+ {*}$spacing] / [llength $spacing]}]]
    }
    return $text
}

proc layers {records} {
    set layers {}
    foreach record $records {
        lappend layers {*}[split [dict get $record layers] ,]
    }
    set layers [lsort -unique [lsearch -all -inline -not $layers {}]]
    return [expr {[llength $layers] ? [join $layers {, }] : "none"}]
}

if {$step ne "report"} {
    error "bus plan: unknown step $step"
}

set stations {}
set sections {}
foreach record [read_records [need ENGINE_RESULT]] {
    switch [lindex $record 0] {
        engine_size {
            lassign [lrange $record 1 2] engine_width engine_height
        }
        station {
            dict set stations [lindex $record 1] [lrange $record 2 4]
        }
        section {
            dict set sections [lindex $record 3] [lrange $record 4 end]
        }
    }
}
if {![info exists engine_width] || [dict size $sections] == 0} {
    error "bus plan: the engine result has no size or no sections"
}

set engines {}
set setup {}
foreach record [read_records [need SETUP_RESULT]] {
    switch [lindex $record 0] {
        engine {
            lappend engines [lrange $record 1 4]
        }
        station {
            dict set stations [lindex $record 1] [lrange $record 2 4]
        }
        hop {
            dict lappend setup [lindex $record 1] [lrange $record 2 end]
        }
    }
}
set hold {}
foreach record [read_records [need HOLD_RESULT]] {
    if {[lindex $record 0] eq "hop"} {
        dict lappend hold [lindex $record 1] [lrange $record 2 end]
    }
}

# STATIONS
proc top_place {engine x y} {
    lassign $engine name origin_x origin_y orient
    switch $orient {
        R0 { set point [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
        MX { set point [list [expr {$origin_x + $x}] [expr {$origin_y + $::engine_height - $y}]] }
        MY { set point [list [expr {$origin_x + $::engine_width - $x}] [expr {$origin_y + $y}]] }
        R180 { set point [list [expr {$origin_x + $::engine_width - $x}] [expr {$origin_y + $::engine_height - $y}]] }
        default { error "bus plan: $name has orientation $orient" }
    }
    return [format "%.1f, %.1f" {*}$point]
}

set out {}
lappend out ".. list-table::" "   :header-rows: 1" "" "   * - Station" "     - Register" "     - Placed at x, y (um)"
foreach {station label} {dispatcher dispatcher window "window station" result "result station" collector collector} {
    if {![dict exists $stations $station]} {
        error "bus plan: no $station station"
    }
    lassign [dict get $stations $station] flop x y
    if {$station in {window result}} {
        set place [join [lmap engine $engines {expr {"[lindex $engine 0] [top_place $engine $x $y]"}}] {; }]
    } else {
        set place [format "%.1f, %.1f" $x $y]
    }
    lappend out "   * - $label" "     - ``$flop``" "     - $place"
}

# HOPS
set order [list dispatch]
set names [dict create dispatch "dispatcher to [lindex $engines 0 0]"]
foreach bus {win res} label {window result} {
    for {set index 0} {$index < [llength $engines] - 1} {incr index} {
        lappend order ${bus}_$index
        dict set names ${bus}_$index "$label, [lindex $engines $index 0] to [lindex $engines [expr {$index + 1}] 0]"
    }
}
lappend order collect output
dict set names collect "[lindex $engines end 0] to the collector"
dict set names output "collector to the seg_* pins"

# The engine sections that a hop's bit passes through, by the pins at both ends of its top wire.
proc inside {record} {
    global sections
    set found {}
    foreach end {start end} {
        set pin [file tail [dict get $record $end]]
        if {[regexp {^u_engine} [dict get $record $end]] && [dict exists $sections $pin]} {
            lappend found [dict get $sections $pin]
        }
    }
    return $found
}

lappend out "" ".. list-table::" "   :header-rows: 1" "" "   * - Hop" "     - Bits" "     - Wire at the top (um)" \
    "     - Wire in all, longest bit (um)" "     - Repeaters at the top" "     - Repeaters in the engines" \
    "     - Layers at the top" "     - Layers in the engines" "     - Track y (um)"
foreach hop $order {
    if {![dict exists $setup $hop] || ![dict exists $hold $hop]} {
        error "bus plan: hop $hop is missing at one corner"
    }
    set records [dict get $setup $hop]
    set totals {}
    set engine_records {}
    foreach record $records {
        set total [dict get $record length]
        foreach section [inside $record] {
            set total [expr {$total + [dict get $section length]}]
            lappend engine_records $section
        }
        lappend totals $total
    }
    set engine_layers [expr {[llength $engine_records] ? [layers $engine_records] : "-"}]
    set engine_repeaters [expr {[llength $engine_records] ? [repeaters $engine_records] : "-"}]
    lappend out "   * - [dict get $names $hop]" "     - [llength $records]" "     - [span [numbers $records length]]" \
        "     - [format %.1f [tcl::mathfunc::max {*}$totals]]" "     - [repeaters $records]" "     - $engine_repeaters" \
        "     - [layers $records]" "     - $engine_layers" "     - [span [numbers $records y_end]]"
}

# TIMING
lappend out "" ".. list-table::" "   :header-rows: 1" "" "   * - Hop" "     - Setup at ss, path delay (ns)" \
    "     - of it between the pins (ns)" "     - Setup slack (ns)" "     - Hold at ff, path delay (ns)" \
    "     - Hold slack (ns)"
foreach hop $order {
    set late [dict get $setup $hop]
    set early [dict get $hold $hop]
    lappend out "   * - [dict get $names $hop]" \
        "     - [format %.3f [tcl::mathfunc::max {*}[numbers $late delay]]]" \
        "     - [format %.3f [tcl::mathfunc::max {*}[numbers $late between]]]" \
        "     - [format %.3f [tcl::mathfunc::min {*}[numbers $late slack]]]" \
        "     - [format %.3f [tcl::mathfunc::min {*}[numbers $early delay]]]" \
        "     - [format %.3f [tcl::mathfunc::min {*}[numbers $early slack]]]"
}

write_lines [need REPORT] $out
puts [join $out "\n"]
