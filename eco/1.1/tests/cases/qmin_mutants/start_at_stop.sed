# deliberate test bug: the start pulse comes in the first stopped cycle instead
s/assign start = !stop_sync \& stop_history\[0\];/assign start = stop_sync \& !stop_history[0];/
