# ------------------------------------------------------------------------------
# top_cts_post.tcl
# Top registers matched to the partitions' clock
# ------------------------------------------------------------------------------

# The partitions' registers are clocked later than their clock pins by the
# partition's own tree (its mean latency, written with its views). Chains of
# buffers ahead of each branch, each clock gate and each branch's ungated
# subtree bring the top registers to the latency of the partition on the
# same tap.
set ::clock_tree_built 1
source $::env(FDP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Partition latency, pin to registers, by corner
set internal {}
set stream [open $::env(FDP_PORT_LATENCY)]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 2} { dict set internal {*}$line }
}
close $stream
set corner slow
if {![dict exists $internal $corner]} { error "no $corner latency in $::env(FDP_PORT_LATENCY)" }

# Branch and group of a clock sink: the clk_regsN net it hangs from, and the
# clock gate above it (empty for the branch's ungated registers)
proc group_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^clknet_regs(\d)$} [$net getName] -> index]} { return [list $index $gate] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
      if {$gate eq ""} { set gate [$cell getName] }
    }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Arrivals of the top registers, ps: by branch {index {times}} and by group
# {{index gate} {times}}, with each partition pin's own arrival
proc clock_arrivals {corner} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set branches {}
  set groups {}
  dict for {pin corners} $pins {
    set group [group_of [sta::sta_to_db_inst [$pin instance]]]
    if {$group eq ""} continue
    set time [sta::time_sta_ui [dict get $corners $corner]]
    dict lappend branches [lindex $group 0] $time
    dict lappend groups $group $time
  }
  set pin_times {}
  for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_port$index/core_clk]
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict set pin_times $index [sta::time_sta_ui [dict get $at core_clk $corner]]
  }
  return [list $branches $groups $pin_times]
}

proc mean_of {times} { return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }

# Delay chains
# A chain of buffers is put ahead of an input pin, each new stage next to the
# pin. The hook is sourced inside a procedure, so the chains are kept global.
global chains chain_cell
set chain_cell BUFx4_ASAP7_75t_L
set chains {}

proc add_stage {key name inst pin} {
  global chains chain_cell
  set block [ord::get_db_block]
  set input [$inst findITerm $pin]
  set source [$input getNet]
  lassign [$inst getLocation] x y
  set number [expr {[llength [dict get $chains $key]] + 1}]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] ${name}_$number]
  $cell setLocation [expr {$x - $number * round(0.54 * [$block getDbUnitsPerMicron])}] $y
  $cell setPlacementStatus PLACED
  $cell setSourceType TIMING
  $input disconnect
  [$cell findITerm A] connect $source
  set net [odb::dbNet_create $block clknet_[string range $name 4 end]_$number]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  $input connect $net
  dict lappend chains $key ${name}_$number
}

proc remove_stage {key inst pin} {
  global chains
  set block [ord::get_db_block]
  set cell [$block findInst [lindex [dict get $chains $key] end]]
  set source [[$cell findITerm A] getNet]
  set net [[$cell findITerm Y] getNet]
  set input [$inst findITerm $pin]
  $input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $input connect $source
  dict set chains $key [lrange [dict get $chains $key] 0 end-1]
}

# Stages to add (or remove) on each chain, from its group's mean arrival.
# The delay of a stage is taken as 20 ps at first, then as measured on each
# chain. A chain that overshoots loses its last stages again.
set stage_delay {}
set previous {}
proc chain_steps {key mean target} {
  global chains
  upvar stage_delay stage_delay previous previous
  if {![dict exists $stage_delay $key]} { dict set stage_delay $key 20.0 }
  if {[dict exists $previous $key]} {
    lassign [dict get $previous $key] old_mean old_stages
    set moved [expr {[llength [dict get $chains $key]] - $old_stages}]
    if {$moved != 0 && ($mean - $old_mean) / $moved > 2.0} {
      dict set stage_delay $key [expr {($mean - $old_mean) / $moved}]
    }
  }
  dict set previous $key [list $mean [llength [dict get $chains $key]]]
  set stages [expr {int(round(($target - $mean) / [dict get $stage_delay $key]))}]
  return [expr {max($stages, -[llength [dict get $chains $key]])}]
}

