# deliberate test bug: the copy takes bit 3 of the hold register as 0
s/qmin_copy <= qmin_hold;/qmin_copy <= {1'b0, qmin_hold[2:0]};/
