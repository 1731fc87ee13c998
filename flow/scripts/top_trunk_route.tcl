# ------------------------------------------------------------------------------
# top_trunk_route.tcl
# Clock nets routed alone, before every other net
# ------------------------------------------------------------------------------

# Every net of the clock type (the trunk, the branch and gated trees, the
# delay chains and reg_clk's tree) is routed here, on its clock layers, while
# the die holds no other wire. Every other signal net is hidden from both
# routers as a special net, the clock nets are routed globally and in detail,
# and the other nets are restored. The clock wires stay in the database, not
# fixed.
#
# Routed among the signal nets, clock nets detour round the spine's overflow,
# and the tree no longer holds the balance it was built to on placement
# estimates. The partitions' clock pins, within 3 ps at the tree, come up to
# 164 ps apart, and gated clocks up to 269 ps after their leaf buffers (Top
# Trunk Routed First and Wider Loop, section 3, and Top with its Clock Nets
# Routed First and Swaps on the Route, section 2).
#
# The global route that follows (top_global_route.tcl) leaves nets that have
# wires as they are and keeps the guides written here, so that the detailed
# router, which keeps a net's wires unless it must repair them, only works
# within these.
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
# The tree builder marks every net it makes as a clock net, so a clock pin
# on any other net is an error. Such a net would be routed with the signal
# nets.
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
