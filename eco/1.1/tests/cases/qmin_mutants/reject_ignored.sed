# deliberate test bug: QMIN[3] drops nothing
s/ \& !(qmin_copy\[3\] \& res_segment\[15\]);/;/
