# ------------------------------------------------------------------------------
# top_cts_trunk.tcl
# Core clock H-tree trunk along the spine
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
# Hook scripts are sourced inside a procedure, so the grid is kept global
set ::dbu        [$block getDbUnitsPerMicron]
set ::site_width [expr {round(0.054 * $::dbu)}]
set ::row_height [expr {round(0.270 * $::dbu)}]
set dbu $::dbu

# A trunk buffer at x, y (um), on the site grid, fixed for the tree builder
proc trunk_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {round($x * $::dbu / $::site_width) * $::site_width}]
  set y [expr {round($y * $::dbu / $::row_height) * $::row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# A clock net driven by the output of a buffer. Nets take a prefix of their
# own, since a Verilog netlist cannot hold a net and a cell of one name.
proc trunk_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] clknet_[string range $name 4 end]]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

# ==============================================================================
# Sinks
# ==============================================================================
set clock_net [$block findNet core_clk]
set partitions {}
set registers {}
foreach pin [$clock_net getITerms] {
  if {[[[$pin getInst] getMaster] getName] eq "fdp_port"} {
    lappend partitions $pin
  } else {
    lappend registers $pin
  }
}
if {[llength $partitions] != 8} { error "core_clk reaches [llength $partitions] partitions, not 8" }

# Taps sit in the spine above each partition's clock pin
set taps {}
foreach pin $partitions {
  lassign [$pin getAvgXY] found x y
  lappend taps [list [expr {double($x) / $dbu}] [[$pin getInst] getName] $pin]
}
set taps [lsort -real -index 0 $taps]

# ==============================================================================
# Trunk
# ==============================================================================
# Root at the pin, then three levels of equal branches: halves, pairs and
# partitions, mirrored about the pin. Every leg longer than the repeater step
# gets repeaters at equal spacing along its path, so that no trunk net spans
# more than about 105 um. A longer net leaves the router room for a detour
# through the congested centre, and one half of the trunk then arrives late
# (Top Trunk Repeaters and Grant Loop Control, sections 1 and 2). The two
# halves keep the same stages and lengths.
set port_x [expr {([[[$block findBTerm core_clk] getBBox] xMin] + [[[$block findBTerm core_clk] getBBox] xMax]) / 2.0 / $dbu}]
set trunk_y  {272.0 266.0 258.0 250.0}
set tap_y    241.0
set ::repeater_step 55.0
# SLVT throughout, as in the partition: the trunk's share of the insertion
# delay is 300 ps and the partition's tree takes most of the rest.
set strong   BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL

# A leg from a net at x0 (um, at height y) to a buffer at x1, y. Repeaters
# stand at equal steps along the horizontal run, and the net that the last
# one drives is returned with the end buffer left to the caller.
proc trunk_leg {name source x0 x1 y master} {
  set span  [expr {abs($x1 - $x0)}]
  set count [expr {int(ceil($span / $::repeater_step)) - 1}]
  set net $source
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1.0)}]
    set repeater [trunk_buffer clk_trunk_${name}_r$index $master $x $y]
    [$repeater findITerm A] connect $net
    set net [trunk_net clk_trunk_${name}_r$index $repeater]
  }
  return $net
}

set root [trunk_buffer clk_trunk_root $strong $port_x [lindex $trunk_y 0]]
[$root findITerm A] connect $clock_net
set root_net [trunk_net clk_trunk_root $root]

set tap_x   [lmap tap $taps {lindex $tap 0}]
set pair_x  {}
foreach {a b} $tap_x { lappend pair_x [expr {($a + $b) / 2.0}] }
set half_x  {}
foreach {a b} $pair_x { lappend half_x [expr {($a + $b) / 2.0}] }

# Halves
set half_nets {}
foreach x $half_x side {west east} {
  set net [trunk_leg $side $root_net $port_x $x [lindex $trunk_y 1] $strong]
  set half [trunk_buffer clk_trunk_half_$side $strong $x [lindex $trunk_y 2]]
  [$half findITerm A] connect $net
  lappend half_nets [trunk_net clk_trunk_half_$side $half]
}

# Pairs of partitions
set pair_nets {}
foreach x $pair_x index {0 1 2 3} {
  set half_index [expr {$index / 2}]
  set net [trunk_leg pair$index [lindex $half_nets $half_index] [lindex $half_x $half_index] $x \
    [lindex $trunk_y 2] $strong]
  set pair [trunk_buffer clk_trunk_pair$index $strong $x [lindex $trunk_y 3]]
  [$pair findITerm A] connect $net
  lappend pair_nets [trunk_net clk_trunk_pair$index $pair]
}

# Partition taps
# Each tap drives its partition's clock pin and, through one buffer, the top's
# registers nearest that branch. The tree builder grows only those register
# nets; the trunk above stays as built here.
set register_nets {}
set tap_nets {}
foreach tap $taps index {0 1 2 3 4 5 6 7} {
  lassign $tap x name pin
  set buffer [trunk_buffer clk_tap$index $tap_cell $x $tap_y]
  [$buffer findITerm A] connect [lindex $pair_nets [expr {$index / 2}]]
  set tap_net [trunk_net clk_tap$index $buffer]
  lappend tap_nets $tap_net
  $pin disconnect
  $pin connect $tap_net

  # The branch driver is kept out of the tree builder's buffer list. The
  # builder skips a net whose driver is one of its own buffers (CTS-0105),
  # which leaves every gate and ungated register on the bare branch net.
  set driver [trunk_buffer clk_regs$index BUFx10_ASAP7_75t_SL [expr {$x + 3.0}] [expr {$tap_y + 2.0}]]
  [$driver findITerm A] connect $tap_net
  lappend register_nets [trunk_net clk_regs$index $driver]
}

source flow/scripts/top_gate_clone.tcl

# The trunk and branch drivers are fixed once legalized, because a later
# legalization can move a branch driver far from its tap (66 um in Top Trunk
# Repeaters and Grant Loop Control, section 5).
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk_|tap\d|regs\d)} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Top registers and clock gates by nearest tap
# Each clone is placed among its own registers before it is put on a branch.
# A group left on its original's branch spreads along the spine, and its
# gates are then reached through up to 580 um of tree wire.
set registers [lsearch -all -inline -not -exact [$clock_net getITerms] [$root findITerm A]]
foreach pin $registers {
  lassign [$pin getAvgXY] found x y
  set x [expr {double($x) / $dbu}]
  set best 0
  foreach tx $tap_x index {0 1 2 3 4 5 6 7} {
    if {abs($tx - $x) < abs([lindex $tap_x $best] - $x)} { set best $index }
  }
  $pin disconnect
  $pin connect [lindex $register_nets $best]
}
puts "Core clock trunk: 8 taps, [llength $registers] top sinks on branch nets"

# ==============================================================================
# Nets for the tree builder
# ==============================================================================
# The branch register nets, every clock gate's output and the register clock.
# The gated nets are renamed clk_gated_N first, because the tree builder
# finds no net by an escaped name.
set tree_nets [lmap net $register_nets {$net getName}]
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  $gated rename clk_gated_$gate_count
  lappend tree_nets clk_gated_$gate_count
  incr gate_count
}
if {[$block findNet reg_clk] eq "NULL"} { error "no net reg_clk" }
lappend tree_nets reg_clk

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -clk_nets $tree_nets]
puts "Tree builder nets: [llength $tree_nets]"
