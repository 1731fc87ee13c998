# ------------------------------------------------------------------------------
# port_clock_move.tcl
# Clock leaf buffers moved to the middle of their sinks on the routed partition
# ------------------------------------------------------------------------------

# Sign-off reads the clock pins' slew at the typical corner. A leaf buffer
# that is already the largest that the repair rounds use (BUFx16f) and whose
# clock pins see more than FDP_CLOCK_MOVE_SLEW ps there drives a long wire,
# not too large a load: it is moved to the middle of its sinks' bounding box,
# which halves that wire. Only the moved buffers are placed again, and only
# their nets, and those of the cells beside them, are routed again. Timing is
# read on sign-off's own extraction of the database before the move.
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
if {[lsearch $::env(CORNERS) typ] < 0} {
  utl::error FLW 990 "CORNERS must name typ, the corner of sign-off's clock pin slew"
}
foreach {corner file} {slow SS fast FF typ TT} {
  if {$corner ni $::env(CORNERS)} continue
  read_spef -corner $corner $::env(FDP_ECO_SPEF_DIR)/$file.spef
}

proc clock_state {label} {
  set worst 0.0
  set over 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
    if {$slew > $::env(FDP_CLOCK_MOVE_SLEW)} { incr over }
  }
  utl::info FLW 991 [format "%s: worst clock pin slew %.2f ps, %d pins over %s ps" \
    $label $worst $over $::env(FDP_CLOCK_MOVE_SLEW)]
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  return $over
}

set over [clock_state before]
if {$over == 0} {
  utl::error FLW 992 "No clock pin over $::env(FDP_CLOCK_MOVE_SLEW) ps: nothing to move"
}

# ==============================================================================
# Moves
# ==============================================================================
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set moved {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $::env(FDP_CLOCK_MOVE_SLEW)} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 993 "Clock net [get_full_name $net] has [llength $driver] drivers"
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  if {$name in $moved} continue
  set inst [$block findInst $name]
  if {![string match BUFx16f_* [[$inst getMaster] getName]]} {
    utl::error FLW 994 "$name ([[$inst getMaster] getName]) is not the largest leaf buffer: size it up first"
  }
  set xs {}
  set ys {}
  foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] x0 y0
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  lappend moved $name
  set units [$block getDbUnitsPerMicron]
  utl::info FLW 995 [format "%s: %d sinks, moved from (%.2f, %.2f) to (%.2f, %.2f) um before legalisation" \
    $name [llength $xs] [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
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
# As in the repair rounds (eco_repair.tcl): every net of a moved cell, or of
# a cell beside one, loses its wires and is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
}

set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin}] [$box yMin]] $inst
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set touched [dict create]
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set ::touched [$net getName] $net
  }
}
foreach inst $changed {
  touch_nets $inst
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bin}]
  foreach dx {-1 0 1} {
    foreach dy [list [expr {-$row_height}] 0 $row_height] {
      set key [list [expr {$column + $dx}] [expr {[$box yMin] + $dy}]]
      if {![dict exists $bins $key]} continue
      foreach neighbour [dict get $bins $key] { touch_nets $neighbour }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 996 "Clock buffers moved: [llength $moved], cells moved: [llength $changed], nets routed again: [dict size $touched]"

source $::env(FASTROUTE_TCL)
global_route -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/clock_move_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter 16

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Sign-off's extraction of the result decides the slew after the move.

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
