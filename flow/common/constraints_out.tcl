source flow/common/load.tcl

# RESOLVED CONSTRAINTS
# The port budgets are written as numbers, so the hand-off needs no helper of the sign-off command.
write_sdc -no_timestamp $::env(STAGE_DIR)/$::env(DESIGN)_$::env(SIGNOFF_MODE).sdc
