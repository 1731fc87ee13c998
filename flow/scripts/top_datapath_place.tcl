# ------------------------------------------------------------------------------
# top_datapath_place.tcl
# Beat stores placed in bit slices under their pins
# ------------------------------------------------------------------------------

# The return bus holds a beat in 19 registers (input, skid, 16 hold entries,
# issue) and the W FIFO in 18 (gather, 15 entries, output, skid). Each bit of
# the incoming beat fans out to every entry and the outgoing register
# selects among them, so the stores' nets are short only if each bit's
# registers stand together. Each bit gets a slot of its own, into which its
# registers and the gates whose loads lie only within the bit are packed.
# They are held there during global placement, which places the rest around
# them, and freed again for legalization and repair (top_groups.tcl).
#
# The step is off in the flow (FDP_TOP_STORE_PLACE in flow/flow.mk). Stores
# placed this way overflow global route four to nine times more than global
# placement's own spread (Top on the Present RTL, section 16).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ==============================================================================
# Spine rows
# ==============================================================================
# The stores span the spine's height above the partitions, less two rows at
# either end.
set spine_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  }
}
set rows {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom} { lappend rows [$box yMin] }
  dict set row_orient [$box yMin] [$row getOrient]
}
set rows [lrange [lsort -integer -unique $rows] 2 end-2]
set store_share [expr {[info exists ::env(FDP_STORE_ROWS)] ? $::env(FDP_STORE_ROWS) : 1.0}]
set rows [lrange $rows [expr {int([llength $rows] * (1.0 - $store_share))}] end]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# Hooks are sourced inside a procedure: the slot procedure reads these
foreach name {rows row_orient site_width row_height dbu core} { set ::store_$name [set $name] }

# ==============================================================================
# Bit slices
# ==============================================================================
# A gate joins a slice when every load of its outputs is already in it. The
# search runs back from the registers whose inputs belong to the store, and
# visits a gate again whenever one of its loads joins.
proc slice_loads_in {inst bit} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set name [[$load getInst] getName]
      if {![info exists ::slice_member($name)] || $::slice_member($name) ne $bit} { return 0 }
    }
    incr outputs
  }
  return [expr {$outputs > 0}]
}

# registers: list of {pattern grow offset}; the pattern captures the bit,
# offset is added to it, and grow searches its inputs. Returns the gates.
proc find_slices {store var registers bits per_bit} {
  upvar 1 $var slice_of
  set slice_of {}
  set work {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach entry $registers {
      lassign $entry pattern grow offset
      if {[regexp $pattern $name -> bit]} {
        set bit [expr {$bit + $offset}]
        if {$bit < 0 || $bit >= $bits} continue
        dict lappend slice_of $bit $inst
        set ::slice_member($name) "$store:$bit"
        if {$grow} { lappend work $inst "$store:$bit" }
        break
      }
    }
  }
  if {[dict size $slice_of] != $bits} {
    utl::error FLW 930 "Beat store $store: [dict size $slice_of] bit slices found, $bits expected."
  }
  dict for {bit insts} $slice_of {
    if {[llength $insts] != $per_bit} {
      utl::error FLW 930 "Beat store $store: bit $bit has [llength $insts] registers, $per_bit expected."
    }
  }
  set gates 0
  set added {}
  while {[llength $work] > 0} {
    set next {}
    foreach {inst key} $work {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {[info exists ::slice_member([$cell getName])] || [$master isSequential] || [$master isBlock]} continue
          if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} continue
          if {![slice_loads_in $cell $key]} continue
          set ::slice_member([$cell getName]) $key
          dict lappend added [lindex [split $key :] 1] $cell
          lappend next $cell $key
          incr gates
        }
      }
    }
    set work $next
  }
  dict for {bit cells} $added {
    dict set slice_of $bit [concat [dict get $slice_of $bit] $cells]
  }
  return $gates
}

