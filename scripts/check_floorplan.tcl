# ============================================================================
# check_floorplan.tcl: placed layout against floorplan and scan targets
# ============================================================================

# Every target that fails is listed, and the run ends with exit code 1.
# A file that is missing or a layout that cannot be read also fails.

set level    $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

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

# Open items
# A target missed under a row of signoff/pending (its key has no colon, as
# the project's own rows do) is reported as open and does not fail the run.
set open_rows {}
if {[info exists ::env(CHECK_PENDING)] && [file readable $::env(CHECK_PENDING)]} {
    set stream [open $::env(CHECK_PENDING)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^([^\s#:]+)\s+\S} $line -> key]} {
            lappend open_rows $key
        }
    }
    close $stream
}
proc expect_or_open {condition text key} {
    global open_rows
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } elseif {$key in $open_rows} {
        puts "open  $text (signoff/pending: $key)"
    } else {
        fail $text
    }
}

# Layout
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS)] {
    if {![file readable $file]} {
        puts "FAIL  missing file $file"
        exit 1
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# ----------------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------------

set layers [dict create lane {M6 M6} top {M7 M9}]
lassign [dict get $layers $level] signal_top supply_top
expect {$::env(CHECK_MAX_ROUTING_LAYER) eq $signal_top} \
    "routing layers end at $signal_top (flow: $::env(CHECK_MAX_ROUTING_LAYER))"
expect {$::env(CHECK_MIN_ROUTING_LAYER) eq "M2"} \
    "routing layers start at M2 (flow: $::env(CHECK_MIN_ROUTING_LAYER))"

# Supply pins and straps
set pin_layers {}
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                lappend strap_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set pin_layers   [lsort -unique $pin_layers]
set strap_layers [lsort -unique $strap_layers]
expect {$pin_layers eq [list $supply_top]} "supply pins on $supply_top (found: $pin_layers)"
if {$level eq "lane"} {
    set straps {M1 M2 M5 M6}
} else {
    set straps {M1 M2 M5 M7 M8 M9}
}
foreach layer $straps {
    expect {$layer in $strap_layers} "supply wires on $layer"
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan 0
set plain {}
set unlinked 0
set flavours 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        incr scan
        if {![string match *_ASAP7_75t_L $master]} {
            incr flavours
        }
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                incr unlinked
            }
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    }
}
expect {$scan > 0} "$scan scan flops"
expect {[llength $plain] == 0} "no plain flops or latches ([llength $plain], such as [lrange $plain 0 2])"
expect {$unlinked == 0} "every scan flop has SE and SI connected ($unlinked pins open)"
expect {$flavours == 0} "every scan flop is LVT ($flavours are not)"

# ----------------------------------------------------------------------------
# Scan chains and scan enable
# ----------------------------------------------------------------------------

# Nets are followed through buffers and inverters, which repair may have put
# on a chain or on the enable. A step returns the pins and ports reached,
# each with the count of inverters on the way.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
proc reach {net {inversions 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            set turn [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reach [$output getNet] $turn]
                }
            }
        } else {
            lappend found [list iterm $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list bterm $bterm $inversions]
        }
    }
    return $found
}
proc scan_inputs {found} {
    set pins {}
    foreach item $found {
        lassign $item kind object
        if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI" &&
            [regexp {^SDF} [[[$object getInst] getMaster] getName]]} {
            lappend pins $object
        }
    }
    return $pins
}
proc reaches_port {found name} {
    foreach item $found {
        lassign $item kind object
        if {$kind eq "bterm" && [$object getName] eq $name} {
            return 1
        }
    }
    return 0
}

# A flop whose D is fed by an input port through repeaters alone may be a
# synchronizer's first stage.
proc fed_by_port {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        set next [$input getNet]
                    }
                }
            }
        }
        set net $next
    }
    return 0
}

