# ============================================================================
# hold_classes.tcl: hold buffers by class, scan links measured
# ============================================================================

# Runs through the flow's run target, on one saved stage of one level. With
# HOLD_REMOVE set, the hold buffers are taken out after they are classed and
# the same endpoints are timed again, which gives the slack that the repair
# started from. A stage that cannot be read or timed ends the run with exit
# code 1.

source $::env(SCRIPTS_DIR)/load.tcl

set stage  $::env(HOLD_STAGE)
set out    $::env(HOLD_OUT)
set remove [expr {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE) ne "" && $::env(HOLD_REMOVE)}]
set spef   [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]

proc stop {text} {
    puts "FAIL  $text"
    exit 1
}

foreach file [list $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/$stage.sdc] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}
if {$spef ne "" && ![file readable $::env(RESULTS_DIR)/$spef]} {
    stop "missing file $::env(RESULTS_DIR)/$spef"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Design and timing
# ----------------------------------------------------------------------------

load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $::env(RESULTS_DIR)/$spef
} else {
    estimate_parasitics -placement
}

set scenes [lmap scene [sta::scenes] {$scene name}]
if {"fast" ni $scenes} {
    stop "no scene fast, only $scenes"
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_hold {inst} {
    expr {[regexp {^hold[0-9]+$} [$inst getName]] && [is_buffer $inst]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Source of a pin's net through buffers and inverters: {kind name buffers
# holds}, kind being flop, port, or other
proc source_of {iterm} {
    set holds 0
    set buffers 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return [list none "" $buffers $holds]
        }
        if {[string match *dbBTerm $driver]} {
            return [list port [$driver getName] $buffers $holds]
        }
        set inst [$driver getInst]
        if {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
            incr buffers
            incr holds [is_hold $inst]
            set net [[buffer_input $inst] getNet]
            continue
        }
        if {[regexp {^SDF} [[$inst getMaster] getName]]} {
            return [list flop [$inst getName] $buffers $holds]
        }
        return [list other [$inst getName] $buffers $holds]
    }
    return [list none "" $buffers $holds]
}

# Kinds of the loads that a buffer reaches through buffers and inverters:
# SI, SE, D, macro, port, logic
proc load_kinds {inst} {
    set kinds {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue cell]
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[llength [$net getBTerms]]} {
                dict set kinds port 1
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load   [$iterm getInst]
                set master [$load getMaster]
                if {[is_buffer $load] || [string match INV* [$master getName]]} {
                    lappend queue $load
                } elseif {[string match SDF* [$master getName]]} {
                    dict set kinds [[$iterm getMTerm] getName] 1
                } elseif {[$master isBlock]} {
                    dict set kinds macro 1
                } else {
                    dict set kinds logic 1
                }
            }
        }
    }
    join [lsort [dict keys $kinds]] ,
}

# Clock gate above a register: the first ICG met walking up the tree
# through buffers and inverters, or "free" at the clock port
proc clock_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm $driver]} {
            return free
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return "other:[$inst getName]"
        }
        set net [[buffer_input $inst] getNet]
    }
    return free
}

# Rising-edge clock arrival at a pin in the fast scene, midway between
# early and late
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc um {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Class of each hold buffer
# ----------------------------------------------------------------------------

# The worst early path through the buffer's output in the fast scene names
# its start and end. A buffer that no timed path passes is classed by its
# source alone, which for the scan enable is a constant in both modes.
proc end_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell   [get_property $pin instance]
    set master [get_property $cell ref_name]
    set name   [get_property [get_property $pin liberty_port] name]
    if {[string match SDF* $master]} {
        switch -- $name {
            SI { return scan_input }
            SE { return scan_enable }
            D  { return data }
        }
        return other
    }
    if {[string match ICG* $master]} {
        return gate_enable
    }
    if {[[[$::block findInst [get_full_name $cell]] getMaster] isBlock]} {
        return macro
    }
    return other
}

proc hold_class {kind start_port end_port} {
    if {$start_port || $end_port} {
        return port
    }
    switch -- $kind {
        scan_input  { return scan_link }
        scan_enable { return scan_enable }
        data        { return functional }
        macro       { return functional }
    }
    return other
}

