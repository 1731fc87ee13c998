# ------------------------------------------------------------------------------
# top_eco_route.tcl
# Layers and capacity for the global route of the top's repair round
# ------------------------------------------------------------------------------

# eco_repair.tcl sources FASTROUTE_TCL before its global route. The
# platform's file alone derates M6 and M7 by 25%, where the top's stage
# takes 10% (top_route_prep.tcl). With it, the reroute of run top-s8a-eco
# laid less than half the base's M7 wire (43,863 um against 98,154) and
# more on M2 to M4, and its detailed route began with 94,990 violations
# against the base's 52,602. Here the platform's layers are set first, then
# the top's own clock layers and capacity, so that the reroute sees what the
# stage's global route saw.
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/scripts/top_route_prep.tcl
