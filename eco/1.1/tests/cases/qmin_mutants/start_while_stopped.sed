# deliberate test bug: the start pulse comes in every stopped cycle
s/assign start = !stop_sync \& stop_history\[0\];/assign start = stop_sync \& stop_history[0];/
