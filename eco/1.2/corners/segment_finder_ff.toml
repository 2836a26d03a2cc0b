# The top's power and static drop on the workload at the ff corner, for the integration notes. Each
# engine counts with its own power at the same corner (eco/1.1/corners/fit_engine_ff.toml).
include = "eco/1.2/segment_finder.toml"

[power]
corner = "ff_n40C_1v95"
macro_mw.fit_engine = 27.767
