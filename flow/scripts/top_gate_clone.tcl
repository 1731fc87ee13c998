# ------------------------------------------------------------------------------
# top_gate_clone.tcl
# One clock gate per placed register cluster
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A gate's registers are split until each part spans at most 60 um (half
# perimeter of the pins' box). That is two leaf clusters of the tree builder
# (30 um) and well inside a 105 um branch, so each part gets a shallow tree
# of its own.
set ::gate_span [expr {60.0 * $dbu}]

# Half perimeter of a list of {x y pin}
proc gate_span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Clusters of a list of {x y pin}
# The longer side is cut at the widest gap in the middle half of the pins,
# so that parts stay of similar size and rows of one bus are kept together.
proc gate_clusters {sinks} {
  if {[llength $sinks] < 2 || [gate_span_of $sinks] <= $::gate_span} { return [list $sinks] }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]

  set count [llength $sorted]
  set first [expr {max(1, $count / 4)}]
  set last  [expr {min($count - 1, $count - $count / 4)}]
  set cut $first
  set widest -1
  for {set index $first} {$index <= $last} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [gate_clusters [lrange $sorted 0 [expr {$cut - 1}]]] \
                 [gate_clusters [lrange $sorted $cut end]]]
}

# Centre of a cluster's box, in dbu
proc gate_centre {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

# A gate with its centre at x, y (dbu)
proc gate_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ==============================================================================
# Gates
# ==============================================================================
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gates_before [llength $gates]

# ==============================================================================
# Clones
# ==============================================================================
# The original keeps the cluster nearest to it. Each clone takes every input
# of the original (CLK, ENA, SE) from the same net, and drives a new net that
# is named after the original's net, never after a cell. The trunk then puts
# each gate and clone on the branch of its nearest tap, and each group's own
# delay chain after the tree brings its registers to the partitions' latency.
set clones {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [$pin getAvgXY] found x y
    lappend sinks [list $x $y $pin]
  }
  if {[llength $sinks] < 2} continue
  set clusters [gate_clusters $sinks]
  if {[llength $clusters] == 1} continue

  lassign [$gate getLocation] gate_x gate_y
  set kept 0
  set nearest 1e18
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [gate_centre [lindex $clusters $index]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set kept $index
    }
  }

  set number 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    set cluster [lindex $clusters $index]
    lassign [gate_centre $cluster] x y
    if {$index == $kept} {
      gate_place $gate $x $y
      continue
    }
    incr number
    set name "[$gate getName]_clone$number"
    set net_name "[$gated getName]_clone$number"
    if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL" || \
        [$block findInst $net_name] ne "NULL"} {
      error "clock gate clone $name or its net $net_name already exists"
    }

    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin [$gate getITerms] {
      if {[$pin isOutputSignal] || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$pin getNet]
      if {$net ne "NULL"} { [$clone findITerm [[$pin getMTerm] getName]] connect $net }
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType [$gated getSigType]
    [$clone findITerm GCLK] connect $net
    foreach sink $cluster {
      set pin [lindex $sink 2]
      $pin disconnect
      $pin connect $net
    }
    gate_place $clone $x $y
    lappend clones $clone
  }
  puts [format "Clock gate %s: %d registers over %.1f um in %d clusters" [$gate getName] \
    [llength $sinks] [expr {[gate_span_of $sinks] / double($dbu)}] [llength $clusters]]
}

# ==============================================================================
# Legalization
# ==============================================================================
# Supply pins of the new gates are joined as after placement repair.
global_connect
detailed_placement

# Every gate's registers within the span, and the clones' inputs as the originals'
set widest 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [$pin getAvgXY] found x y
    lappend sinks [list $x $y $pin]
  }
  if {[llength $sinks] > 0} { set widest [expr {max($widest, [gate_span_of $sinks])}] }
}
foreach clone $clones {
  regexp {^(.*)_clone\d+$} [$clone getName] -> original
  set gate [$block findInst $original]
  foreach pin {CLK ENA SE} {
    if {[[$clone findITerm $pin] getNet] ne [[$gate findITerm $pin] getNet]} {
      error "[$clone getName]/$pin is not on the net of $original/$pin"
    }
  }
}
puts [format "Clock gates: %d before, %d after, widest group %.1f um" \
  $gates_before [expr {$gates_before + [llength $clones]}] [expr {$widest / double($dbu)}]]

# Enable and test enable nets
# Each clone loads the enable and test enable nets of its original, which
# placement repair buffered for the original alone. The nets are repaired
# here, before the tree, because the write gather's test enable otherwise
# reaches 212 pins through one buffer (4.6 ns of slew). Clock nets are left
# alone.
estimate_parasitics -placement
repair_design
detailed_placement