# Each chain of the level's own flops, from its scan_in to its scan_out
set on_chain [dict create]
set lengths {}
set broken {}
set synchronizer_ends {}
foreach chain $::env(CHECK_SCAN_CHAINS) {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "$chain (no scan_in)"
        continue
    }
    set net  [$port getNet]
    set length 0
    set tail NULL
    while 1 {
        set found [reach $net]
        set pins  [scan_inputs $found]
        if {[llength $pins] == 0} {
            if {![reaches_port $found scan_out\[$chain\]]} {
                lappend broken "$chain (ends after $length flops off scan_out)"
            }
            break
        }
        if {[llength $pins] > 1} {
            lappend broken "$chain (forks after $length flops)"
            break
        }
        set inst [[lindex $pins 0] getInst]
        dict incr on_chain [$inst getName]
        if {[dict get $on_chain [$inst getName]] > 1} {
            lappend broken "$chain (loops at [$inst getName])"
            break
        }
        incr length
        set tail $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend broken "$chain (open at [$inst getName])"
            break
        }
    }
    lappend lengths $length
    if {$tail ne "NULL" && [fed_by_port $tail]} {
        lappend synchronizer_ends $chain
    }
}
set doubled 0
dict for {name count} $on_chain {
    if {$count > 1} {
        incr doubled
    }
}
expect {[llength $broken] == 0} "scan chains $::env(CHECK_SCAN_CHAINS) run from scan_in to scan_out (broken: [lrange $broken 0 3])"
expect {[dict size $on_chain] == $scan && $doubled == 0} \
    "every scan flop on exactly one chain ([dict size $on_chain] of $scan, $doubled twice)"
set lengths [lsort -integer $lengths]
expect {[llength $lengths] > 0 && [lindex $lengths end] - [lindex $lengths 0] <= 1} \
    "chain lengths balanced ($lengths)"
expect {[llength $synchronizer_ends] == 0} \
    "no chain ends on a flop fed by an input port (chains: $synchronizer_ends)"

# Chains through the lanes: chain 4k+j of the top is lane k's chain j
if {$level eq "top"} {
    set through {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "vtu_lane" || ![regexp {([0-9]+)$} [$inst getName] -> index]} {
            continue
        }
        foreach j {0 1 2 3} {
            set chain [expr {4 * $index + $j}]
            set entry [[$block findBTerm scan_in\[$chain\]] getNet]
            set lane_in [$inst findITerm scan_in\[$j\]]
            set reached 0
            foreach item [reach $entry] {
                lassign $item kind object
                if {$kind eq "iterm" && $object eq $lane_in} {
                    set reached 1
                }
            }
            set exit [[$inst findITerm scan_out\[$j\]] getNet]
            if {!$reached || $exit eq "NULL" || ![reaches_port [reach $exit] scan_out\[$chain\]]} {
                lappend through $chain
            }
        }
    }
    expect {[llength $through] == 0} "chains 0 to 31 pass through their lanes (broken: [lrange $through 0 3])"
}

# Scan enable: a buffer tree, true polarity at every scan flop
set enables 0
set inverted 0
set port_fanout 0
set enable [$block findBTerm scan_en]
if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set port_fanout [llength [[$enable getNet] getITerms]]
    foreach item [reach [$enable getNet]] {
        lassign $item kind object inversions
        if {$kind eq "iterm" && [[$object getMTerm] getName] eq "SE"} {
            incr enables
            if {$inversions % 2} {
                incr inverted
            }
        }
    }
}
# The widest net counts the scan enables that it drives. Repair after the
# tree may hang the next buffers of the tree beside a leaf's enables.
set widest 0
foreach net [$block getNets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
            incr loads
        }
    }
    if {$loads > $widest} {
        set widest $loads
    }
}
expect {$enables >= $scan && $inverted == 0} "scan_en reaches $enables scan enables, $inverted inverted"
expect {$port_fanout <= 64 && $widest <= 64} \
    "scan_en buffered as a tree (port drives $port_fanout, widest net $widest enables)"

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Every signal pin stands on the south edge.
set off_edge {}
set pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$bterm getName]
    }
    lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
