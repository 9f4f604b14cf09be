# ============================================================================
# pins.tcl: lane ports on the south edge, grouped by channel
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Span between the macro columns
# The columns stand on the south edge, so the pins take the stretch between
# them, less the halo and keep-out of each column.
set bank_width [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set reserve    [expr {$bank_width + 1.08 + 3.24}]
set span_left  [expr {[$core xMin] / double($dbu) + $reserve}]
set span_right [expr {[$core xMax] / double($dbu) - $reserve}]

# Channels, west to east
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [get_ports $pattern]] {
            lappend names [get_name $port]
        }
    }
    return $names
}
set channels [list \
    [ports_of {disp_valid disp_data*}] \
    [ports_of {fill_valid fill_slot* fill_data*}] \
    [ports_of {clk rst_n scan_en scan_in* scan_out*}] \
    [ports_of {req_valid req_addr* req_slot* req_ready}] \
    [ports_of {res_valid res_data* res_ready}]]

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
set total 0
foreach channel $channels {
    incr total [llength $channel]
}
if {$total != $signals} {
    error "lane pins: channels hold $total of $signals signal ports"
}

# Each channel gets a share of the span by its port count
set pitch [expr {($span_right - $span_left) / $total}]
set begin $span_left
foreach channel $channels {
    set end [expr {$begin + $pitch * [llength $channel]}]
    set_io_pin_constraint -pin_names $channel -region [format "bottom:%.3f-%.3f" $begin $end]
    set_io_pin_constraint -pin_names $channel -group -order
    set begin $end
}
