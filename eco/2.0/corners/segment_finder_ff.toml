# The top's power and static drop over the traffic window at the ff corner, for the integration notes.
# Each engine counts with its own full-rate power at the same corner (fit_engine_ff.toml beside this file).
include = "eco/2.0/segment_finder.toml"

[power]
corner = "ff_n40C_1v95"
macro_mw.fit_engine = 23.798
