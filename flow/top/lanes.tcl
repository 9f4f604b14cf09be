# ============================================================================
# lanes.tcl: eight lanes around the trunk and the spine
# ============================================================================

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

set margin  $::env(TOP_MARGIN)
set strip   $::env(TOP_STRIP)
set spine   $::env(TOP_SPINE)
set trunk   $::env(TOP_TRUNK)
set channel $::env(TOP_CHANNEL)

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vtu_lane"} {
        lappend lanes [$inst getName]
    }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} {
    error "lanes: expected 8 lanes, found [llength $lanes]"
}
set master [[$block findInst [lindex $lanes 0]] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Columns, west to east, and rows
# Lane k stands in row k/4 and column k%4. Row 1 is placed R0 and row 0 MX,
# so that the pin edge of every lane faces the spine between the rows.
set columns [list \
    $margin \
    [expr {$margin + $width + $channel}] \
    [expr {$margin + 2 * $width + $channel + $trunk}] \
    [expr {$margin + 3 * $width + 2 * $channel + $trunk}]]
set rows [list \
    [list [expr {$margin + $strip}] MX] \
    [list [expr {$margin + $strip + $height + $spine}] R0]]

foreach name $lanes {
    regexp {([0-9]+)$} $name -> index
    lassign [lindex $rows [expr {$index / 4}]] y orient
    set x [lindex $columns [expr {$index % 4}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set halo [expr {round(1.08 * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Plain channels
# The channel between the two lanes of a quadrant carries no logic.
foreach row $rows {
    set y [lindex $row 0]
    foreach left {0 2} {
        set x [expr {[lindex $columns $left] + $width}]
        create_blockage -region [list $x $y [expr {$x + $channel}] [expr {$y + $height}]]
    }
}
