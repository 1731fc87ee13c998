# ------------------------------------------------------------------------------
# top_channel_straps.tcl
# M5 straps at 2.7 um in the channels
# ------------------------------------------------------------------------------

# The core grid's 5.4 um M5 pitch leaves one strap pair, sometimes two, in
# each 10.368 um channel. The channel rails then carry the current of their
# repeaters and hold buffers several microns to that one via stack, and the
# own IR check reads 1.177% there against the 1% share, or 0.857% with a copy
# of each channel strap 2.7 um to either side (Top Fourth Pass in Detail and
# Detours, section 4).
#
# pdngen has no stripe set confined to an area, so each channel strap of the
# grid is copied here with its via stacks down to the rails and up to the M6
# straps. A copy stands 2.7 um to either side where it stays over the
# channel's rows and clear of every other M5 strap. It runs from the strap's
# south end to 1.8 um above the partitions, which reaches the first M6 strap
# pair over them. The spine keeps the core grid's pitch.
# Run after pdngen and before the pins, which avoid M5 straps.

proc channel_straps_add {} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set m5    [$tech findLayer M5]

  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fdp_port"} continue
    set box [$inst getBBox]
    lappend parts [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  if {[llength $parts] != 8} {
    utl::error FLW 981 "Channel straps: [llength $parts] fdp_port instances, 8 expected."
  }
  set parts [lsort -integer -index 0 $parts]
  set part_top 0
  foreach part $parts { set part_top [expr {max($part_top, [lindex $part 3])}] }

  # Rows in a channel keep 1.08 um from each partition (top_tapcell.tcl); a
  # copy stays 0.05 um inside them so that its via stacks land on the rails.
  set inset [expr {round(1.13 * $dbu)}]
  set step  [expr {round(2.7 * $dbu)}]
  set reach [expr {$part_top + round(1.8 * $dbu)}]
  set space [expr {round(0.072 * $dbu)}]
  set channels {}
  for {set i 0} {$i < 7} {incr i} {
    lappend channels [list [expr {[lindex $parts $i 1] + $inset}] \
                           [expr {[lindex $parts [expr {$i + 1}] 0] - $inset}]]
  }

  # Every M5 strap box over a channel, of both nets, is kept for the spacing
  # test (taken)
  set straps {}
  set taken  {}
  set vias   {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 982 "Channel straps: no net $name." }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias [list $name $box]
          continue
        }
        if {[$box getTechLayer] ne $m5 || [$box getWireShapeType] ne "STRIPE"} continue
        foreach channel $channels {
          lassign $channel x0 x1
          if {[$box xMin] < $x0 - $inset || [$box xMax] > $x1 + $inset} continue
          lappend taken [list [$box xMin] [$box xMax]]
          # Only a strap that runs from the channel up into the spine is
          # copied: the spine's own straps start above the partitions, and
          # the grid's stubs below them end there.
          if {[$box yMin] < $part_top && [$box yMax] > $part_top} {
            lappend straps [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax] $channel]
          }
        }
      }
    }
  }
  if {[llength $straps] == 0} { utl::error FLW 983 "Channel straps: no M5 strap found in any channel." }

  proc channel_straps_clear {xa xb taken space} {
    foreach t $taken {
      lassign $t a b
      if {$xa < $b + $space && $xb > $a - $space} { return 0 }
    }
    return 1
  }

  set added   0
  set copied  0
  set skipped 0
  # Rows keep 1.08 um from each partition
  set edge [expr {round(1.08 * $dbu)}]
  foreach strap $straps {
    lassign $strap name xa xb ya yb channel
    lassign $channel x0 x1
    set net [$block findNet $name]
    set top [expr {min($yb, $reach)}]
    foreach dx [list [expr {-$step}] $step] {
      set na [expr {$xa + $dx}]
      set nb [expr {$xb + $dx}]
      if {$na < $x0 || $nb > $x1} continue
      if {![channel_straps_clear $na $nb $taken $space]} continue
      lappend taken [list $na $nb]
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire $m5 $na $ya $nb $top STRIPE
      incr added
      foreach via $vias {
        lassign $via via_net box
        if {$via_net ne $name} continue
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx < $xa || $cx > $xb || $cy < $ya || $cy > $top} continue
        # A via array along a rail can be wider than the strap (8.2 um for
        # M1 to M2 across a channel's row). Shifted by 2.7 um it reaches
        # 1.6 um into the partition beside the channel and shorts VDD to the
        # partition's M2 obstructions (Top on the Final Views, Routed and
        # Repaired in Place, section 6). A via whose copy would leave the
        # channel's rows is therefore not copied. The copy's other vias land
        # on the rail's M2, which the grid's own arrays join to M1.
        if {[$box xMin] + $dx < $x0 - $inset + $edge || [$box xMax] + $dx > $x1 + $inset - $edge} {
          incr skipped
          continue
        }
        lassign [$box getViaXY] vx vy
        set tech_via [$box getTechVia]
        if {$tech_via ne "NULL"} {
          odb::dbSBox_create $swire $tech_via [expr {$vx + $dx}] $vy STRIPE
        } else {
          odb::dbSBox_create $swire [$box getBlockVia] [expr {$vx + $dx}] $vy STRIPE
        }
        incr copied
      }
    }
  }
  if {$added == 0} { utl::error FLW 984 "Channel straps: no copy fits in any channel." }
  utl::info FLW 985 "Channel straps: [llength $straps] channel straps, $added copies at 2.7 um with $copied vias ($skipped vias left out, wider than the channel's rows once shifted)."
}
channel_straps_add
