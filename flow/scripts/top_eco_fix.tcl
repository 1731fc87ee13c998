# ------------------------------------------------------------------------------
# top_eco_fix.tcl
# The last slew, clock-pin slew and hold misses of the routed top, by buffers
# and sizing, with only the nets around them routed again
# ------------------------------------------------------------------------------

# The threshold voltage swaps (top_eco_swap.tcl) leave misses that no swap can
# take: slew on nets that global route made longer than placement's repair
# saw, hold on scan paths from one register's output straight to the next
# register's scan input (flops keep their flavour), and clock-pin slew at a
# few leaf buffers. This stage repairs those on the swapped database and
# keeps every other wire. The repair round that routed every net of the top
# again (run top-s10-eco) lost the clock trunk's routes, which the top now
# routes before any signal net, and read -1,445.9 ps at sign-off; here no
# clock net is routed again unless a cell on it changed.
#
# Timing reads sign-off's extraction of the base's final database on every
# net that the stage leaves as it is (the swaps move no wire) and placement
# estimates on new and changed nets. Setup is not repaired here: the stage
# only keeps it, as the resizer's hold repair does.
#
# Routing follows the partition's last round (eco_repair.tcl): every net of
# a new, resized or moved cell, and every signal net of a cell that abuts
# one in its row or overlaps it in the rows above and below, loses its
# wires, since a new cell can take the access point of a neighbour's pin
# and stop the router on that net (DRT-1231, `signoff help closing`). The
# partition's reach of 2 um and one row gave 17,559 nets for 1,184 changed
# cells on run top-s13, and the incremental global route of those nets had
# not ended after 100 minutes. With the abutting cells only (8,082 nets) it
# had not ended after 50 minutes either, still in its maze route (run
# top-s13-fix, stopped). With a global route of the whole top on the kept
# wires (FDP_ECO_GRT_MODE full, 22 minutes, no overflow) the detailed
# router stopped in its first iteration on DRT-1231 at the D pin of a
# write gather register whose net was kept (run top-s13-fix2). The stage
# has not yet written a routed database. Those nets are made anew under their
# names for the incremental global route, which takes up only nets created
# after it has read the existing guides (trial top-eco-inc), and the
# detailed router routes them among the kept wires.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(FDP_ECO_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(FDP_SDC)
set_propagated_clock [all_clocks]

set spef_dir $::env(FDP_ECO_SPEF_DIR)
proc read_signoff_spef {} {
  foreach {corner file} {slow SS fast FF} {
    if {$corner ni $::env(CORNERS)} { utl::error FLW 990 "Corner $corner is not loaded (CORNERS)." }
    if {![file exists $::spef_dir/$file.spef]} { utl::error FLW 991 "No $::spef_dir/$file.spef" }
    read_spef -corner $corner $::spef_dir/$file.spef
  }
}
set hold_scenes {fast slow}

