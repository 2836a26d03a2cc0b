# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*u_sram.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*u_sram.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# The met4 straps stop at the macros' halos. The met5 straps cross the whole
# strip, engines and SRAMs included, and run on to the die's west and east
# edges, where the chip's grid joins them. They keep the pitch and offset at
# which they cross the engines' met4 pins.
# At 3.2 um the drop was well within its share, but the via4 array where
# table A's ground ring meets a strap beside the west feed carried 3.5 mA a
# cut against the 2.49 mA of its DC limit. At 6.4 um the arrays have four cuts.
set strap_width 6.4
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width $strap_width -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# MACRO GRIDS
define_pdn_grid -name engines -voltage_domains CORE -macro -cells fit_engine -grid_over_boundary
add_pdn_connect -grid engines -layers {met4 met5}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {sky130_sram_.*} -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen

# FEED POINTS
# The block owns met1 to met4 over its whole area, so the chip can reach the
# met5 straps only at their ends. Each end, from the die's edge to the core's,
# is a supply pin, and the rest of the strap is plain wire.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set feed_layer [[ord::get_db_tech] findLayer met5]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
    }

    # pdngen pins each strap that reaches the die's edge by a minimum-width
    # box. Those go, so that the feed pins below are the port's only shapes.
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    $port setSpecial

    set feeds 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $feed_layer} {
                continue
            }
            foreach {edge inner at_edge} [list \
                [$die xMin] [$core xMin] [expr {[$box xMin] == [$die xMin]}] \
                [$die xMax] [$core xMax] [expr {[$box xMax] == [$die xMax]}]] {
                if {!$at_edge} {
                    continue
                }
                set pin [odb::dbBPin_create $port]
                odb::dbBox_create $pin $feed_layer [expr {min($edge, $inner)}] [$box yMin] \
                    [expr {max($edge, $inner)}] [$box yMax]
                $pin setPlacementStatus FIRM
                incr feeds
            }
        }
    }
    if {$feeds == 0} {
        error "pdn: $name has no met5 strap at the west or east edge"
    }
    puts "pdn: $name fed at $feeds strap ends on met5"
}
