# ------------------------------------------------------------------------------
# top_pins.tcl
# Strip top pin placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set ::die_x1 [expr {[$die xMax] / double($dbu)}]
set ::die_y1 [expr {[$die yMax] / double($dbu)}]

source flow/scripts/pin_util.tcl
source flow/scripts/top_plan.tcl

# The channels' extra M5 straps come first, so that the pins avoid them too
source flow/scripts/top_channel_straps.tcl

# Placed after the grid, so that the M5 slots can avoid its straps
set straps [strap_columns M5]

# ==============================================================================
# South edge: link ports under their partitions on M5
# ==============================================================================
# Each link pin of port p goes on the free M5 slot nearest the matching south
# pin of u_port<p>, so port 0 is at the west end and every port keeps its
# partition's order. The partition's pin positions come from its LEF.
set partition [[ord::get_db] findMaster fdp_port]
if {$partition eq "NULL"} { utl::error FLW 951 "No fdp_port master." }

set link_offsets {}
foreach mterm [$partition getMTerms] {
  set name [$mterm getName]
  if {![string match link_* $name]} continue
  set box [$mterm getBBox]
  dict set link_offsets $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

set slots [edge_slots 1.0 [expr {$::die_x1 - 1.0}] 0.012 $straps]
set taken {}
for {set port 0} {$port < 8} {incr port} {
  lassign [partition_origin $port] origin_x origin_y
  set placed 0
  foreach {name offset} [lsort -stride 2 -index 1 -real $link_offsets] {
    set target [expr {$origin_x + $offset}]
    set best ""
    foreach slot $slots {
      if {[dict exists $taken $slot]} continue
      if {$best eq "" || abs($slot - $target) < abs($best - $target)} { set best $slot }
      if {$slot > $target + 1.0} break
    }
    dict set taken $best 1
    set top_name [regsub {^link_} $name "link${port}_"]
    if {[$block findBTerm $top_name] eq "NULL"} { utl::error FLW 952 "No top port $top_name." }
    place_pin -pin_name $top_name -layer M5 -location [list $best 0] \
      -pin_size {0.024 0.5} -force_to_die_boundary
    incr placed
  }
  utl::info FLW 953 "$placed link pins of port $port under u_port$port."
}

# ==============================================================================
# North edge on M5
# ==============================================================================
# West to east: register port with its clock and reset, then the test pins,
# then the AXI4 group centred on the edge. The address and write response
# channels take the group's west half and the write and read data channels its
# east half, with core_clk and core_rst_n between them at the centre.
set centre [expr {$::die_x1 / 2.0}]

set register_pins [pin_list {
  reg_clk reg_rst_n csr_req csr_we csr_addr* csr_wdata* csr_ack csr_rdata*
}]
place_on_edge $register_pins [edge_slots 4.0 80.0 0.012 $straps] north M5

set test_pins [pin_list {scan_en test_mode scan_in* scan_out*}]
place_on_edge $test_pins [edge_slots 100.0 180.0 0.012 $straps] north M5

set axi_west [pin_list {
  m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awvalid m_axi_awready
  m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arvalid m_axi_arready
  m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_bready
}]
set axi_east [pin_list {
  m_axi_wdata* m_axi_wstrb* m_axi_wlast m_axi_wvalid m_axi_wready
  m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_rready
}]

# Each half is 140 um wide, because the W and R output and input registers
# (about 1,100 flops) sit under their 560 pins. With 100 um halves these
# registers and the W FIFO fill the spine east of the centre up to the
# placement density.
set half 140.0
place_on_edge $axi_west [edge_slots [expr {$centre - $half}] [expr {$centre - 2.0}] 0.012 $straps] north M5
place_on_edge {core_clk core_rst_n} [edge_slots [expr {$centre - 1.5}] [expr {$centre + 1.5}] 0.012 $straps] north M5
place_on_edge $axi_east [edge_slots [expr {$centre + 2.0}] [expr {$centre + $half}] 0.012 $straps] north M5

# ==============================================================================
# Channel mouths
# ==============================================================================
# The partitions' side pins (M4) fill the upper end of each channel, and all
# their nets climb the channel to the spine. Soft blockages from 2 um below
# the lowest side pin to the partitions' north edge keep global placement's
# cells out of that stretch, so that its tracks are left to those nets.
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set pin_floor $partition_height
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  if {$x_min > 0.5 && $x_max < $partition_width - 0.5} continue
  set pin_floor [expr {min($pin_floor, [$box yMin] / double($dbu))}]
}

set mouth_y0 [expr {$::partition_y0 + $pin_floor - 2.0}]
set mouth_y1 [expr {$::partition_y0 + $partition_height}]
for {set port 0} {$port < 7} {incr port} {
  set channel_x0 [expr {[lindex [partition_origin $port] 0] + $partition_width}]
  set channel_x1 [lindex [partition_origin [expr {$port + 1}]] 0]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x0 * $dbu)}] [expr {round($mouth_y0 * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round($mouth_y1 * $dbu)}]]
  $blockage setSoft
}
utl::info FLW 954 [format "Channel mouths blocked from y = %.2f to %.2f um." $mouth_y0 $mouth_y1]