set holds {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
    }
}
puts "hold buffers: [llength $holds]"

set buffers [open $out/buffers_$stage.tsv w]
puts $buffers [join {buffer cell area_um2 class start end end_kind slack_ps loads} \t]
set ends {}
set pairs {}
set untimed 0
foreach inst $holds {
    set name   [$inst getName]
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set path   {}
    catch {set path [find_timing_paths -through $output -path_delay min -scene fast]}
    if {[llength $path]} {
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set kind  [end_kind $end]
        set class [hold_class $kind [get_property $start is_port] [get_property $end is_port]]
        set slack [format %.3f [get_property $path slack]]
        if {$class eq "functional" && $kind eq "data" && ![get_property $start is_port]
            && [string match SDF* [get_property [get_property $start instance] ref_name]]} {
            dict lappend pairs [get_full_name $end] [get_full_name [get_property $start instance]]
        }
        set start [get_full_name $start]
        set end   [get_full_name $end]
        dict set ends $end 1
    } else {
        lassign [source_of [buffer_input $inst]] kind source
        set class [expr {$kind eq "port" && $source eq "scan_en" ? "scan_enable" : "untimed"}]
        set start $source
        set end   ""
        set kind  ""
        set slack ""
        incr untimed [expr {$class eq "untimed"}]
    }
    puts $buffers [join [list $name [$master getName] [format %.4f $area] $class $start $end $kind $slack \
        [load_kinds $inst]] \t]
}
close $buffers
puts "hold buffers on no timed path, scan enable aside: $untimed"

# ----------------------------------------------------------------------------
# Power of the hold buffers, typical scene
# ----------------------------------------------------------------------------

if {"typical" in $scenes && [llength $holds]} {
    set names [lmap inst $holds {$inst getName}]
    with_output_to_variable text {report_power -instances [get_cells $names] -scene typical -format json}
    set power [open $out/power_$stage.tsv w]
    puts $power [join {buffer leakage_w total_w} \t]
    set rows [regexp -all -inline {"name": "([^"]+)",\s*"internal": [-0-9.e+]+,\s*"switching": [-0-9.e+]+,\s*"leakage": ([-0-9.e+]+),\s*"total": ([-0-9.e+]+)} $text]
    foreach {match name leakage total} $rows {
        puts $power [join [list $name $leakage $total] \t]
    }
    close $power
    if {[llength $rows] / 4 != [llength $holds]} {
        stop "power read for [expr {[llength $rows] / 4}] of [llength $holds] hold buffers"
    }
    with_output_to_variable text {report_power -scene typical -format json}
    set design [open $out/power_design_$stage.json w]
    puts $design $text
    close $design
}

# ----------------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------------

# Every scan input fed by a flop through buffers and inverters is a link, with or
# without hold buffers, so that both groups can be compared.
set arrivals {}
proc flop_arrival {inst} {
    global arrivals
    set name [$inst getName]
    if {![dict exists $arrivals $name]} {
        dict set arrivals $name [clock_arrival [get_pins -of_objects [get_cells $name] -filter "name == CLK"]]
    }
    dict get $arrivals $name
}

proc link_rows {} {
    global block
    set rows {}
    foreach capture [$block getInsts] {
        if {![regexp {^SDF} [[$capture getMaster] getName]]} {
            continue
        }
        set si [$capture findITerm SI]
        lassign [source_of $si] kind source buffers holds
        if {$kind ne "flop"} {
            continue
        }
        lappend rows [list [$block findInst $source] $capture SI $buffers $holds]
    }
    return $rows
}

# Flop to flop paths of the functional hold buffers, one a data input
proc pair_rows {} {
    global block pairs
    set rows {}
    dict for {end starts} $pairs {
        set capture [$block findInst [get_full_name [get_property [get_pins $end] instance]]]
        set launch  [$block findInst [lindex $starts 0]]
        lappend rows [list $launch $capture D "" [llength $starts]]
    }
    return $rows
}

