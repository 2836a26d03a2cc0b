source flow/common/load.tcl

# TIMING ECO ON THE ROUTED WIRES
# As for the engine, hold, slew and load are repaired on the extracted wires, rerouting each round.
# Sign-off's extraction gives the top's long nets about 20% more wire capacitance than the router's
# (29.1 against 24.2 fF on a bank's read data output), so slew and load keep a margin of 20% here.
set repair_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set repair_setup_margin 0.05
set repair_hold_margin 0.12
set repair_slew_margin 20
set repair_cap_margin 20

# On release 1.0's layout every cell that is already placed stays where it is, and only the repair's
# new cells are legalized. Only the ECO's new paths lie below 1.5 ns of setup slack there: the start
# pulse crossed the strip on the repair's slew buffers alone and came out at +0.69 ns, so the margin
# asks for more.
set held {}
if {$::env(LAYOUT_FROM) eq "release"} {
    set repair_setup_margin 1.5
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
source tools/routed_repair.tcl
foreach inst $held {
    $inst setPlacementStatus PLACED
}

source flow/common/check_supplies.tcl

# REPORTS
set reports $::env(STAGE_DIR)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
check_antennas -report_file $reports/antennas.txt

source flow/common/save.tcl
