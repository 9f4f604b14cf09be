# ============================================================================
# route_eco.tcl: timing and limit repair on the routed design
# ============================================================================

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE).odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

set rules     $::env(RCX_RULES)
set report    $::env(REPORTS_DIR)/5_4_eco.rpt
set drc_check $::env(REPORTS_DIR)/5_4_eco_drc.rpt

proc standard_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

proc timing_report {title report} {
    set out [open $report a]
    puts $out "\n# $title"
    close $out
    report_wns >> $report
    report_tns >> $report
    report_worst_slack -min >> $report
    report_tns -min >> $report
    report_check_types -max_slew -max_capacitance -violators >> $report
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
}

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rules

# Constraints on the routed tree
# The SDC is read again on the extracted clock wires, so that the port
# budgets count from the mean register arrival of the routed tree.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

close [open $report w]
timing_report "before repair" $report

# Fillers
# The route stage has filled every gap, so the fillers are taken out for the
# repair and laid again after it.
remove_fillers
set cells_before [standard_cells]

# Repair
# The last setup miss of the routed top was the enable of a clock gate fed
# from a port, which no buffering moved. -all_gains lets the repair move the
# clocks of late registers at a narrow miss, and -more_rounds gives it the
# rounds to close.
repair_routed_timing \
    -all_gains \
    -more_rounds \
    -rounds       $::env(ECO_ROUNDS) \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -repair_args  [list -repair_tns $::env(TNS_END_PERCENT)] \
    -design_args  [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
    -route_args   [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt -verbose 1]
set cells_after [standard_cells]

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Router and wiring check
detailed_route -check_only -output_drc $drc_check
set stream [open $drc_check]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set faults [check_wiring]

extract_parasitics -for_timing -ext_model_file $rules
timing_report "after repair" $report
set out [open $report a]
puts $out "\n# result"
puts $out [format "standard cells %d before, %d after, %+d" $cells_before $cells_after \
    [expr {$cells_after - $cells_before}]]
puts $out "router violations $violations"
puts $out "wiring faults $faults"
close $out

report_metrics 5 "eco"

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

if {$faults > 0} {
    error "route eco: $faults wiring faults, see check_wiring in the log"
}
