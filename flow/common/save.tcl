set results $::env(STAGE_DIR)
set design $::env(DESIGN)

write_db $results/$design.odb
write_def $results/$design.def
write_verilog $results/$design.v
