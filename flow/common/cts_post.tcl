# ============================================================================
# cts_post.tcl: SRAM clocks, gated clocks, port registers, repair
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

# Scan chains by clock leaf
# The chains were stitched by location before the tree. A link between two
# clock gates keeps the derates of the clock paths that its flops do not
# share, and 87% of such links needed a hold buffer in the lane. Each chain
# keeps its flops and its two ends, and takes the others leaf by leaf, in
# the order in which it first reached each leaf.
proc scan_source {iterm trail} {
    upvar $trail passed
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return "port [$bterm getName]"
                }
            }
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            return $inst
        }
        if {![regexp {^(BUF|HB|INV)} $master]} {
            return ""
        }
        lappend passed $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return ""
}

proc clock_crossings {order} {
    set count 0
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        incr count [expr {[[$launch findITerm CLK] getNet] ne [[$capture findITerm CLK] getNet]}]
    }
    return $count
}

# CTS_SCAN_BY_LEAF = 1 reorders the chains; with 0 they stay in the order of
# placement, as in the layouts that were signed off.
if {$::env(CTS_SCAN_BY_LEAF)} {
    set next   {}
    set passed {}
    set flops  0
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        incr flops
        set source [scan_source [$inst findITerm SI] passed]
        if {$source eq ""} {
            error "cts: scan input of [$inst getName] traced to no flop or port"
        }
        if {[dict exists $next $source]} {
            error "cts: two scan inputs read $source"
        }
        dict set next $source $inst
    }

    set chained 0
    foreach chain $::env(SCAN_CHAINS) {
        set key "port scan_in\[$chain\]"
        if {![dict exists $next $key]} {
            error "cts: no flop reads scan_in\[$chain\]"
        }
        set order [list [dict get $next $key]]
        while {[dict exists $next [lindex $order end]]} {
            lappend order [dict get $next [lindex $order end]]
        }
        incr chained [llength $order]

        set first {}
        set keyed {}
        foreach inst [lrange $order 0 end-1] {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $first $leaf]} {
                dict set first $leaf [dict size $first]
            }
            lappend keyed [list $inst [dict get $first $leaf] [llength $keyed]]
        }
        set keyed  [lsort -integer -index 2 $keyed]
        set keyed  [lsort -integer -index 1 $keyed]
        set leafed [concat [lmap entry $keyed {lindex $entry 0}] [list [lindex $order end]]]

        set from  [[[lindex $order 0] findITerm SI] getNet]
        set moved 0
        foreach inst $leafed {
            set input [$inst findITerm SI]
            if {[$input getNet] ne $from} {
                $input disconnect
                $input connect $from
                incr moved
            }
            set from [[$inst findITerm QN] getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block [$inst getName]_scan_loop]
                [$inst findITerm QN] connect $from
            }
        }
        puts [format "cts: chain %s, %d flops, leaf changes %d before and %d after, %d scan inputs moved" \
            $chain [llength $order] [clock_crossings $order] [clock_crossings $leafed] $moved]
    }
    if {$chained != $flops} {
        error "cts: the chains hold $chained of $flops scan flops"
    }

    # Buffers and inverters left without loads
    set passed  [lsort -unique $passed]
    set removed 1
    set unloaded 0
    while {$removed} {
        set removed 0
        set kept {}
        foreach inst $passed {
            set loads 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
            if {$loads == 0} {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        set net [$iterm getNet]
                        $iterm disconnect
                        odb::dbNet_destroy $net
                    }
                }
                odb::dbInst_destroy $inst
                incr removed
                incr unloaded
            } else {
                lappend kept $inst
            }
        }
        set passed [lsort -unique $kept]
    }
    puts "cts: $unloaded buffers and inverters of old scan links taken out"
} else {
    puts "cts: scan chains kept in the order of placement (CTS_SCAN_BY_LEAF = 0)"
}

# Constraints on the built tree
# The port budgets count from the mean arrival at the registers once the tree
# is built, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers
# Registers that an input port reaches, or that reach an output port,
# through logic alone. Sign-off holds each one's clock within 5% of the
# period of the mean register arrival at every corner.
proc port_registers {} {
    set registers [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk scan_en}} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set todo [list $net]
        set seen [dict create]
        while {[llength $todo]} {
            set todo [lassign $todo net]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
                    dict set registers [$inst getName] 1
                    continue
                }
                if {[$master isBlock]} {
                    continue
                }
                foreach next [$inst getITerms] {
                    set turn [expr {$forward ? [$next isOutputSignal] : [$next isInputSignal]}]
                    if {$turn && [$next getNet] ne "NULL"} {
                        lappend todo [$next getNet]
                    }
                }
            }
        }
    }
    return [dict keys $registers]
}

proc port_offsets {names corner} {
    set mean [mean_clock_arrival clk $corner]
    set offsets [dict create]
    foreach name $names {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} {
            error "cts: port register $name has no CLK pin in the timer"
        }
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late]} {
            error "cts: no rising clock arrival at $name/CLK ($corner)"
        }
        dict set offsets $name [expr {($rise_early + $rise_late) / 2 - $mean}]
    }
    return $offsets
}

set period      [get_property [get_clocks clk] period]
set port_limit  [expr {0.05 * $period - $::env(CTS_PORT_MARGIN)}]
set port_names  [port_registers]
if {[llength $port_names] == 0} {
    error "cts: no port register found"
}

