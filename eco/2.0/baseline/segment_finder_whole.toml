# Release 1.2's top over the whole workload run, as its sign-off measured it, with each engine at the power
# of its own sign-off run (release 1.1's engine on its first bench run)
include = ["eco/2.0/baseline/top_common.toml"]
name = "segment_finder"

[power]
macro_mw.fit_engine = 24.163
