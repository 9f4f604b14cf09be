# ============================================================================
# clock_figures.tcl: clock skew and insertion delay of one level
# ============================================================================

# One level at one corner per session, in func. The figures are printed and
# judged against no limit. A missing file, a link or read error, or a report
# that cannot be read ends the run with exit code 1.

set level  $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

proc stop {text} {
    puts "FAIL  $text"
    exit 1
}

if {$level ni {lane top}} {
    stop "level is '$level', not lane or top"
}
if {$corner ni {slow fast}} {
    stop "corner is '$corner', not slow or fast"
}
set inputs [list $::env(CLOCK_NETLIST) $::env(CLOCK_SPEF) $::env(CLOCK_SDC)]
if {$level eq "top"} {
    lappend inputs $::env(CLOCK_LANE_LEF) $::env(CLOCK_LANE_LIB)
}
foreach file $inputs {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}

set_thread_count $::env(CLOCK_THREADS)

# ----------------------------------------------------------------------------
# Design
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
if {$level eq "top"} {
    read_lef $::env(CLOCK_LANE_LEF)
}

# Cell libraries first, since the first one read sets the units
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
foreach sram {fakeram_256x64 fakeram7_128x64} {
    read_liberty $lib_dir/$sram.lib
}
if {$level eq "top"} {
    read_liberty $::env(CLOCK_LANE_LIB)
}

read_verilog $::env(CLOCK_NETLIST)
link_design [dict get {lane vtu_lane top vtu} $level]
read_spef $::env(CLOCK_SPEF)

set SIGNOFF_MODE func
set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again
read_spef $::env(CLOCK_SPEF)

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set out [open $report w]
puts $out "clock figures, $level at $corner, func\n"
close $out

proc skew {check} {
    global report
    with_output_to_variable text {report_clock_skew -$check -digits 2}
    set out [open $report a]
    puts $out $text
    close $out
    if {![regexp "(-?\[0-9.\]+) $check skew" $text -> value]} {
        stop "report_clock_skew -$check gave no $check skew"
    }
    return $value
}
set setup_skew [skew setup]
set hold_skew  [skew hold]

with_output_to_variable latency {report_clock_latency -digits 2}
set out [open $report a]
puts $out $latency
close $out

# ----------------------------------------------------------------------------
# Insertion delay by kind of sink
# ----------------------------------------------------------------------------

# Each sink's rising clock arrival, early and late, with derates
foreach kind {registers sram lanes} {
    set count($kind) 0
    set early($kind) {}
    set late($kind)  {}
}
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^fakeram} $master]} {
        set kind sram
    } elseif {[regexp {^vtu_lane} $master]} {
        set kind lanes
    } else {
        set kind registers
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max]} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    incr count($kind)
    if {$early($kind) eq "" || $min < [lindex $early($kind) 0]} {
        set early($kind) [list $min [get_full_name $pin]]
    }
    if {$late($kind) eq "" || $max > [lindex $late($kind) 0]} {
        set late($kind) [list $max [get_full_name $pin]]
    }
}
if {$count(registers) == 0} {
    stop "no register clock pin found"
}

puts [format "clock  %-4s %-4s  skew setup %7.2f ps  hold %7.2f ps" $level $corner $setup_skew $hold_skew]
foreach kind {registers sram lanes} {
    if {$count($kind) == 0} {
        continue
    }
    lassign $early($kind) min min_pin
    lassign $late($kind) max max_pin
    puts [format "clock  %-4s %-4s  latency %-9s %6d pins  min %7.2f ps  max %7.2f ps  spread %7.2f ps" \
        $level $corner $kind $count($kind) $min $max [expr {$max - $min}]]
    set out [open $report a]
    puts $out "$kind: earliest $min ps at $min_pin, latest $max ps at $max_pin"
    close $out
}
