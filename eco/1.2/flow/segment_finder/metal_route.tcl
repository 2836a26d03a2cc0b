set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# The router moves wires of nets that it was not asked to route, and wires of type FIXED do not stop
# it. This session therefore reads the patched layout from its DEF, turns every other net into a
# special net whose shapes are special wires, and routes only the touched nets.
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set results $::env(STAGE_DIR)

set file [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $file]] "\n"]
close $file
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "metal route: no net $name"
    }
}

# HELD NETS
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal route: $held nets held with $shapes shapes, [llength $touched] nets to route"

# ROUTE
# The touched nets stay on the lowest layers that they need. ROUTE_LAYERS widens the range where
# they do not close.
set layers met1-met3
if {[info exists ::env(ROUTE_LAYERS)]} {
    set layers $::env(ROUTE_LAYERS)
}
lassign [split $layers -] bottom top
set_routing_layers -signal $layers
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $results/route_drc.rpt -verbose 1

# Only the touched nets' wiring leaves this session. The held shapes go first, since patches of the
# router's own, odd in both directions, cannot be written as special wires.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $touched} {
        continue
    }
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $results/routed.def
