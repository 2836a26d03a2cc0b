# deliberate test bug: a segment needs more hits than QMIN[2:0]
s/(res_segment\[14:12\] >= qmin_copy\[2:0\])/(res_segment[14:12] > qmin_copy[2:0])/
