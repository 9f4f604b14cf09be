# ============================================================================
# check_handoff_sdc.tcl: a hand-off SDC read alone with its netlist
# ============================================================================

# One SDC, level and corner per session. Every failure is listed, and the
# run ends with exit code 1.
set sdc     $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set level   $::env(HANDOFF_LEVEL)
set corner  $::env(HANDOFF_CORNER)
set views   $::env(HANDOFF_VIEWS)
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL  $text"
}
proc pass {text} {
    puts "pass  $text"
}
proc stop {text} {
    puts "FAIL  $text"
    exit 1
}

foreach file [list $sdc $netlist] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}
if {$level ni {vtu vtu_lane}} {
    stop "level is '$level', not vtu or vtu_lane"
}

# Text
# Nothing may be sourced, and no path may lead outside the file.
set stream [open $sdc]
set text [read $stream]
close $stream
set sourced [regexp -all -line {^\s*source\s} $text]
set paths   [regexp -all -line {(^|[\s\"\{])/[A-Za-z]} $text]
if {$sourced || $paths} {
    fail "$sdc sources $sourced files and names $paths absolute paths"
} else {
    pass "no file sourced and no absolute path"
}

# Libraries of the corner
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                      SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
if {$level eq "vtu"} {
    read_liberty $views/vtu_lane_$corner.lib
} else {
    foreach sram {fakeram_256x64 fakeram7_128x64} {
        read_liberty $lib_dir/$sram.lib
    }
}
read_verilog $netlist
if {![link_design $level]} {
    stop "$netlist does not link as $level"
}

# Constraints
# The SDC is read in a fresh interpreter, so a call to a procedure that
# only the sign-off installation defines stops it.
if {[info commands at_mean_arrival] ne ""} {
    stop "the session already defines at_mean_arrival"
}
if {[catch {source $sdc} message]} {
    fail "$sdc stops: $message"
} else {
    pass "read to the end"
}
if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text -> pin]} {
    fail "no reference pin"
} elseif {[llength [get_pins -quiet $pin]] != 1} {
    fail "reference pin $pin is not in the netlist"
} else {
    pass "reference pin $pin found"
}

# Endpoints
# Every output and register input is constrained on clk.
with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
set lines [lsearch -all -inline -nocase [split $report \n] *unconstrained*]
if {[llength $lines]} {
    fail "unconstrained endpoints: [string range [join $lines] 0 300]"
} else {
    pass "no unconstrained endpoint"
}

if {[llength $failures]} {
    puts "handoff sdc: [llength $failures] failures"
    exit 1
}
puts "handoff sdc: pass"
