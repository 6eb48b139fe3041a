# ==============================================================================
# picture.tcl : layout picture of a saved stage
# ==============================================================================

# Runs in the open OpenROAD, which cannot read the router's database, so the
# stage is read back from its DEF.

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The resolution is given in microns a pixel, or follows from a width in
# pixels.
if {[info exists ::env(PICTURE_WIDTH)]} {
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
  set resolution [expr {$die_width / $::env(PICTURE_WIDTH)}]
} else {
  set resolution $::env(PICTURE_RESOLUTION)
}

# The batch session takes display settings only as options of save_image.
# The grid is drawn at the floorplan and hidden once cells are placed. The
# clock tree is drawn where asked, and filler cells never.
set grid [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)}]
set clock [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)}]
save_image -resolution $resolution \
  -display_option {Nets/Signal false} \
  -display_option [list Nets/Clock $clock] \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option [list Nets/Power $grid] \
  -display_option [list Nets/Ground $grid] \
  $::env(PICTURE_PNG)

if {[info exists ::env(PICTURE_DENSITY_PNG)]} {
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Heat\ Maps/Placement\ Density true} \
    $::env(PICTURE_DENSITY_PNG)
}

if {[info exists ::env(PICTURE_CONGESTION_PNG)]} {
  save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Heat\ Maps/Estimated\ Congestion\ (RUDY) true} \
    $::env(PICTURE_CONGESTION_PNG)
}
