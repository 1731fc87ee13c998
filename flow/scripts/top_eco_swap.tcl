# ------------------------------------------------------------------------------
# top_eco_swap.tcl
# Threshold voltage swaps on the routed top, against sign-off's extraction
# ------------------------------------------------------------------------------

# The R, L and SL flavours of a cell share one footprint and one set of pin
# shapes, so a swap moves no wire and sign-off's extraction of the base stays
# exact for the swapped database: sign-off reads the slack that this stage
# reads. The repair round with buffers and an incremental reroute (run
# top-s10-eco) read -164.79 ps on its own estimates and -1,445.9 ps at
# sign-off, because its rerouted nets were not the wires it had timed.
#
# The top has about two thousand setup misses, too many to try cell by cell
# as the partition's last round does (eco_repair.tcl). Each pass here swaps
# every L and R cell on the worst path to each failing setup endpoint to SL
# at once, then times hold at the slow and fast corners and puts back the
# flavour of every swapped cell on a path whose hold slack fell below its
# margin and below its slack before the pass; such a cell is not swapped
# again. On run top-s10's routed database (sign-off's extraction) three
# passes took setup from -454.15 to -418.63 ps and its TNS from -238.8 to
# -76.1 ns, with hold unchanged, in about five minutes. Flops and clock cells keep
# their flavour (Threshold Voltage, in the specification): only
# combinational cells and the data path's buffers are swapped.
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

set spef_dir $::env(FDP_ECO_SPEF_DIR)
set hold_scenes {}
foreach {corner file} {slow SS fast FF} {
  if {$corner ni $::env(CORNERS)} { utl::error FLW 960 "Corner $corner is not loaded (CORNERS)." }
  if {![file exists $spef_dir/$file.spef]} { utl::error FLW 961 "No $spef_dir/$file.spef" }
  read_spef -corner $corner $spef_dir/$file.spef
  lappend hold_scenes $corner
}

set setup_margin $::env(FDP_ECO_SETUP_MARGIN)
set hold_margin  $::env(FDP_ECO_HOLD_MARGIN)
set passes       $::env(FDP_ECO_SWAP_PASSES)

proc eco_state {label} {
  set slow [sta::find_scene slow]
  set holds {}
  foreach scene $::hold_scenes {
    lappend holds [format "%.2f ps at %s" \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] $scene]
  }
  utl::info FLW 962 [format "%-8s setup %.2f ps (TNS %.1f), hold %s, slew misses %d" \
    $label [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [join $holds ", "] [sta::max_slew_violation_count]]
}

proc vt_split {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

# A cell may be swapped if it is combinational and not on a clock net
proc swappable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[[$db_inst getMaster] isSequential]} { return 0 }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

# Worst path to each endpoint below a slack, as lists of cells
proc failing_paths {delay scene margin} {
  set result {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # Output ports of the top have no cell
      if {[get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin} cell]} {
        lappend cells $cell
      }
    }
    lappend result [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
  }
  return $result
}

proc hold_slacks {} {
  set slacks [dict create]
  foreach scene $::hold_scenes {
    foreach row [failing_paths min $scene $::hold_margin] {
      lassign $row end slack cells
      dict set slacks [list $scene $end] $slack
    }
  }
  return $slacks
}

set original [dict create]
proc swap_to {inst vt} {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![dict exists $::original $name]} { dict set ::original $name [list $inst $master] }
  replace_cell $inst [lindex [vt_split $master] 0]$vt
}

eco_state before
set hold_before [hold_slacks]
# Cells put back for hold are not swapped again in a later pass
set held [dict create]

