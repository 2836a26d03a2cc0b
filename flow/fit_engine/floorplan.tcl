source flow/common/load.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CORE SIZE
# The core follows the netlist's cell area with every flop already in its scan form, at the target
# utilization with the taps counted, about twice as wide as high.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Taps stand every 14 um in alternate rows, so they take their width in every 28 um of row.
set site_width 0.46
set row_height 2.72
set tap_distance 14.0
set tap_share [expr {$site_width / (2 * $tap_distance)}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {$cell_area / ($utilization - $tap_share)}]
set rows [expr {int(ceil(sqrt($core_area / $aspect) / $row_height))}]
set sites [expr {int(ceil($rows * $row_height * $aspect / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Margins of whole sites and rows keep the rows on the tracks of met1 and met2.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_routing_layers -signal met1-met4 -clock met1-met4

# TAPS
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# PINS AND POWER
source flow/fit_engine/pins.tcl
source flow/fit_engine/pdn.tcl

source flow/common/save.tcl
