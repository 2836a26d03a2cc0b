# Commands of the timer and the simulator for the scan shift with SDF delays, included by the Makefile.

# TIMER
# write_sdf leaves an arc at 0 where case analysis or a set or reset pin holds it still, unless it is
# told to work the arc out.
SDF_WRITE_OPTIONS := -compute_unused_arcs

# SIMULATOR
# The kit's specify blocks with their negative limits, a notifier that turns the flop's output to X,
# and every violation an error. An INTERCONNECT that ends on a port of its own scope, as the engine's
# output wires do, acts only with -sdf_port_wires.
SIMULATE_TIMED := poppy sim --threads 4 +neg_tchk -tchk_xgen --violations error -sdf_port_wires

# The check fills in the fields of the options, and reads the annotation report of every SDF file,
# the count of violations and the rows of the violation report with the patterns. A group named
# problem_* must be 0, and a group NAME must equal NAME_applied.
sdf_read_report := ^\[sdf\] (?P<file>\S+) \(\w+, scope (?P<scope>\S+)\): cells (?P<cells_applied>\d+)/(?P<cells>\d+) matched \((?P<problem_cells_not_found>\d+) not found, (?P<problem_celltype_mismatches>\d+) CELLTYPE mismatch\); IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<problem_unresolved_wires>\d+) unresolved\); TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\);.*; negative delays clamped (?P<problem_negative_delays_clamped>\d+); skipped constructs (?P<problem_skipped_constructs>\d+); parse errors (?P<problem_parse_errors>\d+)
sdf_coverage_report := coverage: (?P<full>\d+) of (?P<annotatable>\d+) annotatable instances fully annotated \((?P<problem_partly_annotated>\d+) partial, (?P<unannotated>\d+) not
timing_check_count := ^\[tchk\] timing checks \(.*unit (?P<unit>\d+[munpf]?s)\): (?P<violations>\d+) violation
timing_check_row := ^(?P<time>\d+)\t(?P<instance>[^\t]+)\t(?P<cell>[^\t]+)\t(?P<check>[^\t]+)\t

SCAN_SDF_SIMULATOR = --simulator "$(SIMULATE_TIMED)" \
    --annotate-max "-sdf max:{scope}={file}" --annotate-min "-sdf min:{scope}={file}" \
    --macros "-sdf_macro {modules}" --check-report "-tchk_report {file}" \
    --read-pattern "$(sdf_read_report)" --coverage-pattern "$(sdf_coverage_report)" \
    --checks-pattern "$(timing_check_count)" --row-pattern "$(timing_check_row)"
