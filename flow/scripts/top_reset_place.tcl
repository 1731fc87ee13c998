# ------------------------------------------------------------------------------
# top_reset_place.tcl
# Core reset synchronizer held at the spine's middle
# ------------------------------------------------------------------------------

# The synchronized core reset is the synchronous reset of almost every top
# register, across the whole strip, in one cycle. The synchronizer is placed
# before global placement, beside the core_rst_n pin and the trunk's root at
# the middle of the spine's north edge, and held fixed while the placer
# places the reset's fanout around it. The hook after global placement
# (top_groups.tcl) frees it again for legalization.
#
# Left to the placer, the synchronizer can land far from the middle, and the
# reset tree's paths to the far end of the strip are then the top's worst.
# Moving it only after global placement is worse, because that stretches a
# reset tree that is already placed back across the strip (Top Trunk Routed
# First and Wider Loop, section 6).
#
# Its cells are the two stage registers with their tie cells and the
# test-mode mux that drives the reset net.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set cells {}
foreach inst [$block getInsts] {
  if {[string match {u_core_rst_sync.*} [$inst getName]]} { lappend cells $inst }
}
set registers [lsearch -all -inline -regexp [lmap inst $cells {expr {[[$inst getMaster] isSequential] ? $inst : ""}}] .]
if {[llength $registers] != 2} {
  utl::error FLW 984 "Found [llength $registers] core reset synchronizer registers (u_core_rst_sync.*), not 2."
}
foreach register $registers {
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![[$inst getMaster] isSequential] && [lsearch -exact $cells $inst] < 0} { lappend cells $inst }
    }
  }
}

# Side by side on one row four rows below the core's top edge, centred on
# the middle of the core
set rows [lsort -integer -decreasing -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set y [lindex $rows 4]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set width 0
foreach inst $cells { incr width [[$inst getMaster] getWidth] }
set x [expr {(([$core xMin] + [$core xMax]) / 2 - $width / 2) / $site_width * $site_width}]
foreach inst $cells {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr x [[$inst getMaster] getWidth]
}
utl::info FLW 984 [format "Core reset synchronizer: %d cells held at x = %.1f um, y = %.1f um in global placement." \
  [llength $cells] [expr {($x - $width / 2.0) / $dbu}] [expr {$y / double($dbu)}]]

# Channels kept free in global placement
source flow/scripts/top_channel_place.tcl

# The beat stores' bit-slice placement is a trial step, off in the flow
# (Top on the Present RTL, section 16)
if {[info exists ::env(FDP_STORE_PLACE)] && $::env(FDP_STORE_PLACE)} {
  source flow/scripts/top_datapath_place.tcl
}
