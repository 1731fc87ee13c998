# ------------------------------------------------------------------------------
# eco_repair.tcl
# Slew, setup and hold repair on a routed level
# ------------------------------------------------------------------------------

# The last misses are repaired against sign-off's own extraction, read one
# corner each, on the routed and filled database. Only new, resized and
# moved cells are placed, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

read_db $::env(FDP_ECO_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(FDP_SDC)
set_propagated_clock [all_clocks]

# The typical corner is loaded when CORNERS names it, since sign-off times
# hold there too.
set spef_dir $::env(FDP_ECO_SPEF_DIR)
set hold_scenes {fast slow}
foreach {corner file} {slow SS fast FF typ TT} {
  if {$corner ni $::env(CORNERS)} continue
  read_spef -corner $corner $spef_dir/$file.spef
  if {$corner eq "typ"} { lappend hold_scenes typ }
}

proc eco_state {label} {
  set slow [sta::find_scene slow]
  set holds {}
  foreach scene $::hold_scenes {
    lappend holds [format "%.2f ps at %s" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] $scene]
  }
  utl::info FLW 971 [format "%-7s setup %.2f ps (TNS %.1f), hold %s, slew misses %d" \
    $label [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [join $holds ", "] [sta::max_slew_violation_count]]
}
eco_state before

# ==============================================================================
# Threshold voltage swaps
# ==============================================================================
# The R, L and SL flavours of a cell share one footprint and one set of pin
# shapes, so a swap moves no wire and the extraction stays exact. Setup paths
# take SL cells, hold paths R cells, each kept only if the other check still
# holds on every path through the cell and, for a register, on the paths
# that end at it. Buffers and sizing below handle only what is left.
set setup_margin $::env(FDP_ECO_SETUP_MARGIN)
set hold_margin  $::env(FDP_ECO_HOLD_MARGIN)
set vt_original  [dict create]

proc vt_split {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc swap_vt {inst vt} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![dict exists $::vt_original $name]} {
    dict set ::vt_original $name [list $inst $master]
  }
  replace_cell $inst [lindex [vt_split $master] 0]$vt
}

# A path is read out at once: the next search frees it.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

proc path_ends {delay scene margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                  -group_path_count 5000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  return $ends
}

proc slack_around {inst delay scenes} {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set inputs  [get_pins -of_objects $inst -filter "direction == input"]
  set worst 1e6
  foreach scene $scenes {
    foreach pins [list [list -through $outputs] [list -to $inputs]] {
      if {[catch {worst_slack {*}$pins -path_delay $delay -scenes $scene} slack]} continue
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Cells of a path with the delay that each adds, largest first
proc path_stages {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
      lappend stages [list [get_cells -of_objects $pin] $delay]
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

proc vt_setup {margin hold_floor} {
  set swaps 0
  foreach end [path_ends max slow $margin] {
    set path [find_timing_paths -to $end -path_delay max -scenes slow]
    if {[get_property $path slack] >= $margin} continue
    foreach stage [path_stages $path] {
      set inst [lindex $stage 0]
      set split [vt_split [get_property $inst ref_name]]
      if {$split eq "" || [lindex $split 1] eq "SL"} continue
      set hold_before [slack_around $inst min $::hold_scenes]
      swap_vt $inst SL
      set hold_after [slack_around $inst min $::hold_scenes]
      if {$hold_after < $hold_floor && $hold_after < $hold_before} {
        swap_vt $inst [lindex $split 1]
        continue
      }
      incr swaps
      if {[worst_slack -to $end -path_delay max -scenes slow] >= $margin} break
    }
  }
  return $swaps
}

proc vt_hold {margin setup_floor} {
  set swaps 0
  foreach scene $::hold_scenes {
    foreach end [path_ends min $scene $margin] {
      set path [find_timing_paths -to $end -path_delay min -scenes $scene]
      if {[get_property $path slack] >= $margin} continue
      set candidates {}
      foreach stage [path_stages $path] {
        set inst [lindex $stage 0]
        set split [vt_split [get_property $inst ref_name]]
        if {$split eq "" || [lindex $split 1] eq "R"} continue
        lappend candidates [list $inst [lindex $split 1] [slack_around $inst max slow]]
      }
      foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate inst vt setup_before
        if {$setup_before < $setup_floor} break
        swap_vt $inst R
        if {[slack_around $inst max slow] < $setup_floor} {
          swap_vt $inst $vt
          continue
        }
        incr swaps
        if {[worst_slack -to $end -path_delay min -scenes $scene] >= $margin} break
      }
    }
  }
  return $swaps
}

# Hold swaps keep twice the setup margin on their cells, so that a later
# setup pass has room. The first round on the routed database (FDP_ECO_VT
# = 0) skips the swaps.
if {[env_var_equals FDP_ECO_VT 1]} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set setup_swaps [vt_setup $setup_margin $hold_margin]
    set hold_swaps  [vt_hold $hold_margin [expr {2.0 * $setup_margin}]]
    utl::info FLW 974 "Swap pass $pass: $setup_swaps to SL for setup, $hold_swaps to R for hold"
    if {$setup_swaps + $hold_swaps == 0} break
  }
  set swapped 0
  dict for {name original} $vt_original {
    lassign $original inst master
    if {[get_property $inst ref_name] ne $master} { incr swapped }
  }

  utl::info FLW 975 "Cells of another flavour than before: $swapped"
  eco_state swapped

  set left [llength [path_ends max slow 0]]
  foreach scene $hold_scenes {
    incr left [llength [path_ends min $scene 0]]
  }
  incr left [sta::max_slew_violation_count]
  if {$left == 0 || [env_var_equals FDP_ECO_SWAP_ONLY 1]} {
    if {$left == 0} {
      utl::info FLW 976 "Nothing left for buffers or sizing, so no wire is routed again"
    } else {
      utl::info FLW 977 "Swaps only: $left misses left for the next round, and no wire is routed again"
    }
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
  }
}

# ==============================================================================
# Cells before the repair
# ==============================================================================
# Fillers go first, so that the locked cells leave their room to new ones.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# ==============================================================================
# Clock pin slew
# ==============================================================================
# A leaf buffer whose clock pins see more than sign-off's clock slew limit
# less 10 ps is sized up one step. Sign-off also reads the typical corner,
# which is not loaded here.
set clock_slew_limit [expr {$::env(FDP_ECO_CLOCK_SLEW) - 10.0}]
set sized {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {$name in $sized} continue
    set master [get_property $cell ref_name]
    set bigger [string map {BUFx4_ BUFx8_ BUFx8_ BUFx12f_ BUFx12f_ BUFx16f_} $master]
    if {$bigger ne $master} {
      replace_cell $cell $bigger
      [$block findInst $name] setPlacementStatus PLACED
      lappend sized $name
    }
  }
}
utl::info FLW 972 "Clock leaf buffers sized up: [llength $sized]"