# ==============================================================================
# Slots
# ==============================================================================
# Bits are ordered by the place of their pins. Each column holds a few bits,
# one above the other, and a bit's cells are spread evenly over its slot's
# rows, so that a slot is filled to about the given share and repair buffers
# and the other units' wires keep room. The store is centred on its pins,
# or ends at the given edge. Returns the store's x extent.
proc place_slices {store slices pins fill bits_per_col {west_edge ""} {east_edge ""}} {
  foreach name {rows row_orient site_width row_height dbu core} { set $name [set ::store_$name] }
  set block [ord::get_db_block]
  set order {}
  dict for {bit insts} $slices {
    set bterm [$block findBTerm [dict get $pins $bit]]
    if {$bterm eq "NULL"} { utl::error FLW 931 "Beat store $store: no pin [dict get $pins $bit]." }
    set box [$bterm getBBox]
    lappend order [list $bit [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set order [lsort -integer -index 1 $order]
  set bits [llength $order]

  set slot_rows   [expr {[llength $rows] / $bits_per_col}]
  set columns     [expr {int(ceil(double($bits) / $bits_per_col))}]
  set widest_bit  0
  set widest_cell 0
  set bit_width   {}
  dict for {bit insts} $slices {
    set width 0
    foreach inst $insts {
      set cell [[$inst getMaster] getWidth]
      incr width $cell
      set widest_cell [expr {max($widest_cell, $cell)}]
    }
    dict set bit_width $bit $width
    set widest_bit [expr {max($widest_bit, $width)}]
  }
  set row_budget [expr {int(ceil(double($widest_bit) / $slot_rows))}]
  set column_w   [expr {max($row_budget / $fill, $row_budget + $widest_cell)}]
  set column_w   [expr {int(ceil($column_w / $site_width)) * $site_width}]
  if {$west_edge ne ""} {
    set x0 $west_edge
  } elseif {$east_edge ne ""} {
    set x0 [expr {$east_edge - $columns * $column_w}]
  } else {
    set x0 [expr {([lindex $order 0 1] + [lindex $order end 1]) / 2 - $columns * $column_w / 2}]
  }
  set x0 [expr {int(($x0 - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
  set x1 [expr {$x0 + $columns * $column_w}]
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    utl::error FLW 932 "Beat store $store: $columns columns of [expr {$column_w / double($dbu)}] um do not fit the core."
  }

  set index 0
  foreach entry $order {
    set bit    [lindex $entry 0]
    set column [expr {$index / $bits_per_col}]
    set level  [expr {$index % $bits_per_col}]
    set left   [expr {$x0 + $column * $column_w}]
    set budget [expr {int(ceil(double([dict get $bit_width $bit]) / $slot_rows))}]
    set row    [expr {$level * $slot_rows}]
    set x      $left
    # Registers first, so that each slot keeps the same shape
    set insts [lsort -command {apply {{a b} {
      expr {[[$b getMaster] isSequential] - [[$a getMaster] isSequential]}
    }}} [dict get $slices $bit]]
    foreach inst $insts {
      if {$x - $left >= $budget} {
        incr row
        set x $left
      }
      if {$row >= ($level + 1) * $slot_rows} {
        utl::error FLW 932 "Beat store $store: bit $bit does not fit its slot of $slot_rows rows."
      }
      set y [lindex $rows $row]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend ::beat_store_cells $inst
      incr x [[$inst getMaster] getWidth]
    }
    incr index
  }
  utl::info FLW 933 [format "Beat store %s: %d bit slices in %d columns of %.2f um, x %.1f to %.1f um, y %.1f to %.1f um." \
    $store $bits $columns [expr {$column_w / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {[lindex $rows 0] / double($dbu)}] [expr {([lindex $rows end] + $row_height) / double($dbu)}]]
  return [list $x0 $x1]
}

array unset ::slice_member
set store_fill  [expr {[info exists ::env(FDP_STORE_FILL)] ? $::env(FDP_STORE_FILL) : 0.55}]
set store_stack [expr {[info exists ::env(FDP_STORE_STACK)] ? $::env(FDP_STORE_STACK) : 8}]
set ::beat_store_cells {}

# ==============================================================================
# Return bus
# ==============================================================================
# Bits: data 2 to 257, error 1, last 0 and ID 258 to 265
set gates [find_slices read read_slices {
  {{^u_rsp_bus\.(?:input|skid|head)_beat\\?\[(\d+)\\?\]} 1 0}
  {{^u_rsp_bus\.hold_entry\\?\[\d+\\?\]\.beat\\?\[(\d+)\\?\]} 1 0}
} 266 19]
set pins {}
for {set bit 0} {$bit < 266} {incr bit} {
  if {$bit == 0} {
    dict set pins $bit m_axi_rlast
  } elseif {$bit == 1} {
    dict set pins $bit "m_axi_rresp\[1\]"
  } elseif {$bit <= 257} {
    dict set pins $bit "m_axi_rdata\[[expr {$bit - 2}]\]"
  } else {
    dict set pins $bit "m_axi_rid\[[expr {$bit - 258}]\]"
  }
}
lassign [place_slices read $read_slices $pins $store_fill $store_stack] read_x0 read_x1
utl::info FLW 933 "Beat store read: $gates gates with the registers."

# ==============================================================================
# W FIFO
# ==============================================================================
# Bits: data 33 to 288, strobes 1 to 32, last 0; the gather register's bit 0
# is the push and stays out. The OR chain ahead of the gather register stays
# with the partitions, so only the FIFO's output side is searched for gates.
set gates [find_slices write write_slices {
  {{^u_wr_gather\.(?:out|skid)_beat\\?\[(\d+)\\?\]} 1 0}
  {{^u_wr_gather\.entry\\?\[\d+\\?\]\.beat\\?\[(\d+)\\?\]} 0 0}
  {{^u_wr_gather\.gather_beat\\?\[(\d+)\\?\]} 0 -1}
} 289 18]
set pins {}
for {set bit 0} {$bit < 289} {incr bit} {
  if {$bit == 0} {
    dict set pins $bit m_axi_wlast
  } elseif {$bit <= 32} {
    dict set pins $bit "m_axi_wstrb\[[expr {$bit - 1}]\]"
  } else {
    dict set pins $bit "m_axi_wdata\[[expr {$bit - 33}]\]"
  }
}
place_slices write $write_slices $pins $store_fill $store_stack "" $read_x0
utl::info FLW 933 "Beat store write: $gates gates with the registers."
