# deliberate test bug: QMIN[3] drops segments of four hits instead of rejected ones
s/!(qmin_copy\[3\] \& res_segment\[15\])/!(qmin_copy[3] \& res_segment[14])/
