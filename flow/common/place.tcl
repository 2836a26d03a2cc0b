source flow/common/load.tcl

# PLACEMENT
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the outside sees one known pin load and drive.
buffer_ports -inputs -outputs

# PORT DIODES
# Every data input gets a diode beside its pin. The level above then sees a protected pin in this
# level's abstract: the router's antenna check on the top did not count an engine's input pins as gates
# below met4, while sign-off's did, and three nets into engines broke the met3 ratio.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set cell [odb::dbInst_create $block $diode port_diode_$index]
    [$cell findITerm DIODE] connect [$bterm getNet]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
}
puts "port diodes: $index"
global_connect

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

source flow/common/check_supplies.tcl

# REPORTS
set reports $::env(STAGE_DIR)
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_checks -corner ss_100C_1v60 -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/setup.txt
report_checks -corner ss_100C_1v60 -path_delay max -path_group clk -fields {slew capacitance fanout} -digits 3 > $reports/setup_path.txt
report_design_area > $reports/area.txt

source flow/common/save.tcl
