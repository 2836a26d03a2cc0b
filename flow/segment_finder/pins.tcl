set block [ord::get_db_block]
set core [$block getCoreArea]

# EDGES
# Hits enter below the tables, next to the hit logic, and segments leave
# beside engine 3, whose result bus feeds the collector. Clocks, resets, the
# bus and the test pins sit on the north edge above the AHB slave.
set table_y [$core yMax]
set engine_top [$core yMin]
set engine_x [$core xMax]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fit_engine {
            set engine_top [expr {max($engine_top, [$box yMax])}]
            set engine_x [expr {min($engine_x, [$box xMin])}]
        }
        sky130_sram_1kbyte_1rw1r_8x1024_8 {
            set table_y [expr {min($table_y, [$box yMin])}]
        }
    }
}
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]

set_io_pin_constraint -pin_names [get_ports {hit_valid* hit_data*}] \
    -region left:$core_ly-[ord::dbu_to_microns $table_y]
set_io_pin_constraint -pin_names [get_ports {seg_valid seg_data*}] \
    -region right:$core_ly-[ord::dbu_to_microns $engine_top]
set_io_pin_constraint -pin_names [get_ports {rst_n fabric_clk ahb_* scan_* test_mode}] \
    -region top:$core_lx-[ord::dbu_to_microns $engine_x]

# The core clock enters over the middle of the strip, so that its spine reaches the west section and
# engine 3 in the same number of stages.
set middle [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set_io_pin_constraint -pin_names [get_ports clk] \
    -region top:[expr {$middle - $clock_pin_window}]-[expr {$middle + $clock_pin_window}]

# PLACEMENT
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
