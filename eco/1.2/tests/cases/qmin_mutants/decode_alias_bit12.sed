# deliberate test bug: the QMIN decode ignores haddr[12], so 0x1010 is QMIN too
s/assign decode_qmin = ahb_haddr\[15:2\] == 14'h0004;/assign decode_qmin = (ahb_haddr[15:2] \& 14'h3BFF) == 14'h0004;/
