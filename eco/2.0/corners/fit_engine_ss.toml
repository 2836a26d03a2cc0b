# The engine's power on its full-rate run at the ss corner, for the integration notes
include = "eco/2.0/fit_engine.toml"

[power]
corner = "ss_100C_1v60"