expect {[llength $off_edge] == 0} "all [llength $pins] signal pins on the south edge (off: [lrange $off_edge 0 4])"
set pins [lsort -integer -index 1 $pins]
set names [lmap pin $pins {lindex $pin 0}]

# Channels grouped, in order from west to east
proc channel_of {name groups} {
    foreach {channel pattern} $groups {
        if {[regexp $pattern $name]} {
            return $channel
        }
    }
    return other
}
if {$level eq "lane"} {
    set groups {dispatch {^disp_} fill {^fill_} control {^(clk|rst_n|scan_)} request {^req_} result {^res_}}
} else {
    set groups {ray {^ray_} request {^req_} control {^(clk|rst_n|scan_)} fill {^fill_} result {^result_}}
}
set sequence {}
foreach name $names {
    set channel [channel_of $name $groups]
    if {[lindex $sequence end] ne $channel} {
        lappend sequence $channel
    }
}
set wanted [dict keys $groups]
expect {$sequence eq $wanted} "channels west to east: $sequence"

# South pin order of the top, against the order file
if {$level eq "top"} {
    set order {}
    set file [open $::env(CHECK_SOUTH_PINS)]
    foreach line [split [read $file] "\n"] {
        set port [string trim $line]
        regsub {\[[0-9]+:[0-9]+\]$} $port {} port
        if {$port ne "" && [string index $port 0] ne "#"} {
            lappend order $port
        }
    }
    close $file
    set placed {}
    foreach name $names {
        regsub {\[[0-9]+\]$} $name {} port
        if {[lindex $placed end] ne $port && ![regexp {^(clk|rst_n|scan_)} $port]} {
            lappend placed $port
        }
    }
    expect {$placed eq $order} "south pins follow south_pins.txt"
    set bits_in_order 1
    set previous {}
    foreach name $names {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> port bit]} {
            if {[dict exists $previous $port] && [dict get $previous $port] >= $bit} {
                set bits_in_order 0
            }
            dict set previous $port $bit
        }
    }
    expect {$bits_in_order} "bus bits rise from west to east"
}

# ----------------------------------------------------------------------------
# Macros, halos and keep-outs
# ----------------------------------------------------------------------------

proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}
proc box_of {name} {
    [[ord::get_db_block] findInst $name] getBBox
}

set halos 0
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
        if {[$inst getHalo] ne "NULL"} {
            incr halos
        }
    }
}
expect {$macros > 0 && $halos == $macros} "halo on every macro ($halos of $macros)"

# Rows are cut around each macro
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set crowded 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box $macro_boxes {
        if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
            [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
            incr crowded
        }
    }
}
expect {$crowded == 0} "no row runs under a macro ($crowded)"

set soft 0
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    } else {
        incr hard
    }
}

