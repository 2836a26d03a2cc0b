# Commands of the simulator for bench runs outside sign-off, included by the Makefile.

ENGINE_BENCH := poppy sim --threads 2 -f tb/fit_engine.f --top fit_engine_tb
TOP_BENCH := poppy sim --threads 2 --top segment_finder_tb -f

# A failed concurrent assertion is reported on the line that names its file and line.
ASSERTION_REPORT := [ProcAssertFail] concurrent assertion failed
