# The top's power and static drop on the workload at the ss corner, for the integration notes. Each
# engine counts with its own power at the same corner (eco/1.1/corners/fit_engine_ss.toml).
include = "eco/1.2/segment_finder.toml"

[power]
corner = "ss_100C_1v60"
macro_mw.fit_engine = 19.122
