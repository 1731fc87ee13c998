# ------------------------------------------------------------------------------
# fdp_top.placed.toml
# Partition views from its own flow
# ------------------------------------------------------------------------------

[[macro]]
name = "fdp_port"
lef  = "build/flow/fdp_port/views/fdp_port.lef"
gds  = "build/flow/fdp_port/results/asap7/fdp_port/clock/6_final.gds"
lib  = { slow = "build/flow/fdp_port/views/fdp_port_slow.lib", typical = "build/flow/fdp_port/views/fdp_port_typ.lib", fast = "build/flow/fdp_port/views/fdp_port_fast.lib" }
