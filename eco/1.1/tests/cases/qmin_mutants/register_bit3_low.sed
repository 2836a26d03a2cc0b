# deliberate test bug: QMIN bit 3 is always written as 0
s/qmin <= ahb_hwdata\[3:0\];/qmin <= {1'b0, ahb_hwdata[2:0]};/
