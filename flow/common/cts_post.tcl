# ============================================================================
# cts_post.tcl: SRAM clocks, small gated clocks, repair on the tree
# ============================================================================

set block [ord::get_db_block]

# Register leaves of a tree
# Each register clock pin reached from the root through buffers and an even
# count of inverters, with its location.
proc register_leaves {net inversions} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set turn [expr {$inversions + [string match INV* $master]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[register_leaves [$output getNet] $turn]
                }
            }
        } elseif {[regexp {^SDF} $master] && $inversions % 2 == 0} {
            lassign [$inst getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    return $leaves
}

# SRAM clock pins on the nearest register's leaf net
foreach entry $::sram_clock_pins {
    lassign $entry name root
    set pin  [[$block findInst $name] findITerm clk]
    set box  [$pin getBBox]
    set best {}
    set reach inf
    foreach leaf [register_leaves [$block findNet $root] 0] {
        lassign $leaf net x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $reach} {
            set reach $distance
            set best  $net
        }
    }
    if {$best eq ""} {
        error "cts: no register leaf of $root for $name"
    }
    $pin connect $best
    puts [format "cts: %s clk on %s, %.1f um from its register" $name [$best getName] \
        [expr {$reach / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]

    # The tree sized the leaf's buffer without the SRAM's clock pin, and the
    # registers on such a leaf read up to 75 ps of clock slew at the typical
    # corner, over sign-off's 60. The leaf's buffer is made stronger.
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                $driver swapMaster [[ord::get_db] findMaster $::env(CTS_SRAM_LEAF_BUFFER)]
            }
        }
    }
}

# Small gated clocks
# The tree builder may leave a gate that drives ten registers or fewer
# without a buffer, and such a clock has no tree to sign off. Each gate that
# still drives a register directly gets one buffer.
set gated 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -net [$net getName] -buffer_cell $::env(CTS_GATE_BUFFER) -buffer_name gated_clock_buffer
            incr gated
            break
        }
    }
}
puts "cts: $gated gated clocks given a buffer"

# Constraints on the built tree
# The port budgets count from the mean arrival at the registers once the tree
# is built, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Insertion delay and skew
# Rising-edge latency at each scan flop, midway between early and late, so
# that SRAMs and clock gates stay out of the spread.
proc register_arrivals {corner} {
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {$pin eq ""} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    lsort -real $times
}

set report $::env(REPORTS_DIR)/4_clock.rpt
set out [open $report w]
foreach corner $::env(CORNERS) {
    set times [register_arrivals $corner]
    if {[llength $times] == 0} {
        puts $out "$corner: no register arrivals read"
        continue
    }
    puts $out [format "%-5s registers %5d  insertion min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
        $corner [llength $times] [lindex $times 0] [mean_clock_arrival clk $corner] [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
}
close $out
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report

# The step's metrics were taken before this hook, so they are taken again
report_metrics 4 "cts final"
