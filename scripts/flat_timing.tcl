# ============================================================================
# flat_timing.tcl: top and lanes timed as one netlist
# ============================================================================

# One mode at one corner per session. Every failure is listed, and the run
# ends with exit code 1. A missing file, a netlist that does not link or a
# parasitics file that leaves a lane net bare also fails.

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set clocks     $::env(FLAT_CLOCKS)
set report     $::env(FLAT_REPORT)
set top_spef   [expr {[info exists ::env(FLAT_TOP_SPEF)] ? [string trim $::env(FLAT_TOP_SPEF)] : ""}]
set path_count 10
set failures   {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL  $text"
}
proc pass {text} {
    puts "pass  $text"
}
proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        fail $text
    }
}
proc stop {text} {
    puts "FAIL  $text"
    exit 1
}

# Inputs
foreach {name allowed} [list mode {func shift} corner {slow fast} clocks {propagated ideal}] {
    if {[set $name] ni $allowed} {
        stop "$name is '[set $name]', not one of $allowed"
    }
}
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)]
foreach file [concat $inputs $top_spef] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}
file mkdir [file dirname $report]
set out [open $report w]
puts $out "flat timing, $mode at $corner, $clocks clocks"
puts $out "top netlist  $::env(FLAT_TOP_NETLIST)"
puts $out "top spef     [expr {$top_spef eq "" ? "none" : $top_spef}]"
puts $out "lane netlist $::env(FLAT_LANE_NETLIST)"
puts $out "lane spef    $::env(FLAT_LANE_SPEF)\n"
close $out

set_thread_count $::env(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
}

# The cell libraries go first, because the first one read sets the units.
# Each file is named, because the platform also holds a later SIMPLE RVT
# library at FF, which would replace the delays of the flow's own.
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}

# The SRAMs have only a typical view, which serves both corners. The SDC
# derates them by 10%.
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design -hier vtu

# Each lane must link as its netlist, never as an empty box. The linker
# gives every copy after the first a module name of its own.
set lanes {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
    set child [$children next]
    if {![$child is_leaf] || [get_property $child ref_name] eq "vtu_lane"} {
        lappend lanes [get_full_name $child]
    }
}
$children finish
set lanes [lsort -dictionary $lanes]
expect {$lanes eq {u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_lane_4 u_lane_5 u_lane_6 u_lane_7}} \
    "eight lanes u_lane_0 to u_lane_7 linked as logic (found: $lanes)"
set lane_cells [lsort -unique [lmap lane $lanes {llength [get_cells -quiet $lane/*]}]]
expect {[llength $lane_cells] == 1 && $lane_cells > 0} "every lane holds the same cells ($lane_cells)"

# Instances with no timing model, other than the physical cells
set boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL" &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
        lappend boxes [get_full_name $cell]
    }
}
expect {[llength $boxes] == 0} "every cell has a timing model ([llength $boxes] without, such as [lrange $boxes 0 2])"

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

proc read_parasitics {} {
    global lanes top_spef
    foreach lane $lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
    if {$top_spef ne ""} {
        read_spef $top_spef
    }
}
read_parasitics

# The SDC measures its port budgets from the mean register arrival once the
# tree is built. A placed top has no tree, so it is timed with ideal clocks,
# and the lanes' trees are then ignored too.
set SIGNOFF_MODE $mode
set clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The SDC sets port loads after the parasitics are read, and a load set
# later is timed wrongly until they are read again.
read_parasitics

# Mean register arrival, from which the port budgets count
puts [format "note  mean register arrival %.2f ps" [mean_clock_arrival clk]]

# Loaded nets without parasitics, by level. Dangling outputs, such as an
# adder's unused carry, and tie cells' constant nets are never timed, and
# the placement estimate leaves them out, so they are skipped.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
array set bare {lane,none 0 lane,part 0 top,none 0 top,part 0}
set kind none
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ partially} $line]} {
        set kind part
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [get_nets -quiet $name]
    } elseif {[regexp {^TIE} [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    set level [expr {[regexp {^u_lane_[0-7]/} $name] ? "lane" : "top"}]
    incr bare($level,$kind)
}
expect {$bare(lane,none) == 0 && $bare(lane,part) == 0} \
    "every loaded lane net has parasitics ($bare(lane,none) drivers without, $bare(lane,part) in part)"
if {$top_spef ne ""} {
    expect {$bare(top,none) == 0 && $bare(top,part) == 0} \
        "every loaded top net has parasitics ($bare(top,none) drivers without, $bare(top,part) in part)"
} else {
    puts "note  the top's nets carry no parasitics ($bare(top,none) loaded drivers)"
}

# Constraints: no unclocked register, missing port delay or loop
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -multiple_clock -loops -generated_clocks >> $report]
expect {$clean} "check_setup clean (details in [file tail $report])"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc failing {side} {
    llength [find_timing_paths -path_delay $side -slack_max -0.0001 -group_path_count 1000000 \
        -endpoint_path_count 1]
}

set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]
puts [format "slack  setup  worst %9.2f ps  total %11.2f ps  %6d endpoints failing" \
    $setup_worst $setup_total [failing max]]
puts [format "slack  hold   worst %9.2f ps  total %11.2f ps  %6d endpoints failing" \
    $hold_worst $hold_total [failing min]]
expect {$setup_worst >= 0} [format "setup slack %.2f ps not negative" $setup_worst]
expect {$hold_worst >= 0} [format "hold slack %.2f ps not negative" $hold_worst]

# ----------------------------------------------------------------------------
# Paths across the lane boundary
# ----------------------------------------------------------------------------

set inward  {}
set outward {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        if {[get_name $pin] eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inward $pin
        } else {
            lappend outward $pin
        }
    }
}

foreach {direction pins} [list in $inward out $outward] {
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count $path_count \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            fail "no $check path crosses the lanes' $direction pins"
            continue
        }
        puts [format "crossing %-3s %-5s worst %9.2f ps" $direction $check [get_property [lindex $ends 0] slack]]
        foreach end $ends {
            puts [format "    %9.2f  %-60s %s" [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        report_checks -through $pins -path_delay $side -group_path_count 1 -fields {cap slew fanout} \
            -digits 2 >> $report
    }
}

# Worst paths overall
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 1 -fields {cap slew fanout} -digits 2 >> $report
report_checks -path_delay min -group_path_count 1 -fields {cap slew fanout} -digits 2 >> $report

if {[llength $failures] > 0} {
    puts "flat timing $mode $corner: [llength $failures] failed"
    exit 1
}
puts "flat timing $mode $corner: all met"
