# ============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

set chains [lsort -integer $::env(SCAN_CHAINS)]
set band   [expr {round($::env(SCAN_BAND) * $dbu)}]

# Scan flops by location
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
if {[llength $flops] < [llength $chains]} {
    error "scan stitch: [llength $flops] scan flops for [llength $chains] chains"
}
set flops [lsort -integer -index 1 $flops]

# A flop whose D comes straight from an input port may be the first stage of
# a synchronizer, and a chain must not end on one.
proc fed_by_port {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

proc serpentine {flops band north} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $across]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 [expr {$north ? "-increasing" : "-decreasing"}] $keyed]
    lmap flop $keyed {lindex $flop 0}
}

# Chain ends
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_loop]
        [$inst findITerm QN] connect $net
    }
    return $net
}

# The RTL ties each scan output low, which synthesis leaves as a tie cell,
# often behind a buffer. Such a buffer is kept and reads the chain's last
# flop. Any other driver is replaced by a new buffer beside that flop.
proc drive_port {block net from tail} {
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
            $input disconnect
            $input connect $from
            $inst setLocation {*}[$tail getLocation]
            return
        }
        $driver disconnect
    }
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master [$net getName]_scan_buffer]
    [$buffer findITerm A] connect $from
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$tail getLocation]
    $buffer setPlacementStatus PLACED
}

# Stitching
# Each chain takes an equal share of the flops, a stripe of the core from west
# to east. It runs north through the west half of its stripe and back south
# through the east half, so that both ends lie near the pins on the south edge.
set count [llength $chains]
set total [llength $flops]
set begin 0
set index 0
foreach chain $chains {
    set size   [expr {($total * ($index + 1)) / $count - ($total * $index) / $count}]
    incr index
    set stripe [lrange $flops $begin [expr {$begin + $size - 1}]]
    incr begin $size

    set half  [expr {$size / 2}]
    set order [concat \
        [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $stripe $half end] $band 0]]

    set last [expr {[llength $order] - 1}]
    set tail $last
    while {$tail >= 0 && [fed_by_port [lindex $order $tail]]} {
        incr tail -1
    }
    if {$tail < 0} {
        error "scan stitch: chain $chain holds only flops fed by ports"
    }
    if {$tail != $last} {
        set keep  [lindex $order $tail]
        set order [concat [lreplace $order $tail $tail] [list $keep]]
    }

    set from [port_net $block scan_in\[$chain\]]
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $from
        set from [output_net $inst]
    }
    drive_port $block [port_net $block scan_out\[$chain\]] $from [lindex $order end]
    puts "scan stitch: chain $chain, [llength $order] flops"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
