# ------------------------------------------------------------------------------
# top_trunk_route.tcl
# Clock nets routed alone, before every other net
# ------------------------------------------------------------------------------

# Global route treats the trunk nets like any other net. In runs top-f and
# top-s5b it sent them round its overflow in the spine (guides two to three
# times their half perimeter), and the partitions' clock pins, balanced to
# within 3 ps at the tree, came 164 ps apart. In an H-tree over the partitions
# (run top-s5c) the legs climbed to M6 and M7 and took detours there instead.
#
# This stage routes the trunk first, while the die holds no other wire: every
# other signal net is hidden from both routers as a special net, the trunk
# nets are routed globally and in detail, and the other nets are restored. The
# trunk's wires stay in the database, not fixed.
#
# The rest of the core clock tree is routed in the same stage. In run top-s10
# the leaf nets that feed the clock gates and their clones in the spine took
# detours among the signal nets: clknet_leaf_22_clknet_regs3, four gates
# within 70 by 60 um, had 309 um of wire, 205 um of it on M5, and
# clknet_leaf_8_clknet_regs2 122 um on M2. The gated clock of
# u_rsp_bus.u_west_gate came 164 ps (wire and gate) after its leaf buffer at
# FF, which makes the -153.22 ps hold miss (scan input of
# u_rsp_bus.west_beat[259]) of that run's sign-off, and that of
# u_host_arb.u_read_mask_gate 269 ps after its leaf at SS, on the launch side
# of the worst setup path of the repair round. Every net of the clock type (the trunk, the branch and
# gated trees, the delay chains and reg_clk's tree) is therefore routed
# here, on its clock layers, before the signal nets. The next global route leaves
# nets that have wires as they are, and its own guides for them are checked
# against the ones written here (global_route_congested.tcl), so that the
# detailed router, which keeps a net's wires unless it must repair them, only
# works within these.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The trunk: the clock port's net to the root buffer, the trunk's legs and
# repeaters, and each partition's tap net (its clock pin and branch driver)
proc trunk_route_is_trunk {name} {
  expr {$name eq "core_clk" || [regexp {^clknet_(trunk_.*|tap\d+)$} $name]}
}

set trunk {}
set clocks {}
set hidden {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[trunk_route_is_trunk [$net getName]]} {
    lappend trunk $net
    lappend clocks $net
  } elseif {[$net getSigType] eq "CLOCK"} {
    lappend clocks $net
  } else {
    $net setSpecial
    lappend hidden $net
  }
}
if {[llength $trunk] < 15} {
  utl::error FLW 990 "Only [llength $trunk] trunk nets found (core_clk, clknet_trunk_*, clknet_tap*)."
}
# A clock pin on a net that is not of the clock type would be routed with
# the signal nets; the tree builder marks every net it makes, so this is an
# error.
foreach net $hidden {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GCLK}} {
      utl::error FLW 995 "Net [$net getName] reaches clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] but is not of the clock type."
    }
  }
}
utl::info FLW 991 "Clock route: [llength $trunk] trunk nets and [expr {[llength $clocks] - [llength $trunk]}] other clock nets, [llength $hidden] nets hidden."

set args {}
if {[info exists ::env(OR_SEED)]} { lappend args -or_seed $::env(OR_SEED) }
pin_access
global_route -congestion_iterations 10 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/4_2_trunk_drc.rpt -droute_end_iter 10 -verbose 1 {*}$args

foreach net $hidden { $net clearSpecial }

# Each trunk net's half perimeter, and the router's own report of its wire
# (detailed) beside its guides (global)
proc trunk_route_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

set unrouted 0
set names {}
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $trunk] {
  lappend names [$net getName]
  set state [expr {[$net getWire] eq "NULL" ? "no wire" : "routed"}]
  if {[$net getWire] eq "NULL"} { incr unrouted }
  puts [format "Trunk net %-32s %3d pins, half perimeter %7.1f um, %s" [$net getName] \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] \
    [expr {[trunk_route_hpwl $net] / double($dbu)}] $state]
}
report_wire_length -net $names -global_route -detailed_route -verbose

# The other clock nets: a net with pins but no wire is an error. Each one's
# global and detailed wire length is reported.
set others {}
foreach net $clocks {
  if {[trunk_route_is_trunk [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend others [$net getName]
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "Clock net [$net getName] has no wire"
  }
}
report_wire_length -net $others -global_route -detailed_route
if {$unrouted > 0} {
  utl::error FLW 992 "$unrouted clock nets have no wire after the clock route."
}
utl::info FLW 993 "Clock route: all [llength $trunk] trunk nets and the other clock nets routed."

orfs_write_db $::env(RESULTS_DIR)/4_2_trunk.odb