# ==============================================================================
# Repair
# ==============================================================================
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization 100
repair_timing -hold -hold_margin $::env(FDP_ECO_HOLD_MARGIN) -max_buffer_percent 5
eco_state repaired

# New, resized and moved cells only. A cell that the repair sized up is
# unlocked too, or it would keep its place over its neighbours.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ==============================================================================
# Routing
# ==============================================================================
# Every net that touches a cell which is new, resized or moved, or a cell
# beside one, loses its wires and is routed again. A new cell can take the
# access point of a neighbour's pin, and the router then stops on that
# untouched net (DRT-1231).
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
}

set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box xMin] / $bin}] [$box yMin]] $inst
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

set touched [dict create]
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set ::touched [$net getName] $net
  }
}
foreach inst $changed {
  touch_nets $inst
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bin}]
  foreach dx {-1 0 1} {
    foreach dy [list [expr {-$row_height}] 0 $row_height] {
      set key [list [expr {$column + $dx}] [expr {[$box yMin] + $dy}]]
      if {![dict exists $bins $key]} continue
      foreach neighbour [dict get $bins $key] { touch_nets $neighbour }
    }
  }
}

# Pins left without an access point
# In a second attempt, every net of an instance whose pin the first
# attempt's detailed router found without an access point (DRT-1231) is
# routed again as well: a kept wire at such a pin could not be ripped up
# and rejoined.
if {[info exists ::env(FDP_ECO_RETRY_LOG)]} {
  set log [open $::env(FDP_ECO_RETRY_LOG)]
  set text [read $log]
  close $log
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+)/\S+ does not have access point} $text]
  if {[llength $pins] == 0} {
    utl::error FLW 986 "No DRT-1231 pin in $::env(FDP_ECO_RETRY_LOG)"
  }
  foreach {line name} $pins {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 987 "No instance $name"
    }
    touch_nets $inst
    utl::info FLW 988 "Nets of $name routed again"
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 973 "Cells new, resized or moved: [llength $changed], nets routed again: [dict size $touched]"

source $::env(FASTROUTE_TCL)
global_route -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -or_seed $::env(OR_SEED) -droute_end_iter 16

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/eco_unchecked.odb
check_placement -verbose

# ==============================================================================
# Result
# ==============================================================================
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
