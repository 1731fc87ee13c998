# ------------------------------------------------------------------------------
# top_grt_probe.tcl
# Short global route of the placed top
# ------------------------------------------------------------------------------

# A placement is judged here in minutes rather than after the clock tree:
# global route with the top's layer capacity and five extra iterations, the
# clock nets and the few nets of over 2,000 pins (reset trees before the
# tree's repair) left out, then the overflow by layer and the slack on its
# estimate (Top on the Present RTL, section 16).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source flow/scripts/top_route_prep.tcl

set left_out 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getITermCount] > 2000} {
    $net setSpecial
    incr left_out
  }
}
utl::info FLW 936 "Global route probe: $left_out clock and high-fanout nets left out."

pin_access
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/grt_probe_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Horizontal demand across the spine
# Nets whose guides cross each cut, by horizontal layer, in the spine and
# over the partitions' north 40 um, beside the tracks there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}
set top   [[$block getCoreArea] yMax]
set below [expr {$spine_bottom - 40 * $dbu}]
set cuts  {210 315 420 525 630}
set layers {M2 M4 M6}
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set seen {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    set box [$guide getBox]
    set band [expr {[$box yMin] >= $spine_bottom ? "spine" : ([$box yMin] >= $below ? "north" : "")}]
    if {$band eq ""} continue
    foreach cut $cuts {
      set x [expr {$cut * $dbu}]
      if {[$box xMin] <= $x && [$box xMax] > $x && ![dict exists $seen $cut,$layer,$band]} {
        dict set seen $cut,$layer,$band 1
        dict incr crossing $cut,$layer,$band
      }
    }
  }
}
foreach cut $cuts {
  set line [format "Cut x = %d um, nets across of tracks:" $cut]
  foreach layer $layers {
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    foreach band {spine north} height [list [expr {$top - $spine_bottom}] [expr {$spine_bottom - $below}]] {
      set demand [expr {[dict exists $crossing $cut,$layer,$band] ? [dict get $crossing $cut,$layer,$band] : 0}]
      append line [format " %s %s %d of %d" $layer $band $demand [expr {$height / $pitch}]]
    }
  }
  utl::info FLW 937 $line
}

# Sources of the nets across the middle
# Each net that crosses the middle cut is traced back through buffers and
# inverters to the register, gate or partition pin that drives it, and
# counted by that driver's unit.
proc probe_source {net} {
  for {set step 0} {$step < 40} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} { return "pin [[lindex [$net getBTerms] 0] getName]" }
      return "undriven"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return "[$inst getName] [[$driver getMTerm] getName]" }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return [$inst getName] }
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    if {$next eq ""} { return [$inst getName] }
    set net $next
  }
  return [$inst getName]
}
set middle [expr {420 * $dbu}]
set sources {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] >= $below && [$box xMin] <= $middle && [$box xMax] > $middle &&
        [[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      set source [probe_source $net]
      # Unit and bus: hierarchy and register name without its bit
      regsub -all {\\?\[[0-9]+\\?\]} $source {[]} class
      regsub {\$.*$} $class {} class
      regsub {^(u_port)[0-9]+ } $class {\1N } class
      regsub {^pin ([a-z_]+).*$} $class {pin \1} class
      if {[regexp {^_[0-9]+_$|^(place|wire|split|rebuffer|clone|hold)[0-9_]*} $class]} { set class "gate" }
      dict incr sources $class
      break
    }
  }
}
set total 0
dict for {class count} $sources { incr total $count }
utl::info FLW 938 "Nets across x = 420 um on horizontal layers: $total"
foreach {class count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $sources] 0 59] {
  utl::info FLW 938 [format "  %5d  %s" $count $class]
}
