# deliberate test bug: QMIN is decoded at 0x0014 instead of 0x0010
s/assign decode_qmin = ahb_haddr\[15:2\] == 14'h0004;/assign decode_qmin = ahb_haddr[15:2] == 14'h0005;/
