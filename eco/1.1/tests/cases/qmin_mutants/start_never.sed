# deliberate test bug: the start pulse never comes
s/assign start = !stop_sync \& stop_history\[0\];/assign start = 1'b0;/
