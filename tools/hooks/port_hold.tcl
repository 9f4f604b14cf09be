# ============================================================================
# port_hold.tcl: input hold repair of the routed top at the fast corner
# ============================================================================

# Run with CORNERS = fast, so that only the fast corner's libraries and the
# lane's fast view are loaded. The repair then pads the input paths for the
# fast corner alone, and the slow corner's setup is judged afterwards.
utl::set_metrics_stage "port_hold__{}"

# The SDC that the earlier stages wrote names the slow library in
# set_driving_cell, which this session lacks, so the design is loaded with
# a copy of the level's own SDC.
file copy -force $::env(CTS_SDC_FILE) $::env(RESULTS_DIR)/5_3_port_hold_input.sdc
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_HOLD_SOURCE).odb 5_3_port_hold_input.sdc
set_dont_use $::env(DONT_USE_CELLS)

set rules     $::env(RCX_RULES)
set report    $::env(REPORTS_DIR)/5_3_port_hold.rpt
set drc_check $::env(REPORTS_DIR)/5_3_port_hold_drc.rpt

if {$::env(CORNERS) ne "fast"} {
    error "port hold: CORNERS is '$::env(CORNERS)', the repair needs the fast corner alone"
}

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $rules

# Constraints on the routed tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]

# Block's mean register arrival
# The port budgets count from the mean arrival at the top's own registers.
# Timed flat with the lanes, as the flat timing check does, the mean over
# every register of the block lies earlier. The top's netlist and
# parasitics are timed flat with the routed lane's at the fast corner, and
# the inputs' hold is repaired here against a minimum delay of the
# difference between the two means, so that the flat check sees the
# margin of the repair.
set top_mean [mean_clock_arrival clk]
set flat_netlist $::env(RESULTS_DIR)/5_3_port_hold_flat.v
set flat_spef    $::env(RESULTS_DIR)/5_3_port_hold_flat.spef
set flat_log     $::env(LOG_DIR)/5_3_port_hold_flat.log
write_verilog $flat_netlist
write_spef $flat_spef
set ::env(FLAT_MODE)         func
set ::env(FLAT_CORNER)       fast
set ::env(FLAT_CLOCKS)       propagated
set ::env(FLAT_TOP_NETLIST)  $flat_netlist
set ::env(FLAT_TOP_SPEF)     $flat_spef
set ::env(FLAT_LANE_NETLIST) $::env(PORT_HOLD_LANE_NETLIST)
set ::env(FLAT_LANE_SPEF)    $::env(PORT_HOLD_LANE_SPEF)
set ::env(FLAT_SDC)          $::env(CTS_SDC_FILE)
set ::env(FLAT_REPORT)       $::env(REPORTS_DIR)/5_3_port_hold_flat.rpt
set ::env(FLAT_THREADS)      $::env(NUM_CORES)

# The flat session fails while the inputs miss hold, so only its mean is read
catch {exec [info nameofexecutable] -exit $::env(PORT_HOLD_FLAT_SCRIPT) > $flat_log 2>@1}
set stream [open $flat_log]
set found [regexp -line {^note  mean register arrival (-?[0-9.]+) ps} [read $stream] -> flat_mean]
close $stream
if {!$found} {
    error "port hold: no mean register arrival in $flat_log"
}
set margin [expr {max(0.0, $top_mean - $flat_mean) + $::env(HOLD_SLACK_MARGIN)}]
puts [format "port hold: mean register arrival %.2f ps at the top, %.2f ps flat, margin %.2f ps" \
    $top_mean $flat_mean $margin]

# Inputs' minimum delay
# The margin of the earlier repairs is added to the inputs' delay, and the
# repair below aims at zero, so that the paths between registers, which
# those repairs closed with both corners loaded, get no more padding. The
# clock and scan_en, which case analysis holds, keep their constraints.
set outside [at_mean_arrival clk]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en}} {
        lappend inputs $port
    }
}
set_input_delay {*}$outside -min [expr {-$margin}] $inputs

proc input_report {title report} {
    global inputs
    set out [open $report a]
    puts $out "\n# $title"
    close $out
    report_worst_slack -min >> $report
    report_tns -min >> $report
    report_checks -path_delay min -from $inputs -group_path_count 20 -endpoint_path_count 1 \
        -format end >> $report
    set out [open $report a]
    puts $out "\nPaths between registers"
    close $out
    report_checks -path_delay min -from [all_registers -clock_pins] -group_path_count 20 \
        -endpoint_path_count 1 -format end >> $report
}

proc standard_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr count
        }
    }
    return $count
}

close [open $report w]
input_report [format "before repair, inputs' minimum delay %.2f ps" [expr {-$margin}]] $report

# Repair
# Fillers come out for the repair and are laid again after it. The session
# sees no slow-corner setup, so the repair may neither size cells down nor
# move them.
remove_fillers
set cells_before [standard_cells]

# Every cell of the layout is held as it stands, so that the repair only
# adds buffers. Without that it sized cells down for delay, among them a
# buffer that a slow path between registers shares with an input path, and
# the slow corner's setup fell by 55 ps.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

repair_routed_timing \
    -rounds       $::env(ECO_ROUNDS) \
    -setup_margin 0 \
    -hold_margin  0 \
    -hold_args    [list -skip_size_down -skip_cell_moves] \
    -extract_args [list -ext_model_file $rules] \
    -design_args  [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
    -route_args   [list -output_drc $::env(REPORTS_DIR)/5_3_port_hold_route_drc.rpt -verbose 1]
set cells_after [standard_cells]
foreach inst $held {
    $inst setDoNotTouch 0
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Router and wiring check
detailed_route -check_only -output_drc $drc_check
set stream [open $drc_check]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set faults [check_wiring]

extract_parasitics -for_timing -ext_model_file $rules
input_report "after repair" $report
set out [open $report a]
puts $out "\n# result"
puts $out [format "mean register arrival %.2f ps at the top, %.2f ps flat, margin %.2f ps" \
    $top_mean $flat_mean $margin]
puts $out [format "standard cells %d before, %d after, %+d" $cells_before $cells_after \
    [expr {$cells_after - $cells_before}]]
puts $out "router violations $violations"
puts $out "wiring faults $faults"
close $out

report_metrics 5 "port_hold"

# The design is written without the SDC of this session, whose input
# delays hold the margin. The repair of the routed design reads it next.
write_db $::env(RESULTS_DIR)/5_3_port_hold.odb

if {$faults > 0} {
    error "port hold: $faults wiring faults, see check_wiring in the log"
}
