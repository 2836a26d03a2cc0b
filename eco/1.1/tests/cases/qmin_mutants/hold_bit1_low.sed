# deliberate test bug: the hold register takes QMIN bit 1 as 0
s/qmin_hold <= qmin;/qmin_hold <= {qmin[3:2], 1'b0, qmin[0]};/