# Trial global route
# Clock nets that cross the spine or the lanes can be routed far beyond
# their estimated length. In T30 that made one half of the tree 80 ps later
# after routing than at the tree. The port registers are therefore
# judged and balanced on a trial global route, with the estimate that
# follows extraction. The route stage routes again from the start.
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# Port register balance
# A register that is early by more than half the limit at some corner, and
# late by more than a quarter of it at none, is moved behind a buffer of its
# own on its leaf net, once a round.
set balanced 0
for {set round 1} {$round <= 5} {incr round} {
    set offsets [dict create]
    foreach corner $::env(CORNERS) {
        dict set offsets $corner [port_offsets $port_names $corner]
    }
    set groups [dict create]
    foreach name $port_names {
        set early 0
        set late  0
        foreach corner $::env(CORNERS) {
            set offset [dict get $offsets $corner $name]
            if {$offset < -$port_limit / 2} {
                set early 1
            }
            if {$offset > $port_limit / 4} {
                set late 1
            }
        }
        if {$early && !$late} {
            set net [[[$block findInst $name] findITerm CLK] getNet]
            dict lappend groups [$net getName] $name/CLK
        }
    }
    if {[dict size $groups] == 0} {
        break
    }
    global_route -start_incremental
    dict for {net pins} $groups {
        insert_buffer -load_pins [get_pins $pins] -buffer_cell $::env(CTS_PORT_BUFFER) \
            -buffer_name port_clock_delay -net_name port_clock_delay
        incr balanced [llength $pins]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "cts: round $round, [dict size $groups] leaf nets, [llength [concat {*}[dict values $groups]]] port registers put behind a buffer"
}
puts "cts: $balanced port register clock pins put behind a buffer"

# Late gated clocks
# A clock gate can feed port registers in two groups far apart, such as
# pin registers split between the south strip and the spine. Its subtree
# then crosses the trunk, where the trial route reads it up to 57 ps slower
# than the tree's estimate, and every register behind it is late. A gate
# with a port register beyond the limit and none early by more than half of
# it is moved up the tree, across one buffer a round, while that brings its
# port registers closer to the mean. A move that does not is undone.
proc clock_gate_of {name} {
    set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} $master]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

proc gate_spread {names} {
    set worst 0
    foreach corner $::env(CORNERS) {
        dict for {name offset} [port_offsets $names $corner] {
            set worst [expr {max($worst, abs($offset))}]
        }
    }
    return $worst
}

set gated_ports [dict create]
foreach name $port_names {
    set gate [clock_gate_of $name]
    if {$gate ne ""} {
        dict lappend gated_ports [$gate getName] $name
    }
}

set moved_gates 0
for {set round 1} {$round <= 3} {incr round} {
    set moves {}
    dict for {gate names} $gated_ports {
        set lowest inf
        set highest -inf
        foreach corner $::env(CORNERS) {
            dict for {name offset} [port_offsets $names $corner] {
                set lowest  [expr {min($lowest, $offset)}]
                set highest [expr {max($highest, $offset)}]
            }
        }
        if {$highest <= $port_limit || $lowest <= -$port_limit / 2} {
            continue
        }
        set clock_pin [[$block findInst $gate] findITerm CLK]
        set tap [$clock_pin getNet]
        set driver NULL
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set upper [$iterm getNet]
            }
        }
        lappend moves [list $gate $names $tap $upper [expr {max(-$lowest, $highest)}]]
    }
    if {[llength $moves] == 0} {
        break
    }
    foreach move $moves {
        lassign $move gate names tap upper before
        set clock_pin [[$block findInst $gate] findITerm CLK]
        global_route -start_incremental
        $clock_pin disconnect
        $clock_pin connect $upper
        global_route -end_incremental
        estimate_parasitics -global_routing
        set after [gate_spread $names]
        if {$after < $before} {
            incr moved_gates
            puts [format "cts: round %d, clock gate %s moved from %s to %s, %d port registers within %.1f ps of the mean, %.1f before" \
                $round $gate [$tap getName] [$upper getName] [llength $names] $after $before]
        } else {
            global_route -start_incremental
            $clock_pin disconnect
            $clock_pin connect $tap
            global_route -end_incremental
            estimate_parasitics -global_routing
            puts [format "cts: round %d, clock gate %s left on %s, %.1f ps from the mean on %s" \
                $round $gate [$tap getName] $after [$upper getName]]
            dict unset gated_ports $gate
        }
    }
}
puts "cts: $moved_gates clock gate moves up the tree"

# Port register check
# Judged on the trial global route, before the repairs, which leave the
# tree alone.
set out [open $::env(REPORTS_DIR)/4_clock_ports.rpt w]
set port_misses {}
foreach corner $::env(CORNERS) {
    set offsets [port_offsets $port_names $corner]
    set early {}
    set late  {}
    dict for {name offset} $offsets {
        if {$early eq "" || $offset < [lindex $early 0]} {
            set early [list $offset $name]
        }
        if {$late eq "" || $offset > [lindex $late 0]} {
            set late [list $offset $name]
        }
    }
    set line [format "%-5s port registers %4d  from mean %+6.1f (%s) to %+6.1f (%s) ps, limit +-%.1f ps" \
        $corner [llength $port_names] [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1] $port_limit]
    puts "cts: $line"
    puts $out $line
    if {max(-[lindex $early 0], [lindex $late 0]) > $port_limit} {
        lappend port_misses $corner
    }
}
close $out
if {[llength $port_misses]} {
    error "cts: port register clocks outside +-[format %.1f $port_limit] ps of the mean at $port_misses"
}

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
