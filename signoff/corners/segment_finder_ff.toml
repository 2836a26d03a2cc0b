# The top's power and static drop on the workload at the ff corner, for the integration notes. Each
# engine counts with its own power at the same corner (signoff/corners/fit_engine_ff.toml).
include = "signoff/segment_finder.toml"

[power]
corner = "ff_n40C_1v95"
macro_mw.fit_engine = 27.468
