# ------------------------------------------------------------------------------
# fdp_top.func.sdc
# Strip top, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk reg_clk}]

# ==============================================================================
# Mode
# ==============================================================================
# The implementation flow sets FDP_SDC_FLOW and leaves both pins free, so that
# the shift paths get hold repair. Sign-off reads this file without it.
if {![info exists ::env(FDP_SDC_FLOW)]} {
  # Functional mode: scan shift is off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchronizers are not bypassed
  set_case_analysis 0 [get_ports test_mode]
}

# ==============================================================================
# Derates
# ==============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# Ports
# ==============================================================================
# The scan pins are held constant by the tester in functional mode, so their
# budget is 50 ps from the clock edge. They carry data only in shift mode,
# which times them at the shift period.
set scan_core_delay 50
set scan_reg_delay  50
source constraints/fdp_top.ports.sdc

# Test inputs in the flow
# Held by case analysis at sign-off. In the flow they are core_clk inputs that
# arrive with the edge, since they settle within a 10 ns shift cycle.
if {[info exists ::env(FDP_SDC_FLOW)]} {
  set_input_delay {*}$core -max 0 $test_inputs
  set_input_delay {*}$core -min 0 $test_inputs

  # Both pins are constant in the functional mode and change only between
  # shift cycles, so their setup paths get the shift period, as in shift mode.
  set_max_delay 10000 -from $test_inputs

  # Both pins are constant in every sign-off mode, so no path of theirs
  # reaches an output there. In the flow such paths (the reset bypass to the
  # forced outputs) would count as crossings, and are left out.
  set_false_path -from $test_inputs -to [all_outputs]
}

# ==============================================================================
# Resets
# ==============================================================================
# core_rst_n and reg_rst_n are asserted asynchronously and released through
# fdp_rst_sync. Their paths are bounded to one core_clk period, so a release
# reaches both synchronizer stages within a cycle, and they have no hold check.
# In the flow test_mode is free, and its bypass joins each reset pin to every
# register. There the bound is the shift period, as in shift mode; sign-off
# holds the bypass off and checks the synchronizer paths to 1000 ps.
set reset_bound [expr {[info exists ::env(FDP_SDC_FLOW)] ? 10000 : 1000}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# A reset also forces the valid, ready and acknowledge outputs low through
# gates. In the flow the bypass joins the pins to those gates, and the
# port-to-port paths get the same bound. The timer subtracts an output's delay
# from a max delay, so each bound is written with its output budget added.
# With the bypass held off, the gates are reached only through the
# synchronizers' and reset registers' clear pins, so sign-off has no such path.
if {[info exists ::env(FDP_SDC_FLOW)]} {
  set_max_delay [expr {$reset_bound + 400}] -ignore_clock_latency -from $reset_inputs -to [concat $link_outputs $axi_outputs]
  set_max_delay [expr {$reset_bound + 5000}] -ignore_clock_latency -from $reset_inputs -to $csr_outputs
}

# Each of these AXI outputs is the AND of a register and the reset that clears
# that register: the central synchronizer for the AXI manager's outputs, and
# the write gather's and the return bus's own reset registers for WVALID and
# RREADY. The register is still clear in the cycle after a release (an RTL
# assertion beside each AND, held in every bench run), so a release never
# reaches the pins and the setup path from that reset register to them is
# false.
set_false_path -setup -from [get_cells {u_core_rst_sync.stage*}] \
  -to [get_ports {m_axi_arvalid m_axi_awvalid m_axi_bready}]
set_false_path -setup -from [get_cells {u_wr_rst.stage*}] -to [get_ports m_axi_wvalid]
set_false_path -setup -from [get_cells {u_rsp_rst.stage*}] -to [get_ports m_axi_rready]

# Each partition's reset register drives its core_rst_n, which forces the
# partition's valid, ready and acknowledge outputs low in the same way (the
# partition's assertions beside each AND). A release therefore never reaches
# those pins either, and the setup path through them is false.
set forced_port_outputs [get_pins {u_port*/host_rd_valid u_port*/host_wr_valid u_port*/host_wd_valid
                                          u_port*/host_rsp_credit u_port*/cfg_ack u_port*/link_rx_ready
                                          u_port*/link_rrdy_out u_port*/link_tx_valid}]
set_false_path -setup -from [get_cells {g_port_rst*u_port_rst.stage*}] -through $forced_port_outputs

# ==============================================================================
# Clock crossings
# ==============================================================================
# The register port crosses between reg_clk and core_clk only through fdp_sync
# request and acknowledge synchronizers, with address, write data and read
# data held stable from before the request until after the acknowledge. Every
# crossing path is bounded to one core_clk period (the faster clock), so held
# data settles before the two-stage synchronized handshake can sample it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
