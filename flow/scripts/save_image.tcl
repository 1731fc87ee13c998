# ------------------------------------------------------------------------------
# save_image.tcl
# Layout picture of a placed or routed database
# ------------------------------------------------------------------------------

read_db $::env(FDP_IMAGE_ODB)

# About 1,800 pixels along the longer side, or FDP_IMAGE_PIXELS. Rails and
# supply straps are hidden, since at this scale they cover the cells.
set pixels 1800.0
if {[info exists ::env(FDP_IMAGE_PIXELS)] && $::env(FDP_IMAGE_PIXELS) ne ""} {
  set pixels [expr {double($::env(FDP_IMAGE_PIXELS))}]
}
set die [[ord::get_db_block] getDieArea]
set longest [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
save_image -resolution [expr {$longest / $pixels}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $::env(FDP_IMAGE_FILE)

# A close-up at full detail where one is asked for (FDP_IMAGE_AREA, in um)
if {[info exists ::env(FDP_IMAGE_AREA)] && $::env(FDP_IMAGE_AREA) ne ""} {
  save_image -area $::env(FDP_IMAGE_AREA) -width 1800 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    [file rootname $::env(FDP_IMAGE_FILE)]_detail.png
}
