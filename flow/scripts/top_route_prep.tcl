# ------------------------------------------------------------------------------
# top_route_prep.tcl
# Strip top layers and capacity before global route
# ------------------------------------------------------------------------------

source flow/scripts/cts_layers.tcl

# Upper layer capacity
# The floorplan derates every layer by 25%. M6 and M7 hold no cell pins, and
# M6 is the only horizontal layer over the partitions, where the buses that
# the spine cannot hold must run. M7 keeps 10% for the detailed router. M6
# keeps nothing, because over the partitions, where every layer below it is
# obstructed, the global router already gives it only about 45% of its
# tracks. With 10% kept as well, global route detours the spine's nets to
# three times their half perimeter, and setup at global route falls by some
# 600 ps (Top Global Route Detours and Repair Margins, sections 5 and 6).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
