# ------------------------------------------------------------------------------
# top_groups.tcl
# Grant loop and reset registers moved after global placement
# ------------------------------------------------------------------------------

# The queue valid bits, the round robin and the AXI valid and skid state close
# one loop in a single cycle, and the grant returns to every queue. Global
# placement draws each queue towards its own partition, so the grant crosses
# the spine twice. After global placement the loop's cells are moved towards
# the centre, keeping their order, and legalization and repair follow.
# A fence is not used, because global placement counts the channel-mouth
# blockages against every region, and a fenced centre pushes the W FIFO, the
# return bus and the tag table out along the spine (Host Grant Loop and Gate
# Enables, section 3).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Loop cells
# ==============================================================================
# Loop registers: the control state that the grant reads and writes in one
# cycle, which is every queue's valid bits and write length, the masks and
# issue state of the arbiter, and the AR and AW valid and skid state of the
# AXI manager. The payloads (queue heads and tails, write slots, the
# quarter-point requests and payload registers, the AXI address and skid
# data) take the grant a cycle later or only as a select, and keep their
# places, so no payload bus is drawn to the centre.
set sequential {}
set loop_registers {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  dict set sequential $name 1
  if {[regexp {^u_host_arb\.((west|east)_port|(west|east)_(read|write)_payload)} $name]} continue
  if {[regexp {^u_host_arb\.queue\\?\[\d+\\?\]\.(head|tail|write_slot)\\?\[} $name]} continue
  if {[regexp {^u_host_arb\.} $name] || [regexp {^u_axi_mgr\.a[rw]_(first|second|out)_valid} $name]} {
    lappend loop_registers $cell
  }
}
if {[llength $loop_registers] == 0} { utl::error FLW 980 "No host arbiter registers found." }

# Logic between the loop registers' outputs and their inputs. Clock gates
# stay beside the registers they clock.
set outputs [get_pins -quiet -of_objects $loop_registers -filter "direction == output"]
set inputs  [get_pins -quiet -of_objects $loop_registers -filter "direction == input"]
set between {}
foreach cell [get_fanin -to $inputs -only_cells -flat] { dict set between [get_full_name $cell] 1 }

set members {}
foreach cell [concat $loop_registers [get_fanout -from $outputs -only_cells -flat]] {
  set name [get_full_name $cell]
  if {[dict exists $sequential $name] && [lsearch -exact $loop_registers $cell] < 0} continue
  if {![dict exists $sequential $name] && ![dict exists $between $name]} continue
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
  dict set members [$inst getName] $inst
}

# ==============================================================================
# Move
# ==============================================================================
# Every loop cell's distance in x from the middle of the core, where the row
# of partitions is symmetric, is scaled so that the farthest cell lands at
# the edge of a stretch of spine that is at least 20 um either side of the
# middle, and wider where the loop would fill more than a quarter of it. Rows
# stay as placed, and the legalizer settles the overlaps. At 20 um the loop
# takes about 5% of its stretch. Packed tighter (a quarter, 4.2 um either
# side), it overflows global route at the middle, and every violation that
# the detailed router leaves lies within 10 um of it (Top Trunk Routed First
# and Wider Loop, sections 1 and 2).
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
set half  [expr {max($area / $fill / $spine_height / 2.0, 20.0) * $dbu}]
set scale [expr {$reach > $half ? $half / $reach : 1.0}]

dict for {name inst} $members {
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set x [expr {round($middle + ($centre - $middle) * $scale - [$box getDX] / 2.0)}]
  $inst setLocation $x [$box yMin]
}

utl::info FLW 981 [format "Grant loop: %d cells (%.1f um2) within %.1f um of x = %.1f um, now within %.1f um." \
  [dict size $members] $area [expr {$reach / $dbu}] [expr {$middle / $dbu}] [expr {$reach * $scale / $dbu}]]

# ==============================================================================
# Unit reset registers
# ==============================================================================
# Each unit's reset register (fdp_rst_sync, one stage) drives the
# synchronous reset of its unit's registers along the strip, and global
# placement can leave it some 200 um from the middle of its loads. Each is
# moved to the median of its loads, which are the registers, clock gates and
# partitions that its output reaches through combinational cells (Top with
# its Clock Nets Routed First and Swaps on the Route, section 4).
proc unit_reset_loads {net depth} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      lappend loads $inst
    } elseif {$depth < 12} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend loads {*}[unit_reset_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $loads
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set moved_resets 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(arb|rsp|wr|wr_west|wr_east)_rst\.} [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend loads {*}[unit_reset_loads [$iterm getNet] 0]
    }
  }
  if {[llength $loads] == 0} { utl::error FLW 979 "Unit reset register [$inst getName] has no loads." }
  set xs {}
  set ys {}
  foreach load $loads {
    set box [$load getBBox]
    if {[[$load getMaster] isBlock]} {
      # A partition counts at its north edge, where its pins face the spine
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [$box yMax]
    } else {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set box [$inst getBBox]
  set x [expr {round([median $xs] - [$box getDX] / 2.0)}]
  set y [expr {round([median $ys] - [$box getDY] / 2.0)}]
  utl::info FLW 978 [format "Unit reset register %s: %d loads, moved from (%.1f, %.1f) to (%.1f, %.1f) um." \
    [$inst getName] [llength $loads] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setLocation $x $y
  incr moved_resets
}
if {$moved_resets != 5} { utl::error FLW 979 "Found $moved_resets unit reset registers, not 5." }

# ==============================================================================
# Core reset synchronizer
# ==============================================================================
# Held fixed at the middle of the spine in global placement
# (top_reset_place.tcl): its cells are freed here for legalization.
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match {u_core_rst_sync.*} [$inst getName]]} { lappend reset_cells $inst }
}
set registers [lsearch -all -inline -regexp [lmap inst $reset_cells {expr {[[$inst getMaster] isSequential] ? $inst : ""}}] .]
if {[llength $registers] != 2} {
  utl::error FLW 982 "Found [llength $registers] core reset synchronizer registers (u_core_rst_sync.*), not 2."
}
foreach register $registers {
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {![[$inst getMaster] isSequential] && [lsearch -exact $reset_cells $inst] < 0} { lappend reset_cells $inst }
    }
  }
}
set freed 0
foreach inst $reset_cells {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
if {$freed == 0} { utl::error FLW 983 "The core reset synchronizer was not held in global placement." }
utl::info FLW 983 "Core reset synchronizer: $freed cells freed after global placement."

# Beat stores, held in bit slices in global placement when that trial step
# is on (top_datapath_place.tcl)
if {[info exists ::env(FDP_STORE_PLACE)] && $::env(FDP_STORE_PLACE)} {
  if {![info exists ::beat_store_cells] || [llength $::beat_store_cells] == 0} {
    utl::error FLW 934 "The beat stores were not held in global placement."
  }
  foreach inst $::beat_store_cells { $inst setPlacementStatus PLACED }
  utl::info FLW 934 "Beat stores: [llength $::beat_store_cells] cells freed after global placement."
}

# Scan chains are stitched by location, so after the move
source [file join [file dirname [info script]] scan_stitch.tcl]
