source flow/common/load.tcl

# RESOLVED CONSTRAINTS
# The port budgets are written as numbers, so the hand-off needs none of the sign-off command's SDC procedures.
set sdc $::env(STAGE_DIR)/$::env(DESIGN)_$::env(SIGNOFF_MODE).sdc
write_sdc -no_timestamp $sdc

# The writer names the driving cell's library after the first corner loaded, which a session of
# another corner does not have. The cell is left to each corner's own library, as in the source SDC.
set handle [open $sdc]
set text [read $handle]
close $handle
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
puts "constraints: $count driving cells left to the corner's library"
