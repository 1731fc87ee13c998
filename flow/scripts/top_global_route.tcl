# ------------------------------------------------------------------------------
# top_global_route.tcl
# Global route on the routed clock nets, overflow kept
# ------------------------------------------------------------------------------

# The flow's own stage reroutes incrementally after its repairs without
# -allow_congestion, which stops on any overflow (GRT-0116) even with the
# repairs skipped. This stage routes once, keeps the overflow and writes the
# stage's results for the detailed router, which takes them as they are.
# Timing is repaired on the routed database.
#
# The input is the clock route's database (4_2_trunk.odb, from
# top_trunk_route.tcl). FDP_GRT_INPUT names another input database and its
# SDC, for a global route from scratch on a later database (such as the
# repaired one).
source $::env(SCRIPTS_DIR)/load.tcl
if {[info exists ::env(FDP_GRT_INPUT)] && $::env(FDP_GRT_INPUT) ne ""} {
  load_design {*}$::env(FDP_GRT_INPUT)
} else {
  load_design 4_2_trunk.odb 4_cts.sdc
}
source_step_tcl PRE GLOBAL_ROUTE

# Global route leaves a net that has wires as it is. Such a net keeps its
# guides from the clock route, or gets them written again where global route
# took them away, so that the detailed router keeps to them.
set routed_guides {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set routed_guides [$net getName] $guides
}
puts "Nets routed before global route: [dict size $routed_guides]"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)

set restored 0
set kept 0
dict for {name guides} $routed_guides {
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] eq "NULL"} { utl::error FLW 994 "Net $name lost its wires in global route." }
  if {[llength [$net getGuides]] > 0} { incr kept; continue }
  foreach guide $guides {
    lassign $guide layer via_layer box congested to_term jumper
    set new [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $new setIsConnectedToTerm $to_term
    $new setIsJumper $jumper
  }
  incr restored
}
puts "Routed nets after global route: $kept kept their guides, $restored got their own again"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/5_1_1_groute.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_1_groute.sdc
