# The engine's power on the workload at the ff corner, for the integration notes
include = "signoff/fit_engine.toml"

[power]
corner = "ff_n40C_1v95"
