# The engine's power on the workload at the ss corner, for the integration notes
include = "eco/1.1/fit_engine.toml"

[power]
corner = "ss_100C_1v60"
