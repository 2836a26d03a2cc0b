# SUPPLIES
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# GRID
# The straps on met4 are the block's supply pins, which the top joins from met5.
define_pdn_grid -name core -pins met4
add_pdn_stripe -layer met1 -followpins -width 0.48
add_pdn_stripe -layer met4 -width 1.6 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -layers {met1 met4}

pdngen
