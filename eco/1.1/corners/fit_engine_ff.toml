# The engine's power on the workload at the ff corner, for the integration notes
include = "eco/1.1/fit_engine.toml"

[power]
corner = "ff_n40C_1v95"