# Branch chains
# Each branch's chain ahead of its driver brings its latest registers (the
# 90th percentile) to the partitions' mean. A gated register is one gate and
# one more subtree below its branch, so it comes later than the ungated ones,
# and the groups below are matched next.
for {set index 0} {$index < 8} {incr index} { dict set chains $index {} }
for {set round 1} {$round <= 4} {incr round} {
  lassign [clock_arrivals $corner] branches groups pin_times
  set changed 0
  dict for {index times} $branches {
    set target [expr {[dict get $pin_times $index] + [dict get $internal $corner]}]
    set sorted [lsort -real $times]
    set late [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    set stages [chain_steps $index $late $target]
    puts [format "Round %d branch %d: %d top sinks, mean %.1f ps, 90%% by %.1f ps, partition registers at %.1f ps, %+d stages" \
      $round $index [llength $times] [mean_of $times] $late $target $stages]
    set driver [$block findInst clk_regs$index]
    for {set stage 0} {$stage < $stages} {incr stage} { add_stage $index clk_delay$index $driver A; incr changed }
    for {set stage 0} {$stage < -$stages} {incr stage} { remove_stage $index $driver A; incr changed }
  }
  if {$changed == 0} break
  detailed_placement
  estimate_parasitics -placement
}

# Group chains
# Each clock gate gets a chain ahead of its CLK pin, and each branch's
# ungated registers one ahead of the root of their own subtree.
set group_number 0
set group_pins {}
for {set round 1} {$round <= 4} {incr round} {
  lassign [clock_arrivals $corner] branches groups pin_times
  set changed 0
  set moved_groups 0
  dict for {group times} $groups {
    lassign $group index gate
    if {![dict exists $group_pins $group]} {
      if {$gate ne ""} {
        set pin [list [$block findInst $gate] CLK]
      } else {
        set root [$block findNet clknet_regs${index}_regs]
        if {$root eq "NULL"} continue
        set driver ""
        foreach iterm [$root getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} continue
        set pin [list $driver A]
      }
      dict set group_pins $group [list clk_group$group_number {*}$pin]
      dict set chains $group {}
      incr group_number
    }
    lassign [dict get $group_pins $group] name inst pin
    set target [expr {[dict get $pin_times $index] + [dict get $internal $corner]}]
    set stages [chain_steps $group [mean_of $times] $target]
    for {set stage 0} {$stage < $stages} {incr stage} { add_stage $group $name $inst $pin; incr changed }
    for {set stage 0} {$stage < -$stages} {incr stage} { remove_stage $group $inst $pin; incr changed }
    if {$stages != 0} { incr moved_groups }
  }
  puts [format "Round %d groups: %d groups, %d chains changed by %d stages" $round [dict size $groups] $moved_groups $changed]
  if {$changed == 0} break
  detailed_placement
  estimate_parasitics -placement
}

lassign [clock_arrivals $corner] branches groups pin_times
set group_stages 0
dict for {key cells} $chains { if {[llength $key] == 2} { incr group_stages [llength $cells] } }
dict for {index times} $branches {
  set late 0
  set early 1e9
  dict for {group group_times} $groups {
    if {[lindex $group 0] != $index} continue
    set late [expr {max($late, [mean_of $group_times])}]
    set early [expr {min($early, [mean_of $group_times])}]
  }
  puts [format "Branch %d: top registers %.1f ps (%.1f to %.1f), groups %.1f to %.1f ps, partition registers %.1f ps, %d chain stages" \
    $index [mean_of $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $early $late \
    [expr {[dict get $pin_times $index] + [dict get $internal $corner]}] [llength [dict get $chains $index]]]
}
puts "Group chains: $group_stages stages"

# The balanced tree before repair, for inspection
if {[info exists ::env(FDP_CTS_SNAPSHOT)]} {
  write_db $::env(RESULTS_DIR)/4_1_balanced.odb
  write_sdc $::env(RESULTS_DIR)/4_1_balanced.sdc
}

source flow/scripts/cts_repair.tcl

# Slew and capacitance once more after timing repair
# The timing repair can leave a gate driving a long unbuffered wire (an
# AND2x6 on 340 um into a loop register, 791 ps of slew against 320 ps, in
# Top Trunk Routed First and Wider Loop, section 2). The repair after global
# route mends the hold that this step leaves.
repair_design_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
