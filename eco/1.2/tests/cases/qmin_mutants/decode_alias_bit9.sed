# deliberate test bug: the QMIN decode ignores haddr[9], so 0x0210 is QMIN too
s/assign decode_qmin = ahb_haddr\[15:2\] == 14'h0004;/assign decode_qmin = (ahb_haddr[15:2] \& 14'h3F7F) == 14'h0004;/
