# ------------------------------------------------------------------------------
# top_groups.tcl
# Host grant loop drawn to the centre of the spine
# ------------------------------------------------------------------------------

# The queue heads, the round robin, the grant multiplexers and the AXI address
# registers close one loop in a single cycle, and the grant returns to every
# queue's head and tail. Global placement draws each queue towards its own
# partition, so the grant crosses the spine twice. After global placement the
# loop's cells are moved towards the centre, keeping their order, and
# legalization and repair follow. A fence in global placement was tried
# first: the placer counts the channel-mouth blockages against every region,
# and the fenced centre pushed the W FIFO, the return bus and the tag table
# out along the spine.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Loop cells
# ==============================================================================
# Loop registers: the arbiter's own, without the quarter-point registers of
# each partition's requests, and the AXI manager's AR and AW registers, whose
# valid and skid state feeds the grant.
set sequential {}
set loop_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  dict set sequential $name 1
  if {[regexp {^u_host_arb\.(west|east)_port} $name]} continue
  if {[regexp {^u_host_arb\.} $name] || [regexp {^u_axi_mgr\.a[rw]_} $name]} {
    lappend loop_registers $cell
  }
}
if {[llength $loop_registers] == 0} { utl::error FLW 980 "No host arbiter registers found." }

# Registers and clock gates that take a grant in the same cycle: the loop's
# own, the AXI address registers and the tag and ID tables' inputs. Those of
# other blocks in the cone (credits to the quarter points, write gather
# starts, W FIFO room) keep their places.
set outputs [get_pins -quiet -of_objects $loop_registers -filter "direction == output"]
set cone [get_fanout -from $outputs -only_cells -flat]

set takers $loop_registers
set taker_names {}
foreach cell $loop_registers { dict set taker_names [get_full_name $cell] 1 }
foreach cell $cone {
  set name [get_full_name $cell]
  if {![dict exists $sequential $name] && ![string match ICG* [get_property $cell ref_name]]} continue
  if {[regexp {^u_host_arb\.(west|east)_port} $name]} continue
  if {[regexp {^(u_host_arb|u_axi_mgr|u_rd_tags)\.} $name] && ![dict exists $taker_names $name]} {
    lappend takers $cell
    dict set taker_names $name 1
  }
}

# Logic between the loop registers and the takers
set inputs [get_pins -quiet -of_objects $takers -filter "direction == input"]
set between {}
foreach cell [get_fanin -to $inputs -only_cells -flat] { dict set between [get_full_name $cell] 1 }

set members {}
foreach cell [concat $takers $cone] {
  set name [get_full_name $cell]
  if {![dict exists $taker_names $name]} {
    if {[dict exists $sequential $name] || [string match ICG* [get_property $cell ref_name]]} continue
    if {![dict exists $between $name]} continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
  dict set members [$inst getName] $inst
}

# ==============================================================================
# Move
# ==============================================================================
# Every loop cell's distance in x from the middle of the core, where the row
# of partitions is symmetric, is scaled so that the farthest cell lands at
# the edge of a stretch of spine that the loop fills to a quarter. Rows stay
# as placed, and the legalizer settles the overlaps.
set core [$block getCoreArea]
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}
set spine_height [expr {double([$core yMax] - $spine_bottom) / $dbu}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]

set reach 0.0
set area  0.0
dict for {name inst} $members {
  set box [$inst getBBox]
  set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2.0 - $middle))}]
  set area  [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set fill  0.25
set half  [expr {$area / $fill / $spine_height / 2.0 * $dbu}]
set scale [expr {$reach > $half ? $half / $reach : 1.0}]

dict for {name inst} $members {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set x [expr {round($middle + ($centre - $middle) * $scale - [$box getDX] / 2.0)}]
  $inst setLocation $x [$box yMin]
}

utl::info FLW 981 [format "Grant loop: %d cells (%.1f um2) within %.1f um of x = %.1f um, now within %.1f um." \
  [dict size $members] $area [expr {$reach / $dbu}] [expr {$middle / $dbu}] [expr {$reach * $scale / $dbu}]]

# Scan chains are stitched by location, so after the move
source [file join [file dirname [info script]] scan_stitch.tcl]