for {set pass 1} {$pass <= $passes} {incr pass} {
  # Setup: every L and R cell on the worst path to each failing endpoint
  set swapped [dict create]
  set ends 0
  foreach row [failing_paths max slow $setup_margin] {
    lassign $row end slack cells
    incr ends
    foreach inst $cells {
      set name [get_full_name $inst]
      if {[dict exists $swapped $name] || [dict exists $held $name]} continue
      set split [vt_split [get_property $inst ref_name]]
      if {$split eq "" || [lindex $split 1] eq "SL" || ![swappable $inst]} continue
      dict set swapped $name [list $inst [lindex $split 1]]
    }
  }
  dict for {name entry} $swapped { swap_to [lindex $entry 0] SL }

  # Hold: put back the swapped cells on paths that the swaps took below the
  # margin and below their slack before
  set reverted 0
  for {set round 1} {$round <= 4} {incr round} {
    set back 0
    foreach scene $::hold_scenes {
      foreach row [failing_paths min $scene $hold_margin] {
        lassign $row end slack cells
        set key [list $scene $end]
        if {[dict exists $hold_before $key] && $slack >= [dict get $hold_before $key] - 0.0005} continue
        foreach inst $cells {
          set name [get_full_name $inst]
          if {![dict exists $swapped $name]} continue
          lassign [dict get $swapped $name] cell vt
          if {[lindex [vt_split [get_property $cell ref_name]] 1] ne "SL"} continue
          swap_to $cell $vt
          dict set held $name 1
          incr back
        }
      }
    }
    incr reverted $back
    if {$back == 0} break
  }
  utl::info FLW 963 [format "Pass %d: %d failing setup endpoints, %d cells swapped to SL, %d put back for hold" \
    $pass $ends [dict size $swapped] $reverted]
  eco_state "pass $pass"
  if {[dict size $swapped] - $reverted == 0} break
}

# Hold: on the worst path to each endpoint that still misses hold by the
# margin, SL and L cells are swapped towards R one at a time, the cell with
# the most setup slack around it first, and a swap stays only while every
# path through the cell keeps the setup floor. At most FDP_ECO_HOLD_ENDS
# endpoints are tried.
proc slack_around {inst delay scenes} {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set inputs  [get_pins -of_objects $inst -filter "direction == input"]
  set worst 1e6
  foreach scene $scenes {
    foreach pins [list [list -through $outputs] [list -to $inputs]] {
      set paths [find_timing_paths {*}$pins -path_delay $delay -scenes $scene]
      if {[llength $paths] == 0} continue
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  return $worst
}
set setup_floor [expr {$setup_margin + 10.0}]
set hold_swaps 0
set hold_ends 0
foreach scene $::hold_scenes {
  foreach row [failing_paths min $scene $hold_margin] {
    if {$hold_ends >= $::env(FDP_ECO_HOLD_ENDS)} break
    lassign $row end slack cells
    incr hold_ends
    set candidates {}
    foreach inst $cells {
      set split [vt_split [get_property $inst ref_name]]
      if {$split eq "" || [lindex $split 1] eq "R" || ![swappable $inst]} continue
      lappend candidates [list $inst [lindex $split 1] [slack_around $inst max slow]]
    }
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
      lassign $candidate inst vt setup_before
      if {$setup_before < $setup_floor} break
      swap_to $inst R
      if {[slack_around $inst max slow] < $setup_floor} {
        swap_to $inst $vt
        continue
      }
      incr hold_swaps
      set paths [find_timing_paths -to $end -path_delay min -scenes $scene]
      if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] >= $hold_margin} break
    }
  }
}
utl::info FLW 965 "Hold: $hold_ends endpoints tried, $hold_swaps cells swapped towards R"
eco_state hold

# Cells of another flavour than before, and the SL share of the top's cells
set changed 0
dict for {name entry} $original {
  lassign $entry inst master
  if {[get_property $inst ref_name] ne $master} { incr changed }
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
utl::info FLW 964 [format "Cells of another flavour than before: %d; SL cells %d of %d core cells (%.1f%%)" \
  $changed $slvt $cells [expr {100.0 * $slvt / $cells}]]
eco_state swapped

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
