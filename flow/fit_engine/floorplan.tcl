source flow/common/load.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/fit_engine/settings.tcl

# UTILIZATION
# The outline is frozen, so the netlist's cell area with every flop in its scan form only reports the
# share of the core that it takes before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% of the core" \
    $cell_area $core_width $core_height $die_width $die_height $utilization]
if {$utilization > $utilization_max} {
    error "floorplan: the cells take $utilization% of the frozen core, more than $utilization_max%"
}

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_tracks
set_routing_layers -signal met1-$top_routing_layer -clock met1-$top_routing_layer

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell

# PINS AND POWER
source flow/fit_engine/pins.tcl
source flow/fit_engine/pdn.tcl

source flow/common/save.tcl