proc eco_state {label} {
  set slow [sta::find_scene slow]
  set holds {}
  foreach scene $::hold_scenes {
    lappend holds [format "%.2f ps at %s" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] $scene]
  }
  utl::info FLW 992 [format "%-8s setup %.2f ps (TNS %.1f), hold %s, slew misses %d, capacitance misses %d" \
    $label [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [join $holds ", "] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ==============================================================================
# Cells before the repair
# ==============================================================================
# Fillers go first, so that the locked cells leave their room to new ones.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
# Placement estimates on every net, then sign-off's extraction over them
estimate_parasitics -placement
read_signoff_spef
eco_state before

# ==============================================================================
# Clock pin slew
# ==============================================================================
# A leaf buffer whose clock pins see more than sign-off's clock slew limit
# less 10 ps is sized up one step.
set clock_slew_limit [expr {$::env(FDP_ECO_CLOCK_SLEW) - 10.0}]
set sized {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {$name in $sized} continue
    set master [get_property $cell ref_name]
    set bigger [string map {BUFx4_ BUFx8_ BUFx8_ BUFx12f_ BUFx12f_ BUFx16f_} $master]
    if {$bigger ne $master} {
      replace_cell $cell $bigger
      [$block findInst $name] setPlacementStatus PLACED
      lappend sized $name
    }
  }
}
utl::info FLW 993 "Clock leaf buffers sized up: [llength $sized] ([join $sized {, }])"

# ==============================================================================
# Repair
# ==============================================================================
# Slew and capacitance with a margin for the routes of the new nets, then
# hold, which keeps setup where it is. The sizing above left the parasitics
# of its nets stale (EST-0104 in repair_design), so they are read again.
estimate_parasitics -placement
read_signoff_spef
repair_design -slew_margin $::env(FDP_ECO_SLEW_MARGIN) -cap_margin $::env(FDP_ECO_SLEW_MARGIN)
eco_state slew
if {[catch {repair_timing -hold -hold_margin $::env(FDP_ECO_HOLD_MARGIN) -max_buffer_percent 2} message]} {
  utl::warn FLW 994 "Hold repair stopped: $message"
}
eco_state hold

# New, resized and moved cells only. A cell whose footprint changed is
# unlocked, or it would keep its place over its neighbours; a swap between
# threshold voltage flavours keeps the footprint and the place.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $before $name]} continue
  if {[footprint [lindex [dict get $before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ==============================================================================
# Nets routed again
# ==============================================================================
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 1 2] eq [lrange $now 1 2] && [footprint [lindex $was 0]] eq [footprint [lindex $now 0]]} {
      # A flavour swap in place keeps its pin shapes and its wires
      continue
    }
  }
  lappend changed $inst
}

# Neighbours: cells in the same row that abut a changed cell (within
# 0.5 um), and cells in the rows above and below that overlap it in x.
set reach [expr {$dbu / 2}]
set bin   [expr {2 * $dbu}]
set bins  [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [list [$box yMin] [expr {[$box xMin] / $bin}]] $inst
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set touched [dict create]
proc touch_nets {inst signal_only} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {$signal_only && [$net getSigType] ne "SIGNAL"} continue
    dict set ::touched [$net getName] $net
  }
}
foreach inst $changed {
  touch_nets $inst 0
  set box [$inst getBBox]
  # A neighbour is found by the bin of its left edge; no cell is wider than
  # 5 um
  set first [expr {([$box xMin] - 5 * $dbu) / $bin}]
  set last  [expr {([$box xMax] + $reach) / $bin}]
  foreach dy [list [expr {-$row_height}] 0 $row_height] {
    set y [expr {[$box yMin] + $dy}]
    set margin [expr {$dy == 0 ? $reach : 0}]
    for {set column $first} {$column <= $last} {incr column} {
      set key [list $y $column]
      if {![dict exists $bins $key]} continue
      foreach neighbour [dict get $bins $key] {
        if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
        set other [$neighbour getBBox]
        if {[$other xMax] + $margin <= [$box xMin] || [$other xMin] - $margin >= [$box xMax]} continue
        touch_nets $neighbour 1
      }
    }
  }
}
set clock_nets 0
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
}
utl::info FLW 995 "Cells new, resized or moved: [llength $changed]; nets routed again: [dict size $touched] ($clock_nets clock nets)"

proc remake_net {net} {
  set block [ord::get_db_block]
  set name   [$net getName]
  set type   [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
}
proc unguided_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[llength [$net getGuides]] == 0} { lappend nets $net }
  }
  return $nets
}
# ==============================================================================
# Global route of those nets
# ==============================================================================
# FDP_ECO_GRT_MODE full: the touched nets lose their wires and the whole
# top is routed globally with the flow's own settings; global route leaves
# every net that has wires as it is (top_global_route.tcl), and a kept net
# whose guides it took away gets them back. incremental: the touched nets
# are made anew for an incremental global route (trial top-eco-inc), which
# had not ended after 50 minutes on 8,082 nets (run top-s13-fix).
source $::env(FASTROUTE_TCL)
if {$::env(FDP_ECO_GRT_MODE) eq "full"} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set routed_guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set routed_guides [$net getName] $guides
  }
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  set restored 0
  dict for {name guides} $routed_guides {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} { utl::error FLW 999 "Net $name lost its wires in global route." }
    if {[llength [$net getGuides]] > 0} continue
    foreach guide $guides {
      lassign $guide layer via_layer box congested to_term jumper
      set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $new setIsConnectedToTerm $to_term
      $new setIsJumper $jumper
    }
    incr restored
  }
  utl::info FLW 996 "Global route of the whole top: [dict size $routed_guides] nets kept their wires, $restored got their guides again"
  set nets [dict create]
  foreach net [unguided_nets] { dict set nets [$net getName] $net }
} else {
  set nets $touched
  foreach net [unguided_nets] {
    dict set nets [$net getName] $net
  }
  set round 1
  while {1} {
    global_route -start_incremental
    dict for {name net} $nets {
      remake_net $net
    }
    global_route -end_incremental {*}$::env(FDP_ECO_GRT_ARGS)
    set nets [dict create]
    foreach net [unguided_nets] {
      dict set nets [$net getName] $net
    }
    utl::info FLW 996 "Global route round $round: [dict size $nets] nets without guides left"
    if {[dict size $nets] == 0 || $round == 3} break
    incr round
  }
}
if {[dict size $nets] > 0} {
  utl::error FLW 997 "[dict size $nets] nets have no guides for the detailed router"
}
set wired 0
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unwired } else { incr wired }
}
utl::info FLW 998 "Nets kept with their wires: $wired; nets for the detailed router: $unwired"
write_db $::env(RESULTS_DIR)/eco_grt.odb

# ==============================================================================
# Detailed route among the kept wires
# ==============================================================================
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter 16

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/eco_unchecked.odb
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
