# deliberate test bug: QMIN bit 0 is always written as 0
s/qmin <= ahb_hwdata\[3:0\];/qmin <= {ahb_hwdata[3:1], 1'b0};/
