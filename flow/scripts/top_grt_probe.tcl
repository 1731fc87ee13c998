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
