source flow/common/load.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set reports $::env(STAGE_DIR)

# CHOICE
# A spare buffer goes ahead of one load of a net with slack to spare: the load nearest to any spare
# buffer among data pins whose net keeps another load, with 5 ns of setup and 0.5 ns of hold slack
# by the placement estimate. Clock, scan and reset pins are left alone.
estimate_parasitics -placement
set buffers {}
foreach inst [$block getInsts] {
    if {[string match spare_*_buf_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend buffers [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
}
if {![llength $buffers]} {
    error "trial: the layout has no spare buffer"
}

set candidates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    foreach entry $buffers {
        lassign $entry buffer buffer_x buffer_y
        set distance [expr {hypot($x - $buffer_x, $y - $buffer_y)}]
        if {$distance < 25.0} {
            lappend candidates [list $distance $inst $buffer]
        }
    }
}

set choice {}
foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance inst buffer
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || $net eq "NULL"
            || [$mterm getName] in {SCD SCE RESET_B SET_B} || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] < 3} {
            continue
        }
        set pin [get_pins [$inst getName]/[$mterm getName]]
        if {[get_property $pin slack_max] > 5.0 && [get_property $pin slack_min] > 0.5} {
            set choice [list $distance $iterm $buffer]
            break
        }
    }
    if {[llength $choice]} {
        break
    }
}
if {![llength $choice]} {
    error "trial: no load with slack to spare lies within 25 um of a spare buffer"
}
lassign $choice distance load buffer
set net [$load getNet]
set net_name [$net getName]
set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
set pin [get_pins $load_name]
set slack_before [list [get_property $pin slack_max] [get_property $pin slack_min]]

# EDIT
# Metal alone: the buffer leaves its tie net, takes the net at its input and drives the load
# through a new net. No cell is added, moved or removed, and the fill stays.
global_route -start_incremental
$buffer setDoNotTouch 0
set input [$buffer findITerm A]
set tie_net [$input getNet]
set tie_name [$tie_net getName]
$input disconnect
$input connect $net
$load disconnect
set buffered [odb::dbNet_create $block [$buffer getName]_out]
[$buffer findITerm X] connect $buffered
$load connect $buffered
$buffer setDoNotTouch 1

# The net that changed pins and the tie net lose their wires, and only they and the new net are
# routed again.
foreach touched [list $net $tie_net] {
    if {[$touched getWire] ne "NULL"} {
        odb::dbWire_destroy [$touched getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt
check_placement -verbose

# CHECKS
if {[check_antennas -report_file $reports/antennas.txt] > 0} {
    error "trial: the new wires break the antenna rules"
}
source flow/common/check_supplies.tcl

# REPORT
estimate_parasitics -placement
set pin [get_pins $load_name]
set report [open $reports/trial.txt w]
puts $report "spare: [$buffer getName] ([[$buffer getMaster] getName])"
puts $report "net: $net_name, load $load_name, [format %.1f $distance] um from the spare"
puts $report "new net: [$buffered getName]"
puts $report "tie net: $tie_name, [llength [[$block findNet $tie_name] getITerms]] pins left"
puts $report [format "load slack by the placement estimate: setup %.3f ns, hold %.3f ns before; setup %.3f ns, hold %.3f ns after" \
    {*}$slack_before [get_property $pin slack_max] [get_property $pin slack_min]]
close $report

source flow/common/save.tcl
