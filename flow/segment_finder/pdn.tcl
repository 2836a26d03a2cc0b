# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern {.*u_sram.*} -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern {.*u_sram.*} -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# CORE GRID
# The met4 straps stop at the macros' halos. The met5 straps cross the whole
# strip, engines and SRAMs included, and are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins met5
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid top -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid top -layer met5 -width 3.2 -pitch 27.2 -offset 13.6
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}

# MACRO GRIDS
define_pdn_grid -name engines -voltage_domains CORE -macro -cells fit_engine -grid_over_boundary
add_pdn_connect -grid engines -layers {met4 met5}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {sky130_sram_.*} -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}

pdngen
