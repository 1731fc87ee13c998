# ------------------------------------------------------------------------------
# top_channel_place.tcl
# Soft placement blockages over the channels between partitions
# ------------------------------------------------------------------------------

# The top's cells belong in the spine along the partitions' north edges. In
# run top-s20 global placement spread the return bus's age matrix, credit
# flags and hold entry clock gate clones down the 10.37 um channels to the
# partitions' south edge, and each clock branch that serves a channel then
# ran some 240 um down it: three of the eight branches came 60 to 150 ps
# late, the tree's hold repair added 16,618 buffers and stopped at -78 ps,
# and setup read -643 ps after the tree (run record Top on the Present RTL,
# section 14).
#
# So each channel is blocked for global placement from the partitions'
# south edge to 40 um below their north edge; the 40 um left at the top of
# each channel keep room for the cells at the partitions' side pins (the
# write data pins stand at y = 208 to 231 um). The blockages are soft:
# repair buffers and legalization may still use the channels.
set channel_parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend channel_parts [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set channel_parts [lsort -integer -index 0 $channel_parts]
if {[llength $channel_parts] != 8} {
  utl::error FLW 943 "Channel blockages: [llength $channel_parts] partitions found, 8 expected."
}
for {set index 0} {$index < 7} {incr index} {
  lassign [lindex $channel_parts $index] west_x0 west_x1 west_y0 west_y1
  lassign [lindex $channel_parts [expr {$index + 1}]] east_x0 east_x1 east_y0 east_y1
  set y0 [expr {max($west_y0, $east_y0)}]
  set y1 [expr {min($west_y1, $east_y1) - 40 * $dbu}]
  set blockage [odb::dbBlockage_create $block $west_x1 $y0 $east_x0 $y1]
  $blockage setSoft
  utl::info FLW 944 [format "Channel %d blocked for global placement: x %.2f to %.2f um, y %.2f to %.2f um." \
    $index [expr {$west_x1 / double($dbu)}] [expr {$east_x0 / double($dbu)}] \
    [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
