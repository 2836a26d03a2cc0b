# deliberate test bug: QMIN is decoded at both 0x0010 and 0x0014
s/assign decode_qmin = ahb_haddr\[15:2\] == 14'h0004;/assign decode_qmin = ahb_haddr[15:3] == 13'h0002;/
