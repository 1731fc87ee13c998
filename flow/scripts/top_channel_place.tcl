# ------------------------------------------------------------------------------
# top_channel_place.tcl
# Soft placement blockages over the channels between partitions
# ------------------------------------------------------------------------------

# Each channel is blocked for global placement from the partitions' south
# edge to 40 um below their north edge. The top's cells belong in the spine
# along the partitions' north edges. Cells that the placer spreads down a
# 10.37 um channel (the return bus's age matrix, credit flags and hold entry
# clock gate clones) pull the clock branch that serves it some 240 um down
# the channel. Such branches come up to 150 ps late, and hold misses remain
# after the tree's repair (Top on the Present RTL, sections 14 and 15).
#
# The 40 um left at the top of each channel keep room for the cells at the
# partitions' side pins (the write data pins stand at y = 208 to 231 um).
# Repair buffers and legalization may still use the channels, since the
# blockages are soft.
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
