# The engine's power on its full-rate run at the ff corner, for the integration notes
include = "eco/2.0/fit_engine.toml"

[power]
corner = "ff_n40C_1v95"
