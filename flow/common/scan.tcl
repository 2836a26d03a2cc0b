# The scan twin of a plain flip-flop of the kit, or an empty string for any other cell.
proc scan_twin {master} {
    set name [$master getName]
    if {![regsub {^sky130_fd_sc_hd__df} $name sky130_fd_sc_hd__sdf twin]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $twin]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}
