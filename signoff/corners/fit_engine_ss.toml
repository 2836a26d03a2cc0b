# The engine's power on the workload at the ss corner, for the integration notes
include = "signoff/fit_engine.toml"

[power]
corner = "ss_100C_1v60"
