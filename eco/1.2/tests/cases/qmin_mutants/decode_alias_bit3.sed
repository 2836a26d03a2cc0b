# deliberate test bug: the QMIN decode ignores haddr[3], so 0x0018 is QMIN too
s/assign decode_qmin = ahb_haddr\[15:2\] == 14'h0004;/assign decode_qmin = (ahb_haddr[15:2] \& 14'h3FFD) == 14'h0004;/
