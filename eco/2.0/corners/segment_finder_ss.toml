# The top's power and static drop over the traffic window at the ss corner, for the integration notes.
# Each engine counts with its own full-rate power at the same corner (fit_engine_ss.toml beside this file).
include = "eco/2.0/segment_finder.toml"

[power]
corner = "ss_100C_1v60"
macro_mw.fit_engine = 16.630
