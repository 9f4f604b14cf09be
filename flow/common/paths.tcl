# ============================================================================
# paths.tcl: worst paths and cell mix of a placed stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc
estimate_parasitics -placement

set report $::env(PATHS_REPORT)

# Worst endpoints at the slow corner
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} >> $report

# Cells by threshold, fill and taps left out
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        set vt other
    }
    dict incr counts $vt
    incr total
}
set out [open $report a]
puts $out "\ncells $total"
foreach vt {L R SL other} {
    puts $out [format "cells_%-5s %6d  %5.1f%%" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
close $out
