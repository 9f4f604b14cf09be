# ============================================================================
# picture.tcl: layout picture of a DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and the top metals only, without the supply nets
set options {}
foreach layer {M1 M2 M3 M4} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)

# Centre of the die at 0.1 um a pixel, where single cells can be seen
set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set area [list [expr {$x - 70}] [expr {$y - 75}] [expr {$x + 70}] [expr {$y + 75}]]
save_image -area $area -resolution 0.1 {*}$options [file rootname $::env(PICTURE_PNG)]_centre.png
