# Release 1.2's top at full rate, over the workload run's traffic window, with each engine at the full-rate
# power of release 1.1's engine (power_mw of fit_engine.toml beside this file, run R22). A block counts with
# its own run's power only after a whole passing run, so the figure is given here.
include = ["eco/2.0/baseline/top_common.toml"]
name = "segment_finder"

[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
macro_mw.fit_engine = 25.798
