source flow/common/platform.tcl

set results $::env(STAGE_DIR)
set design $::env(DESIGN)

# DESIGN
read_def $::env(SPLICED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source flow/common/check_supplies.tcl
check_placement -verbose

# CHECKS
set file [open $::env(TOUCHED_NETS)]
set touched [split [string trim [read $file]] "\n"]
close $file
set violations [check_antennas -report_file $results/antennas.txt]
if {$violations > 0} {
    error "metal: $violations nets break the antenna rules"
}

source flow/common/save.tcl

# PARASITICS
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $results/$design.$corner.spef
    read_spef -corner $corner $results/$design.$corner.spef
}

# REPORTS
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -format end > $results/setup.$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -format end > $results/hold.$corner.txt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/electrical.txt

# CHANGED PATHS
# Setup at ss and hold at ff through every load of a touched net.
set block [ord::get_db_block]
close [open $results/changed_paths.txt w]
foreach name $touched {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        report_checks -through $pin -corner ss_100C_1v60 -path_delay max -fields {slew cap} -digits 3 >> $results/changed_paths.txt
        report_checks -through $pin -corner ff_n40C_1v95 -path_delay min -fields {slew cap} -digits 3 >> $results/changed_paths.txt
    }
}