# The hold check of a link in the fast scene, from the path report: launch
# clock (early), capture clock (late), reconvergence credit, hold time,
# clock to the input and slack
proc link_check {si launch} {
    with_output_to_variable text {report_checks -to $si -path_delay min -scene fast -format json -digits 6}
    set found {}
    foreach key {crpr margin data_arrival_time slack} {
        if {![regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value]} {
            return {}
        }
        dict set found $key [expr {$value * 1e12}]
    }
    set source [string first {"source_clock_path"} $text]
    set target [string first {"target_clock_path"} $text]
    set clock  [string first "\"$launch/CLK\"" $text $source]
    if {$source < 0 || $target < 0 || $clock < 0 || $clock > $target} {
        return {}
    }
    regexp -start $clock {"arrival": ([-0-9.e+]+)} $text -> early
    set arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $text $target end]]
    set late [lindex $arrivals end]
    dict set found launch [expr {$early * 1e12}]
    dict set found capture [expr {$late * 1e12}]
    return $found
}

proc plain {name} {
    string map {\\ ""} $name
}

proc number {value} {
    expr {[string is double -strict $value] ? [format %.3f $value] : ""}
}

proc write_links {file column rows} {
    global block
    set stream [open $file w]
    puts $stream [join [list launch capture buffers holds launch_ps capture_ps skew_ps \
        launch_leaf capture_leaf launch_gate capture_gate distance_um \
        check_launch_ps check_capture_ps crpr_ps hold_time_ps clock_to_input_ps $column] \t]
    set unread 0
    foreach row $rows {
        lassign $row launch capture input buffers holds
        set early [flop_arrival $launch]
        set late  [flop_arrival $capture]
        set skew  [expr {$early ne "" && $late ne "" ? $late - $early : ""}]
        lassign [$launch getLocation] x0 y0
        lassign [$capture getLocation] x1 y1
        set si    [get_pins -of_objects [get_cells [$capture getName]] -filter "name == $input"]
        set check [link_check $si [plain [$launch getName]]]
        if {[dict size $check]} {
            set fields [list [dict get $check launch] [dict get $check capture] [expr {-[dict get $check crpr]}] \
                [expr {-[dict get $check margin]}] [expr {[dict get $check data_arrival_time] - [dict get $check launch]}] \
                [dict get $check slack]]
        } else {
            set fields [list "" "" "" "" "" [get_property $si slack_min]]
            incr unread
        }
        puts $stream [join [concat [list [plain [$launch getName]] [plain [$capture getName]] $buffers $holds \
            [number $early] [number $late] [number $skew] \
            [plain [[[$launch findITerm CLK] getNet] getName]] [plain [[[$capture findITerm CLK] getNet] getName]] \
            [plain [clock_gate [$launch findITerm CLK]]] [plain [clock_gate [$capture findITerm CLK]]] \
            [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]] [lmap field $fields {number $field}]] \t]
    }
    close $stream
    puts "links written to $file, $unread without a path report"
}

write_links $out/links_$stage.tsv slack_ps [link_rows]
write_links $out/pairs_$stage.tsv slack_ps [pair_rows]

# ----------------------------------------------------------------------------
# Slack before the buffers
# ----------------------------------------------------------------------------

if {$remove} {
    set names [lmap inst $holds {$inst getName}]
    remove_buffers [get_cells $names]
    set left 0
    foreach inst [$block getInsts] {
        incr left [is_hold $inst]
    }
    if {$left} {
        stop "$left hold buffers left after their removal"
    }
    estimate_parasitics -placement

    set before [open $out/ends_before_$stage.tsv w]
    puts $before [join {end slack_ps} \t]
    foreach end [dict keys $ends] {
        set pin [get_pins -quiet $end]
        if {$pin eq ""} {
            set pin [get_ports -quiet $end]
        }
        if {$pin eq ""} {
            stop "endpoint $end not found after the removal"
        }
        puts $before [join [list $end [format %.3f [get_property $pin slack_min]]] \t]
    }
    close $before
    write_links $out/links_before_$stage.tsv slack_before_ps [link_rows]
    write_links $out/pairs_before_$stage.tsv slack_before_ps [pair_rows]
    with_output_to_variable text {report_worst_slack -min}
    puts "without hold buffers: $text"
}

puts "hold classes: $stage done, [llength $holds] hold buffers"
