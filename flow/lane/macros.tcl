# ============================================================================
# macros.tcl: lane macro columns, halos and keep-outs
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Macros by kind, in index order
set banks  {}
set copies {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { lappend banks  [$inst getName] }
        fakeram7_128x64 { lappend copies [$inst getName] }
    }
}
set banks  [lsort -dictionary $banks]
set copies [lsort -dictionary $copies]
if {[llength $banks] != 4 || [llength $copies] < 1 || [llength $copies] > 2} {
    error "lane macros: expected 4 density banks and 1 or 2 occupancy copies,\
           found [llength $banks] and [llength $copies]"
}

proc macro_size {name} {
    global dbu
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [macro_size [lindex $banks 0]]  bank_width bank_height
lassign [macro_size [lindex $copies 0]] copy_width copy_height

# Columns
# Each column stands on the south (pin) edge: the pipe's occupancy copy first,
# then its two density banks. The west column is mirrored so that the macro
# pins, which lie on the left edge of the cell, face the core.
set west_x $core_left
set east_x [expr {$core_right - $bank_width}]
set columns [list \
    [list $west_x MY [lindex $copies 0] [lindex $banks 0] [lindex $banks 1]] \
    [list $east_x R0 [lindex $copies 1] [lindex $banks 2] [lindex $banks 3]]]

# Macros of a column stand 2.16 um apart. Abutted, the lowest output pin
# of each upper macro could be reached on M4 only within spacing of the
# obstruction of the macro below. The gap keeps the pins on the rows' and
# the M4 tracks' grid (8 rows, 45 tracks).
set gap 2.16
foreach column $columns {
    lassign $column x orient copy lower upper
    if {$copy ne ""} {
        place_macro -macro_name $copy -location [list $x $core_bottom] -orientation $orient
    }
    set y [expr {$core_bottom + $copy_height + $gap}]
    place_macro -macro_name $lower -location [list $x $y] -orientation $orient
    set y [expr {$y + $bank_height + $gap}]
    place_macro -macro_name $upper -location [list $x $y] -orientation $orient
}

# Halos and keep-outs
# Each macro carries a halo of 1.08 um, which is also where the rows are
# cut (MACRO_ROWS_HALO_X/Y). A soft
# blockage of 3.24 um in front of the pin face keeps the global placer off
# the pin fields, while repair can still put buffers there.
set halo  1.08
set keep  3.24
foreach name [concat $banks $copies] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $keep}] $y1]
    } else {
        set region [list [expr {$x0 - $halo - $keep}] $y0 [expr {$x0 - $halo}] $y1]
    }
    create_blockage -region $region -soft
}
