# ============================================================================
# spine_wires.tcl: nets that cross the spine beside the trunk, placed top
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(LANE_LEF)
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Trunk edges and spine band from the placed lanes
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vtu_lane"} {
        regexp {([0-9]+)$} [$inst getName] -> index
        dict set lanes $index [$inst getBBox]
    }
}
if {[dict size $lanes] != 8} {
    error "spine wires: expected 8 lanes, found [dict size $lanes]"
}
set west_cut [[dict get $lanes 1] xMax]
set east_cut [[dict get $lanes 2] xMin]
set band_low  [[dict get $lanes 0] yMax]
set band_high [[dict get $lanes 4] yMin]

# A net crosses a cut if its pins lie on both sides of it and its box
# reaches into the spine band.
proc crosses {xs ys cut low high} {
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    expr {$x0 < $cut && $x1 > $cut && $y1 > $low && $y0 < $high}
}
set west 0
set east 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[crosses $xs $ys $west_cut $band_low $band_high]} {
        incr west
    }
    if {[crosses $xs $ys $east_cut $band_low $band_high]} {
        incr east
    }
}
set spine [expr {($band_high - $band_low) / double($dbu)}]
puts [format "spine             %8.2f um" $spine]
puts [format "crossing west     %8d nets at x = %.2f um" $west [expr {$west_cut / double($dbu)}]]
puts [format "crossing east     %8d nets at x = %.2f um" $east [expr {$east_cut / double($dbu)}]]
puts [format "wires per um      %8.2f (planned 30.81)" [expr {max($west, $east) / $spine}]]

set out [open $::env(SPINE_WIRES) w]
puts $out [expr {max($west, $east)}]
close $out
