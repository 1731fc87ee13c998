# ------------------------------------------------------------------------------
# top_eco_repair.tcl
# The top's repair on the routed database, with a bounded global route
# ------------------------------------------------------------------------------

# The top's repair is the partition's (eco_repair.tcl). Its global route of
# the nets that the repair touched runs the router's default number of
# congestion passes, and in the top's congested spine those ran for more
# than two hours without a line of output (run top-s8a-eco). Here global
# route gets the passes that FDP_ECO_GRT_ARGS names and reports them; the
# detailed router clears what overflow they leave, as it did for the stage's
# own global route.
rename global_route fdp_eco_global_route
proc global_route {args} {
  utl::info FLW 978 "Global route of the repair: $args $::env(FDP_ECO_GRT_ARGS)"
  fdp_eco_global_route {*}$args {*}$::env(FDP_ECO_GRT_ARGS)
}
source flow/scripts/eco_repair.tcl
