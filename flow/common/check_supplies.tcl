set block [ord::get_db_block]

# SUPPLY PINS
global_connect
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is open"
            incr open
        }
    }
}
if {$open} {
    error "supplies: $open supply pins are open"
}

# GRID
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName] -floorplanning
    }
}
