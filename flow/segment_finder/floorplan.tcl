source flow/common/load.tcl
source flow/segment_finder/settings.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# MACROS
set engine_master [$db findMaster fit_engine]
set bank_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set table_master [$db findMaster sky130_sram_1kbyte_1rw1r_8x1024_8]

set engines {}
set banks {}
set tables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {$master eq $engine_master && [regexp {u_engine(\d)} $name -> index]} {
        lappend engines [list $index $inst]
    } elseif {$master eq $bank_master && [regexp {u_vote(\d)} $name -> index]} {
        lappend banks [list $index $inst]
    } elseif {$master eq $table_master && [regexp {u_table_([ab])} $name -> side]} {
        lappend tables [list $side $inst]
    }
}
set engines [lmap pair [lsort -integer -index 0 $engines] {lindex $pair 1}]
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
set tables [lmap pair [lsort -index 0 $tables] {lindex $pair 1}]
if {[llength $engines] != 4 || [llength $banks] != 4 || [llength $tables] != 2} {
    error "floorplan: 4 engines, 4 banks and 2 tables expected, [llength $engines], [llength $banks] and [llength $tables] found"
}

# GRIDS
# Sizes are in database units from here on. Macros sit on the met4 pitch
# across and the met3 pitch up, so that their pins meet the top's tracks.
proc snap_up {value pitch} {
    expr {(($value + $pitch - 1) / $pitch) * $pitch}
}
proc microns {value} {
    ord::dbu_to_microns $value
}

set vertical_pitch [[[$db getTech] findLayer met4] getPitch]
set horizontal_pitch [[[$db getTech] findLayer met3] getPitch]
foreach lib [$db getLibs] {
    set found [$lib findSite unithd]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# OUTLINE
# The strip is the west section, four engines with their channels and the
# east section wide, and an engine, the vote band, a bank and the north
# channel high.
set engine_width [$engine_master getWidth]
set engine_height [$engine_master getHeight]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set table_width [$table_master getWidth]
set table_height [$table_master getHeight]

set west_width [snap_up [ord::microns_to_dbu $west_section_width] $vertical_pitch]
set channel_width [ord::microns_to_dbu $engine_channel]
set east_width [ord::microns_to_dbu $east_section_width]
set engine_offsets [list $west_width]
for {set index 1} {$index < 4} {incr index} {
    set previous [lindex $engine_offsets end]
    lappend engine_offsets [snap_up [expr {$previous + $engine_width + $channel_width}] $vertical_pitch]
}
set core_width [expr {[lindex $engine_offsets end] + $engine_width + $east_width}]
set core_width [snap_up $core_width $site_width]

set north_width [ord::microns_to_dbu $north_channel]
set core_height [expr {$engine_height + [ord::microns_to_dbu $vote_band] + $bank_height + $north_width}]
set core_height [snap_up $core_height $row_height]

set core_lx [snap_up [ord::microns_to_dbu $core_margin] $vertical_pitch]
set core_ly [snap_up [ord::microns_to_dbu $core_margin] $horizontal_pitch]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
    [microns $die_ux] [microns $die_uy] [microns $core_width] [microns $core_height]]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 [microns $die_ux] [microns $die_uy]] \
    -core_area [list [microns $core_lx] [microns $core_ly] [microns $core_ux] [microns $core_uy]]
make_tracks
set_routing_layers -signal met1-$top_routing_layer -clock met1-$top_routing_layer

# ENGINES
set engine_x [lmap offset $engine_offsets {expr {$core_lx + $offset}}]
set engine_top [expr {$core_ly + $engine_height}]
foreach engine $engines x $engine_x {
    place_macro -macro_name [$engine getName] \
        -location [list [microns $x] [microns $core_ly]] -orientation R0 -exact
}

# HISTOGRAM BANKS
# Each bank is flipped so that dout1 faces its engine, and its top edge keeps
# to the SRAM grid below the north channel.
set grid [ord::microns_to_dbu $sram_grid]
set offset [ord::microns_to_dbu $sram_offset]

set bank_top [expr {$core_uy - $north_width - $offset}]
set bank_top [expr {($bank_top / $grid) * $grid + $offset}]
set bank_y [expr {$bank_top - $bank_height}]
for {set index 0} {$index < 4} {incr index} {
    set x [expr {[lindex $engine_x $index] + ($engine_width - $bank_width) / 2}]
    set x [snap_up $x $vertical_pitch]
    place_macro -macro_name [[lindex $banks $index] getName] \
        -location [list [microns $x] [microns $bank_y]] -orientation MX -exact
}

# R-T TABLES
# Table A is flipped and table B turned, so that the faces of both port-1
# sides (addr1, clk1, csb1) look into the gap between them.
set gap [snap_up [ord::microns_to_dbu $table_gap] $vertical_pitch]
set table_top [expr {$core_ly + [ord::microns_to_dbu $table_bottom] + $table_height - $offset}]
set table_top [expr {[snap_up $table_top $grid] + $offset}]
set table_y [expr {$table_top - $table_height}]
set table_a_ux [expr {$core_lx + $table_width}]
set table_b_x [snap_up [expr {$table_a_ux + $gap}] $vertical_pitch]

place_macro -macro_name [[lindex $tables 0] getName] \
    -location [list [microns $core_lx] [microns $table_y]] -orientation MX -exact
place_macro -macro_name [[lindex $tables 1] getName] \
    -location [list [microns $table_b_x] [microns $table_y]] -orientation R180 -exact

# HALOS
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [concat $engines $banks $tables] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# BLOCKAGES
# The channels between engines carry only the buses and the grid, so they
# are closed to cells altogether.
for {set index 0} {$index < 3} {incr index} {
    set x1 [expr {[lindex $engine_x $index] + $engine_width}]
    set x2 [lindex $engine_x [expr {$index + 1}]]
    create_blockage -region [list [microns $x1] [microns $core_ly] [microns $x2] [microns $engine_top]]
}

# The placer crowds logic into the gap between the tables and into the
# channel above each bank, where the port wires need the room, so soft
# blockages keep global placement out of them.
create_blockage -soft -region [list [microns $table_a_ux] [microns $table_y] \
    [microns $table_b_x] [microns $table_top]]
foreach bank $banks {
    set box [$bank getBBox]
    create_blockage -soft -region [list [microns [expr {[$box xMin] - $halo}]] [microns $bank_top] \
        [microns [expr {[$box xMax] + $halo}]] [microns $core_uy]]
}

# TAPS
# Row pieces shorter than the tap distance would get no tap, so they go.
tapcell -tapcell_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance

# PINS AND POWER
source flow/segment_finder/pins.tcl
source flow/segment_finder/pdn.tcl

source flow/common/check_macros.tcl
source flow/common/save.tcl