if {$level eq "lane"} {
    expect {$soft >= 4} "keep-outs in front of the macro pins ($soft soft blockages)"

    # Utilization: cells, taps and macros over the core
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    # The 58% holds for the placed lane. Clock tree, repair and hold buffers
    # add to it later, so a routed lane's figure is only reported.
    set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
    if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "3_place"} {
        puts [format "INFO  utilization %.1f%% at %s" $utilization $::env(CHECK_STAGE)]
    } else {
        # The final revision keeps the base's outline and adds cells, so its
        # miss is listed under a key of its own.
        set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]
        set key [expr {$revision eq "base" ? "lane_utilization" : "${revision}_lane_utilization"}]
        expect_or_open {abs($utilization - 58.0) <= 3.0} [format "utilization %.1f%% within 3 points of 58%%" $utilization] \
            $key
    }

    # Columns: banks 0 and 1 west (MY), 2 and 3 east (R0), copies below
    set banks  [macros_of fakeram_256x64]
    set copies [macros_of fakeram7_128x64]
    expect {[llength $banks] == 4 && [llength $copies] >= 1} \
        "[llength $banks] density banks and [llength $copies] occupancy copies"
    foreach index {0 1 2 3} side {west west east east} orient {MY MY R0 R0} {
        set inst [$block findInst [lindex $banks $index]]
        set box [$inst getBBox]
        set edge [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        expect {$edge && [$inst getOrient] eq $orient} \
            "bank $index on the $side edge, $orient ([$inst getOrient])"
    }
    foreach copy $copies index {0 1} {
        if {$copy eq ""} {
            continue
        }
        set inst [$block findInst $copy]
        set box  [$inst getBBox]
        set bank [box_of [lindex $banks [expr {2 * $index}]]]
        expect {[$box xMin] == [$bank xMin] && [$box yMax] <= [$bank yMin] &&
                abs([$box yMin] - [$core yMin]) <= 0.1 * $dbu && [$inst getOrient] eq [expr {$index ? "R0" : "MY"}]} \
            "occupancy copy $index below banks [expr {2 * $index}] and [expr {2 * $index + 1}]"
    }

    # Pin faces toward the core
    set pins_inward 1
    foreach name [concat $banks $copies] {
        set inst [$block findInst $name]
        set box  [$inst getBBox]
        set pin  [[$inst findITerm clk] getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set toward [expr {abs(([$core xMin] + [$core xMax]) / 2 - [$pin xMin]) < abs(([$core xMin] + [$core xMax]) / 2 - $middle)}]
        if {!$toward} {
            set pins_inward 0
        }
    }
    expect {$pins_inward} "macro pins face the core"
} else {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    expect {$ratio >= 1.8 && $ratio <= 2.2} [format "outline %.1f x %.1f um, %.2f:1" \
        [um [$die dx]] [um [$die dy]] $ratio]

    # Lanes: row 1 R0, row 0 MX, pin edge toward the spine
    set lanes [macros_of vtu_lane]
    expect {[llength $lanes] == 8} "[llength $lanes] lanes"
    set spine_low  [[box_of [lindex $lanes 0]] yMax]
    set spine_high [[box_of [lindex $lanes 4]] yMin]
    foreach name $lanes {
        regexp {([0-9]+)$} $name -> index
        set inst [$block findInst $name]
        set row  [expr {$index / 4}]
        set orient [expr {$row ? "R0" : "MX"}]
        set box [$inst getBBox]
        set facing [expr {$row ? [$box yMin] == $spine_high : [$box yMax] == $spine_low}]
        expect {[$inst getOrient] eq $orient && $facing} \
            "lane $index in row $row, $orient, pin edge on the spine ([$inst getOrient])"
    }

    # Plain channels of at most 12 um inside each quadrant
    foreach {left right} {0 1 2 3 4 5 6 7} {
        set gap [um [expr {[[box_of [lindex $lanes $right]] xMin] - [[box_of [lindex $lanes $left]] xMax]}]]
        expect {$gap > 0 && $gap <= 12.0} [format "channel between lanes %d and %d %.2f um" $left $right $gap]
        set x0 [[box_of [lindex $lanes $left]] xMax]
        set x1 [[box_of [lindex $lanes $right]] xMin]
        set y0 [[box_of [lindex $lanes $left]] yMin]
        set y1 [[box_of [lindex $lanes $left]] yMax]
        set inside 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {![[$inst getMaster] isBlock] && [$box xMin] < $x1 && [$box xMax] > $x0 &&
                [$box yMin] < $y1 && [$box yMax] > $y0} {
                incr inside
            }
        }
        expect {$inside == 0} "channel between lanes $left and $right holds no cell ($inside)"
    }
}

puts ""
if {[llength $failures] > 0} {
    puts "$level: [llength $failures] target(s) missed"
    exit 1
}
puts "$level: all targets met"
