# Release 1.2's top while the table load runs with the core stopped, up to the traffic window. The
# engines are left out: a block counts at one figure over the whole window, and no run measures an idle
# engine.
include = ["eco/2.0/baseline/top_common.toml"]
name = "segment_finder"

[power]
to_ns = "traffic_start_ns"
