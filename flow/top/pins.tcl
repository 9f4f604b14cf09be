# ============================================================================
# pins.tcl: top ports on the south edge, in the order of south_pins.txt
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

set margin  $::env(TOP_MARGIN)
set trunk   $::env(TOP_TRUNK)
set channel $::env(TOP_CHANNEL)
set lane_width [expr {[[[ord::get_db] findMaster vtu_lane] getWidth] / double($dbu)}]
set trunk_west [expr {$margin + 2 * $lane_width + $channel}]
set trunk_east [expr {$trunk_west + $trunk}]

# Bits of a port, bus or range of a bus (name[low:high]), bit 0 first
proc bits_of {entry} {
    set port $entry
    set low  0
    set high -1
    regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $entry -> port low high
    set pattern [format {^%s\[([0-9]+)\]$} $port]
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            lappend bits $name
        } elseif {[regexp $pattern $name -> bit] && ($high < 0 || ($bit >= $low && $bit <= $high))} {
            lappend bits $name
        }
    }
    if {[llength $bits] == 0} {
        error "south pins: no port $entry"
    }
    lsort -dictionary $bits
}

# Channel pins
# Ray and request pins lie west of the trunk and fill and result pins east
# of it, each group spread evenly over its stretch of the edge.
set west {}
set east {}
set file [open $::env(SOUTH_PINS)]
foreach line [split [read $file] "\n"] {
    set port [string trim $line]
    if {$port eq "" || [string index $port 0] eq "#"} {
        continue
    }
    if {[regexp {^(ray|req)_} $port]} {
        lappend west {*}[bits_of $port]
    } else {
        lappend east {*}[bits_of $port]
    }
}
close $file

# Clock, reset and scan at the trunk
set trunk_pins {}
foreach port {scan_in rst_n clk scan_en scan_out} {
    lappend trunk_pins {*}[bits_of $port]
}

proc spread {pins begin end} {
    set pitch [expr {($end - $begin) / [llength $pins]}]
    set x [expr {$begin + $pitch / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M5 -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
spread $west [expr {$margin + 1.0}] [expr {$trunk_west - 1.0}]
spread $trunk_pins [expr {$trunk_west + 1.0}] [expr {$trunk_east - 1.0}]
spread $east [expr {$trunk_east + 1.0}] [expr {$die_width - $margin - 1.0}]

# Every signal port is placed here
set placed [expr {[llength $west] + [llength $east] + [llength $trunk_pins]}]
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$placed != $signals} {
    error "south pins: $placed of $signals signal ports placed"
}
