# ------------------------------------------------------------------------------
# top_eco_repair.tcl
# The top's repair on the routed database
# ------------------------------------------------------------------------------

# The partition's round (eco_repair.tcl) frees every net of a changed cell
# and of each cell within 2 um and one row of it, then routes the whole
# design globally again. At the top that freed 35,169 nets for 4,729
# changed cells, its global route ran for more than two hours, and the
# detailed route that followed began with 94,990 violations against the
# base's 52,602 (run top-s8a-eco, Top Fourth Pass Routed, section 5).
#
# Here the repair reads sign-off's extraction on every net that it leaves as
# it is, and placement estimates on the nets that it makes or changes. With
# the extraction alone it had no estimate for a new net (EST-0027) and every
# buffering move failed (RSZ-0075), so that setup was repaired by sizing
# only (run top-s10-eco-a: -453.66 to -373.25 ps, against -185.29 ps within
# 200 passes with the estimates underneath, trial top-eco-est).
#
# The global router then routes again only the nets of new, resized and
# moved cells. Its incremental mode takes up a net that is created after it
# has read the existing guides, and no other net without guides, so each
# such net is made anew under its name on the same pins (trial top-eco-inc).
# Every net then loses its wires and the detailed router routes the whole
# top again on the guides. Keeping the other nets' wires stopped the router
# in its first iteration on a pin that it gave no access point (DRT-1231 on
# the scan enable of an untouched W FIFO register, trial top-eco-inc), as
# `signoff help closing` reports for a block, where routing every wire again
# on the kept guides served.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(FDP_ECO_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(FDP_SDC)
set_propagated_clock [all_clocks]

# Sign-off's extraction of the base, one file a corner
set spef_dir $::env(FDP_ECO_SPEF_DIR)
set hold_scenes {fast slow}
proc read_signoff_spef {} {
  foreach {corner file} {slow SS fast FF typ TT} {
    if {$corner ni $::env(CORNERS)} continue
    read_spef -corner $corner $::spef_dir/$file.spef
    if {$corner eq "typ" && "typ" ni $::hold_scenes} { lappend ::hold_scenes typ }
  }
}

proc eco_state {label} {
  set slow [sta::find_scene slow]
  set holds {}
  foreach scene $::hold_scenes {
    lappend holds [format "%.2f ps at %s" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] $scene]
  }
  utl::info FLW 971 [format "%-7s setup %.2f ps (TNS %.1f), hold %s, slew misses %d" \
    $label [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [join $holds ", "] [sta::max_slew_violation_count]]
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
utl::info FLW 972 "Clock leaf buffers sized up: [llength $sized]"

# ==============================================================================
# Repair
# ==============================================================================
# Placement estimates on every net, then sign-off's extraction over them
estimate_parasitics -placement
read_signoff_spef
repair_design
repair_timing -setup -setup_margin $::env(FDP_ECO_SETUP_MARGIN) -max_utilization 100
# The hold repair may stop at its buffer limit (RSZ-0060); the buffers that
# it placed stay, and what is left is reported.
if {[catch {repair_timing -hold -hold_margin $::env(FDP_ECO_HOLD_MARGIN) -max_buffer_percent 10} message]} {
  utl::warn FLW 979 "Hold repair stopped: $message"
}
eco_state repaired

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
# Routing
# ==============================================================================
set changed {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    if {$was eq $now} continue
    if {[lrange $was 1 2] eq [lrange $now 1 2] &&
        [footprint [lindex $was 0]] eq [footprint [lindex $now 0]]} {
      incr swapped
      continue
    }
  }
  lappend changed $inst
}

# The global router reads the existing guides (with the top's own layers
# and capacity, FASTROUTE_TCL), and each net of a changed cell is made anew
# under the same name on the same pins and ports. A net that still has no
# guides after that route is made anew in a further round (run
# top-s10-eco-b stopped with 728 such nets after one round).
source $::env(FASTROUTE_TCL)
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
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
foreach net [unguided_nets] {
  dict set nets [$net getName] $net
}
set remade [dict size $nets]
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
  utl::info FLW 986 "Global route round $round: [dict size $nets] nets without guides left"
  set shown 0
  dict for {name net} $nets {
    if {[incr shown] > 5} break
    utl::info FLW 987 "  $name: [llength [$net getITerms]] pins, [llength [$net getBTerms]] ports, wire [expr {[$net getWire] ne "NULL"}]"
  }
  if {[dict size $nets] == 0 || $round == 3} break
  incr remade [dict size $nets]
  incr round
}

# Every net loses its wires and keeps its guides.
set unwired 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
utl::info FLW 973 "Cells new, resized or moved: [llength $changed] (flavour swaps in place: $swapped); nets made anew for the global router: $remade in $round rounds; nets without guides: $unguided; nets to route: $unwired"
if {$unguided > 0} {
  utl::error FLW 980 "$unguided nets have no guides for the detailed router"
}
write_db $::env(RESULTS_DIR)/eco_grt.odb

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter 16

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/eco_unchecked.odb
check_placement -verbose

# ==============================================================================
# Result
# ==============================================================================
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
