used: spare_1_inv_0 is listed as used by release spares_used_bad but its inputs are tied and its outputs open
used: spare_9_inv_0 is listed as used by release spares_used_bad but the layout has no such spare
used: u_logic_3/A is listed as tied by release spares_used_bad but is on no spare tie net
inputs: spare_0_nand2_0/B is not tied by a spare tie cell
