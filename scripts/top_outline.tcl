# ============================================================================
# top_outline.tcl: spine wire count and top outline
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lane_lef $::env(LANE_LEF)
set netlist  $::env(TOP_NETLIST)
set output   $::env(TOP_OUTLINE)
set order    $::env(SOUTH_PINS)

# Fixed sizes
set margin   1.08
set channel  6.48
set trunk    36.0
set row_height 0.27
set site_width 0.054

# Track supply
# Horizontal wires beside the trunk run on M2, M4 and M6 (M7 is vertical and
# M8 power). M2 loses one track in seven to the rails, the global router
# keeps 25% of each layer back, and 70% of the rest is planned for use.
set use        0.70
set adjustment 0.25
set horizontal [expr {(6.0 / 0.27) + (1.0 / 0.048) + (1.0 / 0.064)}]
set vertical   [expr {(1.0 / 0.036) + (1.0 / 0.048) + (1.0 / 0.064)}]
set horizontal_density [expr {$horizontal * (1 - $adjustment) * $use}]
set vertical_density   [expr {$vertical * (1 - $adjustment) * $use}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lane_lef
read_verilog $netlist
link_design vtu

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster vtu_lane]
set lane_width  [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# Lanes by side
# Lanes 0, 1, 4 and 5 lie west of the trunk, 2, 3, 6 and 7 east of it.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vtu_lane"} {
        lappend lanes [$inst getName]
    }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
    error "top outline: expected 8 lanes, found [llength $lanes]"
}

# Wires beside the trunk
# Each distinct net at a lane's signal pins crosses the spine beside the
# trunk once; a net shared by several lanes of a side counts once.
foreach side {west east} {
    set nets($side) {}
}
foreach kind {disp fill req res other} {
    foreach side {west east} {
        set count($side,$kind) 0
    }
}
foreach name $lanes {
    regexp {([0-9]+)$} $name -> index
    set side [expr {($index % 4) < 2 ? "west" : "east"}]
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "clk"} {
            continue
        }
        set net_name [$net getName]
        if {[lsearch -exact $nets($side) $net_name] >= 0} {
            continue
        }
        lappend nets($side) $net_name
        set kind other
        regexp {^(disp|fill|req|res)_} $pin -> kind
        incr count($side,$kind)
    }
}
set beside [expr {max([llength $nets(west)], [llength $nets(east)])}]

# Where a placed top exists, its count of nets across the trunk's edges in
# the spine (spine_wires.tcl) counts too, since spine stages and merges can
# make more wires cross there than meet the lanes.
set placed_count 0
if {[info exists ::env(SPINE_WIRES)] && [file exists $::env(SPINE_WIRES)]} {
    set file [open $::env(SPINE_WIRES)]
    set placed_count [string trim [read $file]]
    close $file
}
set beside [expr {max($beside, $placed_count)}]
set spine  [expr {ceil($beside / $horizontal_density / (2 * $row_height)) * 2 * $row_height}]

# South strip
# The channel pins west of the trunk (ray, request) and east of it (fill,
# result) run along the strip to the trunk.
set ports {}
set file [open $order]
foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend ports $line
}
close $file
set west_ports 0
set east_ports 0
foreach port $ports {
    set low  0
    set high -1
    regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $port -> port low high
    set pattern [format {^%s\[([0-9]+)\]$} $port]
    set width 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port} {
            incr width
        } elseif {[regexp $pattern $name -> bit] && ($high < 0 || ($bit >= $low && $bit <= $high))} {
            incr width
        }
    }
    if {$width == 0} {
        error "top outline: port $port of $order is not in the netlist"
    }
    if {[regexp {^(ray|req)_} $port]} {
        incr west_ports $width
    } else {
        incr east_ports $width
    }
}
set along [expr {max($west_ports, $east_ports)}]
set strip [expr {ceil($along / $horizontal_density / (2 * $row_height)) * 2 * $row_height}]

# Trunk
# Every channel pin also climbs the trunk from the strip to the spine.
set climbing [expr {$west_ports + $east_ports}]
set trunk [expr {max($trunk, ceil($climbing / $vertical_density / $site_width) * $site_width)}]
set trunk [expr {ceil($trunk / $site_width) * $site_width}]

# Outline
set die_width  [expr {2 * $margin + 4 * $lane_width + 2 * $channel + $trunk}]
set die_height [expr {2 * $margin + $strip + 2 * $lane_height + $spine}]
set die_width  [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height + 2 * $margin}]

puts [format "lane                %8.2f x %8.2f um" $lane_width $lane_height]
foreach side {west east} {
    puts [format "beside trunk %-5s  %5d nets (dispatch %d, fill %d, request %d, result %d, other %d)" \
        $side [llength $nets($side)] $count($side,disp) $count($side,fill) \
        $count($side,req) $count($side,res) $count($side,other)]
}
puts [format "placed crossing     %5d nets" $placed_count]
puts [format "horizontal supply   %8.2f tracks/um, %.2f wires/um planned" $horizontal $horizontal_density]
puts [format "vertical supply     %8.2f tracks/um, %.2f wires/um planned" $vertical $vertical_density]
puts [format "spine               %8.2f um for %d wires" $spine $beside]
puts [format "south strip         %8.2f um for %d wires (west %d, east %d)" $strip $along $west_ports $east_ports]
puts [format "trunk               %8.2f um (%d wires climb)" $trunk $climbing]
puts [format "die                 %8.2f x %8.2f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]

set out [open $output w]
puts $out "# ============================================================================"
puts $out "# outline.mk: top outline, generated by scripts/top_outline.tcl"
puts $out "# ============================================================================"
puts $out ""
puts $out [format "# %d wires beside the trunk (%d at the lane pins, %d crossing the placed spine)," \
    $beside [expr {max([llength $nets(west)], [llength $nets(east)])}] $placed_count]
puts $out [format "# %d along the south strip" $along]
puts $out ""
puts $out [format "export TOP_MARGIN  = %.3f" $margin]
puts $out [format "export TOP_STRIP   = %.3f" $strip]
puts $out [format "export TOP_SPINE   = %.3f" $spine]
puts $out [format "export TOP_TRUNK   = %.3f" $trunk]
puts $out [format "export TOP_CHANNEL = %.3f" $channel]
puts $out [format "export CORE_AREA   = %.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts $out [format "export DIE_AREA    = 0 0 %.3f %.3f" $die_width $die_height]
close $out
