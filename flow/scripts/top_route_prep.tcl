# ------------------------------------------------------------------------------
# top_route_prep.tcl
# Strip top layers and capacity before global route
# ------------------------------------------------------------------------------

source flow/scripts/cts_layers.tcl

# Upper layer capacity
# The floorplan derates every layer by 25%. M6 and M7 hold no cell pins, and
# M6 is the only horizontal layer over the partitions, where the buses that
# the spine cannot hold must run. M7 keeps 10% for the detailed router. M6
# keeps nothing: over the partitions, where every layer below it is
# obstructed, the global router already gives it about 45% of its tracks
# (Top Global Route Detours and Repair Margins, section 5). With 10% kept
# on top of that, the global route detoured the spine's nets to three times
# their half perimeter and ended at 67 overflow and -957.58 ps; with none,
# at 0 overflow and -360.98 ps (runs top-t1 and top-t1a).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
