// =============================================================================
// fdp_top_tb.sv
// Self-checking testbench of the frame data path top
// =============================================================================

`timescale 1ns/1ps

module fdp_top_tb;
  import fdp_tb_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real    period_ns   = 1.0;
  real    reg_half_ns = 5.007;
  real    reg_phase   = 0.0;
  int     seed        = 1;
  string  test        = "workload";
  real    timeout_us  = 60.0;

  logic   core_clk    = 1'b0;
  logic   reg_clk     = 1'b0;
  logic   core_rst_n  = 1'b1;
  logic   reg_rst_n   = 1'b1;
  logic   test_mode   = 1'b0;

  // Power-on reset with a falling edge, so the asynchronous reset of the
  // synchronizers acts at once from any start state
  initial begin
    #0.00005;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("timeout_us=%f", timeout_us))
      timeout_us = (test == "workload") ? 150.0 : 60.0;
    reg_phase = 0.37 + real'(seed % 9) * 1.13;
  end

  always begin
    #(period_ns / 2.0);
    core_clk = ~core_clk;
  end

  // The register clock starts at an offset that is no multiple of the core
  // period and runs 0.14% slow, so its phase moves through the core cycle.
  initial begin
    #0.001;
    #(reg_phase);
    forever begin
      #(reg_half_ns);
      reg_clk = ~reg_clk;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic [34:0]  scan_out;
  logic         csr_req;
  logic         csr_we;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic [7:0]   awid;
  logic [63:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [7:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [7:0]   arid;
  logic [63:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [7:0]   rid;
  logic [255:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;

  logic [63:0]  rx_data  [8];
  logic         rx_valid [8];
  logic         rx_ready [8];
  logic         rx_sof   [8];
  logic         rx_eof   [8];
  logic [2:0]   rx_bytes [8];
  logic         rx_err   [8];
  logic [63:0]  tx_data  [8];
  logic         tx_valid [8];
  logic         tx_ready [8];
  logic         tx_sof   [8];
  logic         tx_eof   [8];
  logic [2:0]   tx_bytes [8];
  logic         rrdy_in  [8];
  logic         rrdy_out [8];

  `define FDP_LINK(p) \
    .link``p``_rx_data  (rx_data[p]),  \
    .link``p``_rx_valid (rx_valid[p]), \
    .link``p``_rx_ready (rx_ready[p]), \
    .link``p``_rx_sof   (rx_sof[p]),   \
    .link``p``_rx_eof   (rx_eof[p]),   \
    .link``p``_rx_bytes (rx_bytes[p]), \
    .link``p``_rx_err   (rx_err[p]),   \
    .link``p``_tx_data  (tx_data[p]),  \
    .link``p``_tx_valid (tx_valid[p]), \
    .link``p``_tx_ready (tx_ready[p]), \
    .link``p``_tx_sof   (tx_sof[p]),   \
    .link``p``_tx_eof   (tx_eof[p]),   \
    .link``p``_tx_bytes (tx_bytes[p]), \
    .link``p``_rrdy_in  (rrdy_in[p]),  \
    .link``p``_rrdy_out (rrdy_out[p])

  fdp_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (35'h0),
    .scan_out      (scan_out),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata),
    .m_axi_awid    (awid),
    .m_axi_awaddr  (awaddr),
    .m_axi_awlen   (awlen),
    .m_axi_awsize  (awsize),
    .m_axi_awburst (awburst),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (awready),
    .m_axi_wdata   (wdata),
    .m_axi_wstrb   (wstrb),
    .m_axi_wlast   (wlast),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (wready),
    .m_axi_bid     (bid),
    .m_axi_bresp   (bresp),
    .m_axi_bvalid  (bvalid),
    .m_axi_bready  (bready),
    .m_axi_arid    (arid),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_arsize  (arsize),
    .m_axi_arburst (arburst),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_rid     (rid),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    `FDP_LINK(0),
    `FDP_LINK(1),
    `FDP_LINK(2),
    `FDP_LINK(3),
    `FDP_LINK(4),
    `FDP_LINK(5),
    `FDP_LINK(6),
    `FDP_LINK(7)
  );

  `undef FDP_LINK

  // ===========================================================================
  // Models
  // ===========================================================================

  // The MACs and the AXI subordinate share the core reset, as the
  // integration rules require.
  for (genvar p = 0; p < 8; p++) begin : g_mac
    fdp_mac_model #(.PORT(p)) u_mac (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .rx_data  (rx_data[p]),
      .rx_valid (rx_valid[p]),
      .rx_ready (rx_ready[p]),
      .rx_sof   (rx_sof[p]),
      .rx_eof   (rx_eof[p]),
      .rx_bytes (rx_bytes[p]),
      .rx_err   (rx_err[p]),
      .tx_data  (tx_data[p]),
      .tx_valid (tx_valid[p]),
      .tx_ready (tx_ready[p]),
      .tx_sof   (tx_sof[p]),
      .tx_eof   (tx_eof[p]),
      .tx_bytes (tx_bytes[p]),
      .rrdy_in  (rrdy_in[p]),
      .rrdy_out (rrdy_out[p])
    );
  end

  fdp_axi_mem u_mem (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awid    (awid),
    .awaddr  (awaddr),
    .awlen   (awlen),
    .awsize  (awsize),
    .awburst (awburst),
    .awvalid (awvalid),
    .awready (awready),
    .wdata   (wdata),
    .wstrb   (wstrb),
    .wlast   (wlast),
    .wvalid  (wvalid),
    .wready  (wready),
    .bid     (bid),
    .bresp   (bresp),
    .bvalid  (bvalid),
    .bready  (bready),
    .arid    (arid),
    .araddr  (araddr),
    .arlen   (arlen),
    .arsize  (arsize),
    .arburst (arburst),
    .arvalid (arvalid),
    .arready (arready),
    .rid     (rid),
    .rdata   (rdata),
    .rresp   (rresp),
    .rlast   (rlast),
    .rvalid  (rvalid),
    .rready  (rready)
  );

  fdp_host_model u_host (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

  // ===========================================================================
  // Reset assertions
  // ===========================================================================

  // Outputs are judged from the third edge of the power-on reset, because an
  // asynchronously reset flop sees no falling edge at time zero.
  int  core_reset_edges = 0;
  bit  core_judged      = 1'b0;

  function automatic void check_core_outputs(string when);
    for (int p = 0; p < 8; p++) begin
      if (rx_ready[p] !== 1'b0)
        fail($sformatf("port %0d rx_ready high %s", p, when));
      if (tx_valid[p] !== 1'b0)
        fail($sformatf("port %0d tx_valid high %s", p, when));
    end
    if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0 || bready !== 1'b0 || rready !== 1'b0)
      fail($sformatf("AXI valid or ready high %s (aw %0d w %0d ar %0d b %0d r %0d)",
                     when, awvalid, wvalid, arvalid, bready, rready));
  endfunction

  // An edge is judged only if the reset was already low half a cycle before
  // it, so a reset that falls in the same instant as the edge is no race.
  bit  core_reset_before = 1'b0;

  always @(negedge core_clk)
    core_reset_before = !core_rst_n;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 3)
        core_judged = 1'b1;
      if (core_judged && core_reset_before)
        check_core_outputs("during the core reset");
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(negedge core_rst_n) begin
    #0.05;
    if (!core_rst_n)
      check_core_outputs("just after the core reset is asserted");
  end

  always @(negedge reg_rst_n) begin
    #0.05;
    if (!reg_rst_n && csr_ack !== 1'b0)
      fail("csr_ack high just after reg_rst_n is asserted");
  end

  // After the core reset, rx_ready and the AXI ready outputs rise within 4 cycles
  task automatic check_ready_rise();
    bit seen_rx [8];
    bit seen_r;
    bit seen_b;
    seen_r = 1'b0;
    seen_b = 1'b0;
    for (int p = 0; p < 8; p++)
      seen_rx[p] = 1'b0;
    for (int edge_count = 0; edge_count < 5; edge_count++) begin
      @(posedge core_clk);
      seen_r |= rready;
      seen_b |= bready;
      for (int p = 0; p < 8; p++)
        seen_rx[p] |= rx_ready[p];
    end
    for (int p = 0; p < 8; p++)
      if (!seen_rx[p])
        fail($sformatf("port %0d rx_ready still low 4 cycles after the core reset", p));
    if (!seen_r || !seen_b)
      fail($sformatf("AXI ready still low 4 cycles after the core reset (rready %0d bready %0d)",
                     seen_r, seen_b));
  endtask

  // ===========================================================================
  // Peer credit model
  // ===========================================================================

  // The link peer's view of each port's transmit credit, from what it sees
  // alone: BB_CREDIT writes and reads on the register port, rrdy_in pulses
  // and SOFs on link_tx. It keeps the bounds lo..hi of the design's counter.
  // A write takes effect at its acknowledge. A SOF or R_RDY within 4 cycles
  // of a write's request-to-acknowledge window may be counted before the
  // write and lost, or after it (Ports and Registers, section 4.2), so it
  // moves one bound only. A SOF fails when no order of the events leaves
  // credit for it; a read fails when its value lies outside the bounds held
  // from 4 cycles before its request to its acknowledge. Off unless a test
  // turns it on.
  bit     credit_model_on = 1'b0;
  longint credit_cycle    = 0;
  bit     credit_req_last = 1'b0;
  bit     credit_ack_last = 1'b0;
  int     credit_lo        [8];
  int     credit_hi        [8];
  int     credit_sofs      [8];
  real    credit_sof_at    [8];
  real    credit_eof_at    [8];
  real    credit_sof_gap   [8];
  bit     credit_in_frame  [8];
  bit     credit_write     [8];
  int     credit_value     [8];
  int     credit_amb_sof   [8];
  int     credit_amb_rrdy  [8];
  longint credit_ack_cycle [8];
  bit     credit_read      [8];
  int     credit_read_lo   [8];
  int     credit_read_hi   [8];
  longint credit_recent_sof  [8][$];
  longint credit_recent_rrdy [8][$];
  int     credit_past_lo   [8][5];
  int     credit_past_hi   [8][5];

  function automatic void credit_model_clear();
    for (int p = 0; p < 8; p++) begin
      credit_lo[p]        = 0;
      credit_hi[p]        = 0;
      credit_sofs[p]      = 0;
      credit_sof_at[p]    = 0.0;
      credit_eof_at[p]    = 0.0;
      credit_sof_gap[p]   = 0.0;
      credit_in_frame[p]  = 1'b0;
      credit_write[p]     = 1'b0;
      credit_read[p]      = 1'b0;
      credit_ack_cycle[p] = -100;
      credit_recent_sof[p].delete();
      credit_recent_rrdy[p].delete();
      for (int k = 0; k < 5; k++) begin
        credit_past_lo[p][k] = 0;
        credit_past_hi[p][k] = 0;
      end
    end
  endfunction

  function automatic int credit_count_since(longint events [$], longint first);
    int count;
    count = 0;
    foreach (events[i])
      if (events[i] >= first)
        count++;
    return count;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || !credit_model_on) begin
      credit_model_clear();
      credit_req_last = csr_req;
      credit_ack_last = csr_ack;
    end else begin
      bit req_rise;
      bit ack_rise;
      credit_cycle++;
      req_rise = csr_req === 1'b1 && !credit_req_last;
      ack_rise = csr_ack === 1'b1 && !credit_ack_last && csr_req === 1'b1;
      credit_req_last = csr_req === 1'b1;
      credit_ack_last = csr_ack === 1'b1;
      for (int p = 0; p < 8; p++) begin
        bit after_write;
        after_write = credit_cycle <= credit_ack_cycle[p] + 4;

        // R_RDY received
        if (rrdy_in[p]) begin
          credit_recent_rrdy[p].push_back(credit_cycle);
          if (credit_write[p]) begin
            credit_amb_rrdy[p]++;
            credit_lo[p]++;
            credit_hi[p]++;
          end else if (after_write) begin
            credit_hi[p]++;
          end else begin
            credit_lo[p]++;
            credit_hi[p]++;
          end
          if (credit_lo[p] > 255) credit_lo[p] = 255;
          if (credit_hi[p] > 255) credit_hi[p] = 255;
        end

        // Frame start on link_tx
        if (tx_valid[p] && tx_sof[p] && !credit_in_frame[p]) begin
          credit_in_frame[p] = 1'b1;
          credit_sofs[p]++;
          credit_sof_at[p] = $realtime;
          credit_sof_gap[p] = $realtime - credit_eof_at[p];
          credit_recent_sof[p].push_back(credit_cycle);
          if (credit_hi[p] <= 0 && !(credit_write[p] && credit_value[p] + credit_amb_rrdy[p] > 0))
            fail($sformatf("port %0d SOF of frame %0d on link_tx beyond the credit granted (peer's count 0: BB_CREDIT writes and R_RDYs less the SOFs sent)",
                           p, credit_sofs[p]));
          // Just after a write the SOF may have been counted before it and
          // lost, so only the lower bound falls
          if (credit_write[p])
            credit_amb_sof[p]++;
          if (credit_lo[p] > 0)
            credit_lo[p]--;
          if (credit_hi[p] > 0 && (credit_write[p] || !after_write))
            credit_hi[p]--;
        end
        if (tx_valid[p] && tx_ready[p] && tx_eof[p]) begin
          credit_in_frame[p] = 1'b0;
          credit_eof_at[p]   = $realtime;
        end

        // Register port accesses to this port's BB_CREDIT
        if (req_rise && csr_addr == u_host.port_reg(p, u_host.BB_CREDIT)) begin
          if (csr_we) begin
            credit_write[p]    = 1'b1;
            credit_value[p]    = int'(csr_wdata[7:0]);
            credit_amb_sof[p]  = credit_count_since(credit_recent_sof[p], credit_cycle - 4);
            credit_amb_rrdy[p] = credit_count_since(credit_recent_rrdy[p], credit_cycle - 4);
          end else begin
            credit_read[p]    = 1'b1;
            credit_read_lo[p] = credit_lo[p];
            credit_read_hi[p] = credit_hi[p];
            for (int k = 0; k < 5; k++) begin
              if (credit_past_lo[p][k] < credit_read_lo[p]) credit_read_lo[p] = credit_past_lo[p][k];
              if (credit_past_hi[p][k] > credit_read_hi[p]) credit_read_hi[p] = credit_past_hi[p][k];
            end
          end
        end
        if (credit_read[p]) begin
          if (credit_lo[p] < credit_read_lo[p]) credit_read_lo[p] = credit_lo[p];
          if (credit_hi[p] > credit_read_hi[p]) credit_read_hi[p] = credit_hi[p];
        end
        if (ack_rise && credit_write[p]) begin
          credit_write[p]     = 1'b0;
          credit_ack_cycle[p] = credit_cycle;
          credit_lo[p] = credit_value[p] - credit_amb_sof[p];
          credit_hi[p] = credit_value[p] + credit_amb_rrdy[p];
          if (credit_lo[p] < 0)   credit_lo[p] = 0;
          if (credit_hi[p] > 255) credit_hi[p] = 255;
        end else if (ack_rise && credit_read[p]) begin
          credit_read[p] = 1'b0;
          if (int'(csr_rdata[7:0]) < credit_read_lo[p] || int'(csr_rdata[7:0]) > credit_read_hi[p])
            fail($sformatf("port %0d BB_CREDIT reads %0d, but the peer's count is %s (BB_CREDIT writes and R_RDYs less the SOFs on link_tx)",
                           p, csr_rdata[7:0], (credit_read_lo[p] == credit_read_hi[p]) ? $sformatf("%0d", credit_read_lo[p]) :
                           $sformatf("%0d to %0d", credit_read_lo[p], credit_read_hi[p])));
        end

        for (int k = 4; k > 0; k--) begin
          credit_past_lo[p][k] = credit_past_lo[p][k - 1];
          credit_past_hi[p][k] = credit_past_hi[p][k - 1];
        end
        credit_past_lo[p][0] = credit_lo[p];
        credit_past_hi[p][0] = credit_hi[p];
        while (credit_recent_sof[p].size() > 0 && credit_recent_sof[p][0] < credit_cycle - 8)
          void'(credit_recent_sof[p].pop_front());
        while (credit_recent_rrdy[p].size() > 0 && credit_recent_rrdy[p][0] < credit_cycle - 8)
          void'(credit_recent_rrdy[p].pop_front());
      end
    end
  end

  // ===========================================================================
  // Reset sequences
  // ===========================================================================

  // Every model forgets what was in flight; the design counts from zero again
  function automatic void core_reset_bookkeeping();
    for (int p = 0; p < 8; p++) begin
      rx_auto[p] = 1'b0;
      chains.flush(p);
      rx_count_good[p]         = 0;
      rx_count_crc[p]          = 0;
      rx_count_did[p]          = 0;
      rx_count_disc[p]         = 0;
      tx_received[p]           = 0;
      chains.tx_frames_posted[p] = 0;
      chains.rx_completed[p]   = 0;
    end
  endfunction

  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    core_reset_bookkeeping();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  // Stop the software services, which finish their current register access
  task automatic stop_services(bit drain);
    real start;
    start = $realtime;
    for (int p = 0; p < 8; p++) begin
      if (drain)
        u_host.service_stop[p] = 1'b1;
      else
        u_host.service_abort[p] = 1'b1;
    end
    while (u_host.services_running > 0) begin
      u_host.core_cycles(20);
      if ($realtime - start > 20000.0 && !u_host.service_abort[0]) begin
        for (int p = 0; p < 8; p++)
          if (rx_expect_len[p].size() > 0)
            fail($sformatf("port %0d has %0d received frames without completion 20 us after traffic ended",
                           p, rx_expect_len[p].size()));
        for (int p = 0; p < 8; p++)
          u_host.service_abort[p] = 1'b1;
      end
    end
    for (int p = 0; p < 8; p++) begin
      u_host.service_stop[p]  = 1'b0;
      u_host.service_abort[p] = 1'b0;
    end
  endtask

  task automatic start_services(int ports, int tx_min, int tx_max);
    for (int p = 0; p < 8; p++)
      if (ports[p]) begin
        automatic int port = p;
        fork
          u_host.rx_service(port);
          u_host.tx_service(port, tx_min, tx_max);
        join_none
      end
    #1;
  endtask

  // ===========================================================================
  // Common checks
  // ===========================================================================

  task automatic wait_until_sent(int port, real limit_ns);
    real start;
    start = $realtime;
    while (tx_received[port] < chains.tx_frames_posted[port] && $realtime - start < limit_ns)
      u_host.core_cycles(20);
    if (tx_received[port] < chains.tx_frames_posted[port])
      fail($sformatf("port %0d sent %0d of %0d posted frames in %0.0f ns",
                     port, tx_received[port], chains.tx_frames_posted[port], limit_ns));
  endtask

  // Every frame expected on the link has been accepted, dropped ones aside
  task automatic wait_tx_expected(int port, real limit_ns);
    real start;
    start = $realtime;
    while (tx_expect_len[port].size() > 0 && $realtime - start < limit_ns)
      u_host.core_cycles(20);
    if (tx_expect_len[port].size() > 0)
      fail($sformatf("port %0d still has %0d expected frames unsent after %0.0f ns",
                     port, tx_expect_len[port].size(), limit_ns));
    #300;
  endtask

  task automatic wait_rx_idle(int port);
    while (rx_sent_frames[port] < rx_frame_seq[port] || rx_request_kind[port].size() > 0)
      u_host.core_cycles(20);
  endtask

  // Counters 0 to 3 are the receive ones, 4 and 5 the transmit ones
  task automatic check_counters(int port, int aborted, int first = 0, int last = 5);
    logic [15:0] offsets  [6];
    int          expected [6];
    string       names    [6];
    offsets  = '{u_host.RX_FRAMES, u_host.RX_CRC_ERRORS, u_host.RX_DID_MISS,
                 u_host.RX_DISCARDED, u_host.TX_FRAMES, u_host.TX_ABORTED};
    expected = '{rx_count_good[port], rx_count_crc[port], rx_count_did[port],
                 rx_count_disc[port], tx_received[port], aborted};
    names    = '{"RX_FRAMES", "RX_CRC_ERRORS", "RX_DID_MISS", "RX_DISCARDED", "TX_FRAMES", "TX_ABORTED"};
    for (int i = first; i <= last; i++)
      u_host.csr_expect(u_host.port_reg(port, offsets[i]), 32'hFFFF, 32'(expected[i]),
                        $sformatf("port %0d %s", port, names[i]));
  endtask

  // Receive is idle when this is called, so its counters are read while the
  // transmit side drains. Then each port's transmit counters are read as soon
  // as its own frames are through and have settled.
  task automatic finish_ports(int wait_ports, int check_ports, real settle_ns);
    #(settle_ns);
    for (int p = 0; p < 8; p++)
      if (check_ports[p])
        check_counters(p, 0, 0, 3);
    for (int p = 0; p < 8; p++) begin
      real quiet;
      if (!wait_ports[p])
        continue;
      wait_until_sent(p, 20000.0);
      if (!check_ports[p])
        continue;
      quiet = $realtime - tx_done_at[p];
      if (quiet < settle_ns)
        #(settle_ns - quiet);
      check_counters(p, 0, 4, 5);
      u_host.csr_expect(u_host.port_reg(p, u_host.STATUS), 32'hFFF, 32'h0, $sformatf("port %0d STATUS", p));
    end
  endtask

  task automatic wait_idle(real limit_ns);
    logic [31:0] value;
    real         start;
    start = $realtime;
    do begin
      u_host.csr_read(u_host.TOP_STATUS, value);
      if (value[0])
        break;
      u_host.core_cycles(200);
    end while ($realtime - start < limit_ns);
    if (!value[0])
      fail($sformatf("top STATUS 0x%08h is not idle %0.0f ns after traffic ended", value, limit_ns));
  endtask

  task automatic power_on();
    reset_state();
    #(43.3 + real'(seed % 7) * 0.61);
    core_rst_n = 1'b1;
    fork
      check_ready_rise();
    join_none
    #(7.9 + real'(seed % 5) * 0.83);
    reg_rst_n = 1'b1;
    #40;
    u_host.csr_expect(u_host.TOP_ID, 32'hFFFF_FFFF, 32'hFD80_0001, "ID");
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Workload
  // ---------------------------------------------------------------------------

  // The rate stimulus (Deauville-FDP Sizing and Throughput, section 6): all
  // eight ports in both directions; transmit frames of 2,048 bytes in pieces
  // of desc_bytes, each piece at a random byte offset of its buffer; a LINK
  // after every 8 data blocks; BB_CREDIT 8 and each R_RDY returned 100 ns
  // after its frame; receive frames that fill descriptors of desc_bytes
  // (frames of 512 bytes with their CRC at 512-byte descriptors), offered a
  // word a cycle unless +link_gbps paces the links; write responses 50 to
  // 100 ns after the last W beat; read latency 500 ns. Rates are read over
  // window_ns after warmup_ns of traffic, once for each order of read
  // returns: whole reads in AR order from the start, then interleaved beats;
  // or only the order that +rd_order names. Whole reads come first because
  // their rate depends on how the traffic started: after interleaved returns
  // they ran faster than from the start. In a run that names its order, any port and direction below
  // 3.2 GB/s fails the run. The run of both orders measures the goal: it
  // prints the lowest rate of all as the figure min_port_gbps, which the
  // sign-off goal holds to 3.2 GB/s, and prints a lower rate as a miss
  // without failing, so that the checks that repeat every bench run
  // (coverage, mutants, gate-level simulation) still judge the function.
  task automatic workload_window(real warmup_ns, real window_length, bit judge, output real min_rate);
    longint      rx_start [8];
    longint      tx_start [8];
    longint      start_counts [7];
    real         window_start;
    real         window_ns;
    string       min_name;
    string       order;
    longint      cycles;
    real         lat_sum;
    longint      lat_count;

    order = (rd_order == RD_WHOLE) ? "whole" : (rd_order == RD_WHOLE_RANDOM) ? "whole_random" :
            (rd_order == RD_PORT_RUNS) ? "port_runs" : "interleave";
    #(warmup_ns);
    window_start = $realtime;
    start_counts = '{count_cycles, count_r_beats, count_r_held, count_w_beats, count_w_held, count_ar, count_aw};
    for (int p = 0; p < 8; p++) begin
      rx_start[p] = rx_link_bytes[p];
      tx_start[p] = tx_link_bytes[p];
    end
    lat_sum   = read_latency_sum;
    lat_count = read_latency_count;
    read_latency_max = 0.0;
    #(window_length);
    $display("read latency (%s), AR to last beat: mean %0.1f ns, max %0.1f ns over %0d reads", order,
             (read_latency_sum - lat_sum) / real'(read_latency_count - lat_count), read_latency_max,
             read_latency_count - lat_count);
    window_ns = $realtime - window_start;
    cycles    = count_cycles - start_counts[0];
    $display("window (%s): R %0d beats, %0d held by rready; W %0d beats, %0d held by wready; AR %0d, AW %0d in %0d cycles",
             order, count_r_beats - start_counts[1], count_r_held - start_counts[2], count_w_beats - start_counts[3],
             count_w_held - start_counts[4], count_ar - start_counts[5], count_aw - start_counts[6], cycles);
    $display("R utilization (%s): %0.3f beats a cycle, RVALID high with RREADY low in %0.1f%% of cycles",
             order, real'(count_r_beats - start_counts[1]) / real'(cycles),
             100.0 * real'(count_r_held - start_counts[2]) / real'(cycles));
    min_rate = 1.0e9;
    for (int p = 0; p < 8; p++) begin
      real rx_rate;
      real tx_rate;
      rx_rate = real'(rx_link_bytes[p] - rx_start[p]) / window_ns;
      tx_rate = real'(tx_link_bytes[p] - tx_start[p]) / window_ns;
      $display("port %0d rx %0.3f GB/s tx %0.3f GB/s (%s)", p, rx_rate, tx_rate, order);
      if (rx_rate < min_rate) begin
        min_rate = rx_rate;
        min_name = $sformatf("port %0d rx", p);
      end
      if (tx_rate < min_rate) begin
        min_rate = tx_rate;
        min_name = $sformatf("port %0d tx", p);
      end
    end
    $display("rate (%s): lowest %0.3f GB/s, %s", order, min_rate, min_name);
    if (min_rate < 3.2 && judge)
      fail($sformatf("lowest sustained rate %0.3f GB/s (%s) with %s read returns is below 3.2 GB/s",
                     min_rate, min_name, order));
    else if (min_rate < 3.2)
      $display("RATE MISS lowest sustained rate %0.3f GB/s (%s) with %s read returns is below the goal's 3.2 GB/s",
               min_rate, min_name, order);
  endtask

  task automatic test_workload();
    real         warmup_ns;
    real         window_length;
    real         rate;
    real         min_rate;
    logic [31:0] peak;
    int          bytes;
    int          tx_min;
    int          tx_max;
    int          rx_min;
    int          rx_max;
    int          rx_buffer;
    int          link_every;
    int          offset;
    int          orders [$];
    string       order;

    if (!$value$plusargs("desc_bytes=%d", bytes))
      bytes = 512;
    if (!$value$plusargs("window_ns=%f", window_length))
      window_length = 20000.0;
    if (!$value$plusargs("warmup_ns=%f", warmup_ns))
      warmup_ns = 5000.0;
    if (!$value$plusargs("tx_min=%d", tx_min))
      tx_min = 2048;
    if (!$value$plusargs("tx_max=%d", tx_max))
      tx_max = tx_min;
    // Receive descriptors are desc_bytes long too, each filled by one frame
    // whose header, payload and CRC make desc_bytes (at most 2,140)
    if (!$value$plusargs("rx_buffer=%d", rx_buffer))
      rx_buffer = bytes;
    if (!$value$plusargs("rx_min=%d", rx_min))
      rx_min = (bytes > 2140) ? 2136 : bytes - 4;
    if (!$value$plusargs("rx_max=%d", rx_max))
      rx_max = rx_min;
    if (!$value$plusargs("link_every=%d", link_every))
      link_every = 8;
    chains.desc_bytes      = bytes;
    chains.rx_buffer_bytes = rx_buffer;
    chains.link_period     = link_every + 1;

    // The first segment of a chain holds the blocks up to the position that
    // its first LINK redirects, eight after that LINK
    offset = 4096 - 16 * (chains.link_period + 7);
    power_on();
    if (!$value$plusargs("write_latency_min=%d", write_latency_min))
      write_latency_min = 50;
    if (!$value$plusargs("write_latency_max=%d", write_latency_max))
      write_latency_max = 100;
    begin
      real gbps;
      if ($value$plusargs("link_gbps=%f", gbps))
        link_words_per_cycle = gbps * period_ns / 8.0;
      if (!$value$plusargs("link_burst=%d", link_burst))
        link_burst = 257;
    end
    if ($value$plusargs("rd_order=%s", order))
      orders = '{rd_order};
    else
      orders = '{RD_WHOLE, RD_INTERLEAVE};
    rd_order = orders[0];

    for (int p = 0; p < 8; p++) begin
      rx_auto_min[p]   = rx_min;
      rx_auto_max[p]   = rx_max;
      tx_ready_duty[p] = 15;
      tx_rrdy_delay[p] = int'(100.0 / period_ns);
      u_host.port_setup(p, 1'b1, 1'b1, 8, 1'b0, offset, offset);
      start_services(1 << p, tx_min, tx_max);
      rx_auto[p] = 1'b1;
    end

    // Rates over each window, after the latency pipeline has filled
    min_rate = 1.0e9;
    foreach (orders[i]) begin
      rd_order = orders[i];
      workload_window(warmup_ns, window_length, orders.size() == 1, rate);
      if (rate < min_rate)
        min_rate = rate;
    end
    // The goal's figures come only from a run of both orders
    u_host.csr_read(u_host.TOP_TAGS_PEAK, peak);
    if (orders.size() > 1) begin
      $display("FIGURE min_port_gbps %0.3f", min_rate);
      $display("FIGURE peak_tags %0d", peak[8:0]);
    end

    // Drain and compare the counters
    for (int p = 0; p < 8; p++)
      rx_auto[p] = 1'b0;
    for (int p = 0; p < 8; p++)
      wait_rx_idle(p);
    stop_services(1'b1);
    finish_ports(8'hFF, 8'hFF, 500.0);
    wait_idle(5000.0);
    u_host.csr_expect(u_host.TOP_TAGS_IN_USE, 32'h1FF, 32'h0, "TAGS_IN_USE");
    u_host.csr_expect(u_host.TOP_STATUS, 32'h3, 32'h1, "top STATUS");
  endtask

  // ---------------------------------------------------------------------------
  // Receive checks and receive credit
  // ---------------------------------------------------------------------------

  task automatic rx_send(int port, int kind, int length);
    rx_request_kind[port].push_back(kind);
    rx_request_len[port].push_back(length);
  endtask

  // Each filter case on one port, first with the D_ID checked and then with
  // any D_ID accepted. The good frame that ends a phase completes only after
  // the frames before it have been resolved, so CTRL can change after it.
  task automatic rx_filter_cases(int port);
    int completed;
    completed = chains.rx_completed[port];
    for (int i = 0; i < 3; i++)
      void'(chains.rx_add_block(port, 2200));
    u_host.post(2 * port);

    u_host.csr_write(u_host.port_reg(port, u_host.CTRL), 32'h1);
    rx_send(port, RX_MAC_ERR, 300);
    rx_send(port, RX_CRC_DID, 200);
    rx_send(port, RX_DID, 100);
    rx_send(port, RX_ERR_CRC, 150);
    rx_send(port, RX_GOOD, 80);
    u_host.rx_wait(port, completed + 1, 10000.0);

    u_host.csr_write(u_host.port_reg(port, u_host.CTRL), 32'h5);
    u_host.csr_expect(u_host.port_reg(port, u_host.CTRL), 32'h5, 32'h5,
                      $sformatf("port %0d CTRL with any D_ID accepted", port));
    rx_send(port, RX_DID_ANY, 120);
    rx_send(port, RX_CRC_DID, 90);
    rx_send(port, RX_GOOD, 60);
    u_host.rx_wait(port, completed + 3, 10000.0);
  endtask

  // The filter cases of one port in a process of their own, ending with the
  // port's counters
  int rx_filter_running = 0;

  task automatic start_filter_cases(int port, bit setup);
    rx_filter_running++;
    fork
      begin
        if (setup)
          u_host.port_setup(port, 1'b1, 1'b0, 0, 1'b0);
        rx_filter_cases(port);
        wait_rx_idle(port);
        check_counters(port, 0);
        u_host.csr_expect(u_host.port_reg(port, u_host.STATUS), 32'hFFF, 32'h0, $sformatf("port %0d STATUS", port));
        rx_filter_running--;
      end
    join_none
  endtask

  task automatic test_rx_errors();
    int          lengths [$];
    int          blocks  [$];
    longint      bytes_before;
    logic [31:0] value;

    power_on();
    u_host.port_setup(0, 1'b1, 1'b0, 0, 1'b0);
    u_host.port_setup(1, 1'b1, 1'b0, 0, 1'b1);
    u_host.port_setup(2, 1'b1, 1'b0, 0, 1'b0);
    u_host.port_setup(3, 1'b1, 1'b0, 0, 1'b0);

    // Ports 4 to 7: the filter cases, beside the other ports
    for (int p = 4; p < 8; p++)
      start_filter_cases(p, 1'b1);

    // Port 0: every drop case, with good frames between
    for (int i = 0; i < 20; i++)
      void'(chains.rx_add_block(0, 2200));
    u_host.post(0);
    rx_send(0, RX_GOOD, 100);
    rx_send(0, RX_CRC, 200);
    rx_send(0, RX_GOOD, 24);
    rx_send(0, RX_DID, 300);
    rx_send(0, RX_GOOD, 2136);
    rx_send(0, RX_MAC_ERR, 500);
    rx_send(0, RX_SHORT, 20);
    rx_send(0, RX_SHORT, 27);
    rx_send(0, RX_LONG, 2141);
    rx_send(0, RX_GOOD, 61);
    rx_send(0, RX_CUT, 400);
    rx_send(0, RX_GOOD, 64);
    rx_send(0, RX_CRC_DID, 100);
    rx_send(0, RX_ERR_CRC, 200);
    rx_send(0, RX_STRAY, 0);
    rx_send(0, RX_GOOD, 333);
    rx_send(0, RX_STRAY, 0);
    rx_send(0, RX_STRAY, 0);
    rx_send(0, RX_GOOD, 1001);
    rx_send(0, RX_LONG, 2300);
    rx_send(0, RX_GOOD, 25);

    // Port 1: any D_ID accepted
    for (int i = 0; i < 8; i++)
      void'(chains.rx_add_block(1, 2200));
    u_host.post(2);
    rx_send(1, RX_DID_ANY, 200);
    rx_send(1, RX_GOOD, 300);
    rx_send(1, RX_DID_ANY, 2136);
    rx_send(1, RX_CRC_DID, 150);
    rx_send(1, RX_DID_ANY, 24);

    // Port 3: truncation and every byte count of the last word
    blocks  = '{100, 64, 2200, 37, 2200, 2200, 2200, 2200, 2200, 2200, 2200, 2200};
    lengths = '{300, 64, 1001, 50, 25, 26, 27, 28, 29, 30, 31, 32};
    foreach (blocks[i])
      void'(chains.rx_add_block(3, blocks[i]));
    u_host.post(6);
    foreach (lengths[i])
      rx_send(3, RX_GOOD, lengths[i]);

    // Port 2: the peer stops at three frames while no block is posted
    for (int i = 0; i < 4; i++)
      rx_send(2, RX_GOOD, 2136);
    begin
      real start;
      start = $realtime;
      while ((rx_sent_frames[2] < 3 || rx_credit[2] != 0) && $realtime - start < 5000.0)
        u_host.core_cycles(20);
    end
    #1500;
    if (rx_sent_frames[2] != 3 || rx_credit[2] != 0)
      fail($sformatf("port 2 sent %0d frames with credit %0d, expected 3 frames and credit 0 with no block posted",
                     rx_sent_frames[2], rx_credit[2]));

    // A fourth SOF without credit finds no space and is held off
    bytes_before  = rx_link_bytes[2];
    rx_overrun[2] = 1'b1;
    #1500;
    if (rx_link_bytes[2] != bytes_before)
      fail("port 2 accepted a word of a fourth frame while three full frames wait for blocks");
    for (int i = 0; i < 5; i++)
      void'(chains.rx_add_block(2, 2200));
    u_host.post(4);

    // Ports 0, 1 and 3 go on to the filter cases once their own frames are
    // through, port 2 after its credit check
    u_host.rx_wait(0, 8, 20000.0);
    start_filter_cases(0, 1'b0);
    u_host.rx_wait(1, 4, 20000.0);
    start_filter_cases(1, 1'b0);
    u_host.rx_wait(3, 12, 20000.0);
    start_filter_cases(3, 1'b0);
    u_host.rx_wait(2, 4, 20000.0);
    wait_rx_idle(2);

    // The peer credit only climbs back, so the wait can end when it is whole
    begin
      real start;
      start = $realtime;
      while (rx_credit[2] != 3 && $realtime - start < 2000.0)
        u_host.core_cycles(20);
    end
    if (rx_credit[2] != 3)
      fail($sformatf("port 2 peer credit is %0d after every frame completed, expected 3", rx_credit[2]));

    start_filter_cases(2, 1'b0);
    while (rx_filter_running > 0)
      u_host.core_cycles(20);

    // Register map corners
    u_host.csr_expect(16'h0100, 32'hFFFF_FFFF, 32'h0, "unmapped top address");
    u_host.csr_write(16'h0100, 32'hFFFF_FFFF);
    u_host.csr_expect(16'h0100, 32'hFFFF_FFFF, 32'h0, "unmapped top address after a write");
    u_host.csr_expect(16'h1000, 32'hFFFF_FFFF, 32'h0, "unmapped address below the ports");
    u_host.csr_expect(u_host.port_reg(5, 16'h3FC), 32'hFFFF_FFFF, 32'h0, "unmapped port address");
    u_host.csr_write(u_host.port_reg(0, u_host.CTRL), 32'h0);
    u_host.csr_expect(u_host.port_reg(0, u_host.CTRL), 32'h7, 32'h1, "port 0 CTRL after a write of 0");
    u_host.csr_expect(u_host.port_reg(1, u_host.CTRL), 32'h7, 32'h5, "port 1 CTRL");
    u_host.csr_expect(u_host.port_reg(3, u_host.NPORT_ID), 32'hFFFF_FFFF, 32'(nport_id[3]), "port 3 NPORT_ID");
    u_host.csr_expect(u_host.port_reg(3, u_host.RX_POSTED), 32'hFFFF, 32'(chains.chain_count[6]), "port 3 RX_POSTED");
    u_host.csr_expect(u_host.port_reg(3, u_host.RX_DESC_LO), 32'hFFFF_FFF0, chains.chain_start[6][31:0], "port 3 RX_DESC_LO");
    u_host.csr_expect(u_host.port_reg(3, u_host.RX_DESC_HI), 32'hFFFF_FFFF, chains.chain_start[6][63:32], "port 3 RX_DESC_HI");
    wait_idle(5000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Transmit credit, slow pieces and odd pieces
  // ---------------------------------------------------------------------------

  // Payload reads are held until the payload limit stops them, and then the
  // descriptor fetches of both queues as well, so that every read tag of the
  // port can be in use at once
  task automatic fill_read_tags(int port);
    hold_payload_reads[port] = 1'b1;
    for (int i = 0; i < 2; i++)
      void'(chains.tx_add_frame(port, 1600, 2136, 1'b1));
    u_host.post(2 * port + 1);

    // Long enough for the two descriptor fetches and every payload read
    // that the limit lets out
    #1200;
    hold_desc_reads[port] = 1'b1;
    for (int i = 0; i < 4; i++)
      void'(chains.tx_add_frame(port, 100, 512, 1'b1));
    u_host.post(2 * port + 1);
    for (int i = 0; i < 4; i++)
      void'(chains.rx_add_block(port, 512));
    u_host.post(2 * port);
  endtask

  // Ports 4 to 7 are set up during the waits of port 0, for the read tag case
  task automatic fork_port_setup(int port);
    fork
      u_host.port_setup(port, 1'b1, 1'b1, 8, 1'b0);
    join_none
  endtask

  task automatic test_tx_checks();
    int          outstanding;
    int          port_reads [8];
    logic [31:0] value;

    power_on();
    for (int p = 0; p < 4; p++)
      u_host.port_setup(p, 1'b0, 1'b1, (p == 0) ? 0 : 8, 1'b0);

    // Port 0: no frame leaves without credit
    tx_rrdy_hold[0] = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(chains.tx_add_frame(0, 500 + i, 512, 1'b1));
    u_host.post(1);

    // Port 1: the third piece of frame 1 is slow to arrive
    void'(chains.tx_add_frame(1, 700, 512, 1'b1));
    void'(chains.tx_add_frame(1, 2000, 512, 1'b1));
    read_extra_ns[granule_of(chains.frame_buffers[2])] = 2500;
    tx_slow_frame[1] = 1;
    void'(chains.tx_add_frame(1, 900, 512, 1'b1));
    u_host.post(3);

    // Port 2: pieces of 1 to 300 bytes, the shortest and longest frames, a slow sink
    tx_ready_duty[2] = 7;
    void'(chains.tx_add_frame(2, 24, 0, 1'b1));
    void'(chains.tx_add_frame(2, 2136, 0, 1'b1));
    void'(chains.tx_add_frame(2, 25, 1, 1'b1));
    for (int i = 0; i < 4; i++)
      void'(chains.tx_add_frame(2, 24 + int'($urandom % 2113), 0, 1'b1));
    u_host.post(5);

    // Port 3: concurrent traffic
    for (int p = 3; p < 4; p++) begin
      for (int i = 0; i < 6; i++)
        void'(chains.tx_add_frame(p, 300 + int'($urandom % 1837), 512, 1'b1));
      u_host.post(2 * p + 1);
    end

    fork_port_setup(4);
    fork_port_setup(5);
    #1500;
    if (tx_received[0] != 0)
      fail($sformatf("port 0 sent %0d frames with transmit credit 0", tx_received[0]));
    u_host.csr_expect(u_host.port_reg(0, u_host.BB_CREDIT), 32'hFF, 32'h0, "port 0 BB_CREDIT at 0");
    tx_rrdy_manual[0] = 1;
    fork_port_setup(6);
    fork_port_setup(7);
    #1500;
    if (tx_received[0] != 1)
      fail($sformatf("port 0 sent %0d frames for one R_RDY", tx_received[0]));
    u_host.csr_expect(u_host.port_reg(0, u_host.BB_CREDIT), 32'hFF, 32'h0, "port 0 BB_CREDIT after one frame");
    tx_credit[0] = 2;
    u_host.csr_write(u_host.port_reg(0, u_host.BB_CREDIT), 32'd2);

    // Only three frames are posted, so the wait can end at the third
    begin
      real start;
      start = $realtime;
      while (tx_received[0] < 3 && $realtime - start < 1500.0)
        u_host.core_cycles(20);
    end
    if (tx_received[0] != 3)
      fail($sformatf("port 0 sent %0d frames after a credit load of 2, expected 3 in all", tx_received[0]));
    u_host.csr_expect(u_host.port_reg(0, u_host.BB_CREDIT), 32'hFF, 32'h0, "port 0 BB_CREDIT after three frames");
    tx_rrdy_hold[0] = 1'b0;
    #500;
    u_host.csr_expect(u_host.port_reg(0, u_host.BB_CREDIT), 32'hFF, 32'd3, "port 0 BB_CREDIT after three R_RDYs");
    tx_credit[0] = 254;
    u_host.csr_write(u_host.port_reg(0, u_host.BB_CREDIT), 32'd254);
    tx_rrdy_manual[0] = 3;
    #200;
    u_host.csr_expect(u_host.port_reg(0, u_host.BB_CREDIT), 32'hFF, 32'd255, "port 0 BB_CREDIT saturated");

    finish_ports(8'h0F, 8'h0F, 500.0);
    if (slow_read_done[1] == 0.0)
      fail("port 1 slow piece read never returned");
    wait_idle(5000.0);

    // Every port fills its read tags while all read data is held. TAGS_IN_USE
    // is then steady and must count every read outstanding. Ports 0 to 3
    // enable receive here for their descriptor fetches.
    for (int p = 0; p < 4; p++)
      u_host.csr_write(u_host.port_reg(p, u_host.CTRL), 32'h3);
    fork
      begin
        for (int p = 0; p < 8; p++) begin
          automatic int port = p;
          fork
            fill_read_tags(port);
          join_none
        end
        wait fork;
      end
    join
    #400;
    u_host.csr_read(u_host.TOP_TAGS_IN_USE, value);
    outstanding = 0;
    for (int p = 0; p < 8; p++)
      port_reads[p] = 0;
    for (int i = 0; i < 256; i++)
      if (u_mem.read_busy[i]) begin
        outstanding++;
        port_reads[i >> 5]++;
      end
    $display("reads outstanding with read data held: %0d, by port %p", outstanding, port_reads);
    if (value[8:0] != 9'(outstanding))
      fail($sformatf("TAGS_IN_USE reads %0d with %0d reads outstanding", value[8:0], outstanding));
    for (int p = 0; p < 8; p++) begin
      hold_payload_reads[p] = 1'b0;
      hold_desc_reads[p]    = 1'b0;
    end
    for (int p = 0; p < 8; p++)
      wait_until_sent(p, 20000.0);
    #500;
    for (int p = 0; p < 8; p++)
      check_counters(p, 0, 4, 4);
    wait_idle(5000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Transmit credit across a link stall
  // ---------------------------------------------------------------------------

  // Each port, receive off and no R_RDY from the peer: BB_CREDIT 2, frame A
  // of about 2,040 bytes and frame B of under 300, each one piece. The MAC
  // takes A's words one a cycle and stalls link_tx_ready two words before
  // A's EOF, for 350 cycles and until the register accesses below are done.
  // About 300 cycles into the stall BB_CREDIT must read 1 (one SOF of two
  // credits), and is then written 0 and read back. B must not start without
  // credit, and must be sent after one R_RDY. The peer credit model checks
  // every SOF and BB_CREDIT read on the way (Ports and Registers, sections
  // 4.2 and 6.2).
  task automatic tx_credit_setup(int port);
    tx_ready_duty[port]   = 16;
    tx_rrdy_hold[port]    = 1'b1;
    tx_stall_words[port]  = 2;
    tx_stall_cycles[port] = 350;
    tx_stall_hold[port]   = 1'b1;
    tx_credit[port]       = 2;
    u_host.csr_write(u_host.port_reg(port, u_host.BB_CREDIT), 32'd2);
    chains.chain_init(2 * port + 1, 12'hF10);
    u_host.csr_write(u_host.port_reg(port, u_host.TX_DESC_LO), chains.chain_start[2 * port + 1][31:0]);
    u_host.csr_write(u_host.port_reg(port, u_host.TX_DESC_HI), chains.chain_start[2 * port + 1][63:32]);
    void'(chains.tx_add_frame(port, 2036 + port, 2136, 1'b1));
    void'(chains.tx_add_frame(port, 250 + 5 * port, 2136, 1'b1));
    u_host.post(2 * port + 1);
  endtask

  task automatic tx_credit_port(int port);
    logic [31:0] value;
    real         start;
    u_host.csr_write(u_host.port_reg(port, u_host.CTRL), 32'h2);
    start = $realtime;
    while (!tx_stall_on[port] && $realtime - start < 5000.0)
      u_host.core_cycles(1);
    if (!tx_stall_on[port]) begin
      fail($sformatf("port %0d frame A did not reach its last two words within 5 us", port));
      tx_stall_hold[port] = 1'b0;
      return;
    end
    u_host.core_cycles(300);
    u_host.csr_read(u_host.port_reg(port, u_host.BB_CREDIT), value);
    if (value[7:0] != 8'd1)
      fail($sformatf("port %0d BB_CREDIT reads %0d during the link stall, expected 1: one SOF of frame A sent of a credit of 2",
                     port, value[7:0]));
    tx_credit[port] = 0;
    u_host.csr_write(u_host.port_reg(port, u_host.BB_CREDIT), 32'd0);
    u_host.csr_expect(u_host.port_reg(port, u_host.BB_CREDIT), 32'hFF, 32'h0,
                      $sformatf("port %0d BB_CREDIT after a write of 0 in the link stall", port));
    tx_stall_hold[port] = 1'b0;

    // A ends; B waits for credit
    start = $realtime;
    while (tx_received[port] < 1 && $realtime - start < 2000.0)
      u_host.core_cycles(1);
    if (tx_received[port] < 1)
      fail($sformatf("port %0d frame A not through 2 us after the stall", port));
    u_host.core_cycles(400);
    if (credit_sofs[port] != 1)
      fail($sformatf("port %0d frame B's SOF on link_tx %0.0f cycles after frame A's EOF was taken, with BB_CREDIT written 0 and no R_RDY since",
                     port, credit_sof_gap[port] / period_ns));
    tx_rrdy_manual[port] = 1;
    while (tx_rrdy_manual[port] > 0)
      u_host.core_cycles(1);
    start = $realtime;
    while (tx_received[port] < 2 && $realtime - start < 2000.0)
      u_host.core_cycles(1);
    if (tx_received[port] < 2)
      fail($sformatf("port %0d frame B not sent within 2 us of one R_RDY", port));
    else if (credit_sof_at[port] <= tx_rrdy_at[port])
      fail($sformatf("port %0d frame B started at %0.1f ns, before the R_RDY at %0.1f ns", port,
                     credit_sof_at[port], tx_rrdy_at[port]));
    else
      $display("port %0d: link stall of %0.0f cycles, BB_CREDIT 1 in it; B's SOF %0.0f cycles after the R_RDY pulse",
               port, (tx_stall_end[port] - tx_stall_start[port]) / period_ns,
               (credit_sof_at[port] - tx_rrdy_at[port]) / period_ns);
    #300;
    check_counters(port, 0, 4, 5);
    u_host.csr_expect(u_host.port_reg(port, u_host.BB_CREDIT), 32'hFF, 32'h0,
                      $sformatf("port %0d BB_CREDIT after frame B", port));
    u_host.csr_expect(u_host.port_reg(port, u_host.STATUS), 32'hFFF, 32'h0, $sformatf("port %0d STATUS", port));
  endtask

  // Every port in turn, each started when the one before is in its stall
  task automatic test_tx_credit();
    power_on();
    credit_model_on = 1'b1;
    for (int p = 0; p < 8; p++)
      tx_credit_setup(p);
    fork
      begin
        for (int p = 0; p < 8; p++) begin
          automatic int port = p;
          fork
            tx_credit_port(port);
          join_none
          while (!tx_stall_on[port] && tx_stall_hold[port])
            u_host.core_cycles(10);
        end
        wait fork;
      end
    join
    wait_idle(5000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Return bus hold entries
  // ---------------------------------------------------------------------------

  // Port 0's payload reads are held until the payload limit stops them and
  // then released together, so that, with whole reads, their beats come back
  // to back and the port runs out of return credits (run with +rd_order=whole).
  // The beats of the other ports' frames, sent at the same time, must pass.
  // After port 0's second released read, the memory sends one more beat with
  // its ID while its RLAST beat waits in a hold entry: that beat must be
  // dropped and flagged as an unknown ID, not sent to the partition, where
  // the partition's tag assertion would fail. The bench sees only the pins,
  // so that the RLAST beat was held when the extra beat came is shown by
  // the mutant that lets such a beat pass: this run fails on it.

  task automatic test_rsp_hold();
    power_on();
    for (int p = 0; p < 4; p++)
      u_host.port_setup(p, 1'b0, 1'b1, 8, 1'b0, 12'h100, 12'h100);
    hold_payload_reads[0] = 1'b1;
    for (int i = 0; i < 2; i++)
      void'(chains.tx_add_frame(0, 2048, 512, 1'b1));
    u_host.post(1);
    #1500;
    u_host.csr_expect(u_host.TOP_STATUS, 32'h2, 32'h0, "top STATUS unknown ID flag before the beat after RLAST");
    for (int p = 1; p < 4; p++) begin
      for (int i = 0; i < 2; i++)
        void'(chains.tx_add_frame(p, 1024, 512, 1'b1));
      u_host.post(2 * p + 1);
    end
    #300;
    repeat_last_after     = 2;
    hold_payload_reads[0] = 1'b0;
    for (int p = 0; p < 4; p++)
      wait_tx_expected(p, 20000.0);
    u_host.csr_expect(u_host.TOP_STATUS, 32'h2, 32'h2, "top STATUS unknown ID flag after the beat after RLAST");
    wait_idle(5000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Host error outcomes
  // ---------------------------------------------------------------------------

  // Blocks are placed so that the failing one starts its 32-byte granule, and
  // an earlier block never shares the failing beat.
  function automatic void align_next_block(int chain, int port, bit receive);
    if (((chains.chain_prev[chain] + 16) & 16) != 0) begin
      if (receive)
        void'(chains.rx_add_block(port, 2200));
      else
        void'(chains.tx_add_frame(port, 100, 512, 1'b1));
    end
  endfunction

  task automatic test_host_errors();
    int          failing;
    int          key;
    int          sent;
    int          frames;
    logic [31:0] value;

    power_on();
    for (int p = 0; p < 8; p++) begin
      u_host.port_setup(p, 1'b1, 1'b1, 8, 1'b0, 12'h100, 12'h100);
      chains.chain_auto_link[2 * p]     = 1'b0;
      chains.chain_auto_link[2 * p + 1] = 1'b0;
    end

    // Port 0: rx descriptor read error. The blocks before the failing one are
    // posted and filled first, so every frame before it is already written.
    void'(chains.rx_add_block(0, 2200));
    void'(chains.rx_add_block(0, 2200));
    align_next_block(0, 0, 1'b1);
    failing = chains.rx_block_count[0];
    u_host.post(0);
    for (int i = 0; i < failing; i++)
      rx_send(0, RX_GOOD, 400);
    u_host.rx_wait(0, failing, 5000.0);
    read_error_count[granule_of(chains.chain_prev[0] + 16)] = 1;
    for (int i = 0; i < 3; i++)
      void'(chains.rx_add_block(0, 2200));
    u_host.post(0);
    for (int i = 0; i < 2; i++)
      rx_send(0, RX_GOOD, 400);

    // Port 1: rx completion write error. Later frames arrive only after the
    // failed completion, so none of them may complete.
    void'(chains.rx_add_block(1, 2200));
    align_next_block(2, 1, 1'b1);
    key = chains.rx_add_block(1, 2200);
    write_error_count[granule_of(chains.chain_prev[2])] = 1;
    for (int i = 0; i < 3; i++)
      void'(chains.rx_add_block(1, 2200));
    u_host.post(2);
    for (int i = 0; i <= key % 65536; i++)
      rx_send(1, RX_GOOD, 400);
    fork
      begin
        u_host.rx_wait(1, key % 65536 + 1, 5000.0);
        #1000;
        for (int i = 0; i < 2; i++)
          rx_send(1, RX_GOOD, 400);
      end
    join_none

    // Port 2: rx data write error on frame 1
    void'(chains.rx_add_block(2, 2200));
    key = chains.rx_add_block(2, 2200);
    write_error_count[granule_of(rx_block_buffer[key] + 200)] = 1;
    chains.rx_expect_write_error[key] = 1'b1;
    void'(chains.rx_add_block(2, 2200));
    void'(chains.rx_add_block(2, 2200));
    u_host.post(4);
    for (int i = 0; i < 4; i++)
      rx_send(2, RX_GOOD, 600);

    // Port 3: tx descriptor read error at the first block of a frame
    void'(chains.tx_add_frame(3, 1000, 512, 1'b1));
    void'(chains.tx_add_frame(3, 1000, 512, 1'b1));
    align_next_block(7, 3, 1'b0);
    sent = chains.tx_frames_posted[3];
    read_error_count[granule_of(chains.chain_prev[7] + 16)] = 1;
    void'(chains.tx_add_frame(3, 800, 512, 1'b0));
    void'(chains.tx_add_frame(3, 800, 512, 1'b0));
    u_host.post(7);

    // Port 4: tx payload read error aborts one frame only
    void'(chains.tx_add_frame(4, 900, 512, 1'b1));
    void'(chains.tx_add_frame(4, 1300, 512, 1'b0));
    read_error_count[granule_of(chains.frame_buffers[1])] = 1;
    void'(chains.tx_add_frame(4, 900, 512, 1'b1));
    void'(chains.tx_add_frame(4, 700, 512, 1'b1));
    u_host.post(9);

    // Port 5: piece of length 0
    void'(chains.tx_add_frame(5, 900, 512, 1'b1));
    void'(chains.tx_add_frame(5, 600, 512, 1'b1));
    void'(chains.tx_add_frame(5, 900, 512, 1'b0, 1));
    void'(chains.tx_add_frame(5, 300, 512, 1'b0));
    u_host.post(11);

    // Port 6: frame of 2,137 bytes
    void'(chains.tx_add_frame(6, 1200, 512, 1'b1));
    void'(chains.tx_add_frame(6, 2137, 512, 1'b0));
    void'(chains.tx_add_frame(6, 400, 512, 1'b0));
    u_host.post(13);

    // Port 7: normal traffic while responses with unknown IDs arrive
    for (int i = 0; i < 6; i++)
      void'(chains.rx_add_block(7, 2200));
    u_host.post(14);
    for (int i = 0; i < 6; i++)
      void'(chains.tx_add_frame(7, 600 + 100 * i, 512, 1'b1));
    u_host.post(15);
    for (int i = 0; i < 6; i++)
      rx_send(7, RX_GOOD, 500);
    #1200;
    stray_b_request = 1;
    stray_r_request = 1;

    u_host.rx_wait(2, 4, 10000.0);
    u_host.rx_wait(7, 6, 10000.0);
    u_host.rx_wait(1, key % 65536 + 1, 10000.0);
    wait_rx_idle(1);
    fork
      begin
        for (int p = 3; p < 8; p++) begin
          automatic int port = p;
          fork
            wait_tx_expected(port, 10000.0);
          join_none
        end
        wait fork;
      end
    join
    #2000;

    // Port 0
    if (chains.rx_completed[0] != failing || chains.rx_done_ready(0))
      fail($sformatf("port 0 completed more than the %0d blocks old_id the failed descriptor read", failing));
    u_host.csr_expect(u_host.port_reg(0, u_host.STATUS), 32'hFFF, 32'h011, "port 0 STATUS after a descriptor read error");
    u_host.csr_expect(u_host.port_reg(0, u_host.RX_FRAMES), 32'hFFFF, 32'(failing), "port 0 RX_FRAMES");

    // Port 1
    if (chains.rx_done_ready(1))
      fail("port 1 wrote a completion after a failed completion write");
    u_host.csr_expect(u_host.port_reg(1, u_host.STATUS), 32'hFFF, 32'h021, "port 1 STATUS after a completion write error");
    u_host.csr_read(u_host.port_reg(1, u_host.RX_FRAMES), value);
    if (value[15:0] != 16'(key % 65536) && value[15:0] != 16'(key % 65536 + 1))
      fail($sformatf("port 1 RX_FRAMES %0d, expected %0d or %0d", value[15:0], key % 65536, key % 65536 + 1));

    // Port 2 and 7: no stop
    check_counters(2, 0);
    u_host.csr_expect(u_host.port_reg(2, u_host.STATUS), 32'hFFF, 32'h0, "port 2 STATUS after a data write error");

    // Transmit ports
    u_host.csr_expect(u_host.port_reg(3, u_host.STATUS), 32'hFFF, 32'h102, "port 3 STATUS after a descriptor read error");
    u_host.csr_expect(u_host.port_reg(3, u_host.TX_FRAMES), 32'hFFFF, 32'(sent), "port 3 TX_FRAMES");
    if (tx_received[3] != sent)
      fail($sformatf("port 3 sent %0d frames, expected %0d old_id the failed descriptor", tx_received[3], sent));
    u_host.csr_expect(u_host.port_reg(4, u_host.STATUS), 32'hFFF, 32'h0, "port 4 STATUS after a payload read error");
    u_host.csr_expect(u_host.port_reg(4, u_host.TX_FRAMES), 32'hFFFF, 32'd3, "port 4 TX_FRAMES");
    u_host.csr_expect(u_host.port_reg(4, u_host.TX_ABORTED), 32'hFFFF, 32'd1, "port 4 TX_ABORTED");
    u_host.csr_expect(u_host.port_reg(5, u_host.STATUS), 32'hFFF, 32'h302, "port 5 STATUS after a piece of length 0");
    u_host.csr_expect(u_host.port_reg(5, u_host.TX_FRAMES), 32'hFFFF, 32'd2, "port 5 TX_FRAMES");
    u_host.csr_expect(u_host.port_reg(6, u_host.STATUS), 32'hFFF, 32'h402, "port 6 STATUS after a frame over 2136 bytes");
    u_host.csr_expect(u_host.port_reg(6, u_host.TX_FRAMES), 32'hFFFF, 32'd1, "port 6 TX_FRAMES");
    for (int p = 3; p < 8; p++)
      if (tx_received[p] != chains.tx_frames_posted[p] - ((p == 3) ? 2 : (p == 4) ? 1 : (p == 5) ? 2 : (p == 6) ? 2 : 0))
        fail($sformatf("port %0d sent %0d frames", p, tx_received[p]));
    check_counters(7, 0);
    u_host.csr_expect(u_host.port_reg(7, u_host.STATUS), 32'hFFF, 32'h0, "port 7 STATUS");
    u_host.csr_expect(u_host.TOP_STATUS, 32'h2, 32'h2, "top STATUS unknown ID flag");
    wait_idle(5000.0);
  endtask

  // ---------------------------------------------------------------------------
  // LINK cases
  // ---------------------------------------------------------------------------

  // Plan letters: D data block (one frame), M three-piece frame, L LINK to a
  // new segment, P post
  task automatic build_plan(int port, bit receive, string plan);
    int chain;
    chain = 2 * port + (receive ? 0 : 1);
    chains.chain_auto_link[chain] = 1'b0;
    for (int i = 0; i < plan.len(); i++) begin
      case (plan[i])
        "D": begin
          if (receive) begin
            void'(chains.rx_add_block(port, 1200));
            rx_send(port, RX_GOOD, 100 + int'($urandom % 1000));
          end else begin
            void'(chains.tx_add_frame(port, 24 + int'($urandom % 480), 512, 1'b1));
          end
        end
        "M": void'(chains.tx_add_frame(port, 1100 + int'($urandom % 400), 512, 1'b1));
        "L": void'(chains.put_link(chain, chains.new_segment(chain, 12'h100)));
        "P": u_host.post(chain);
        default: ;
      endcase
    end
  endtask

  task automatic test_link();
    longint unsigned link_address;
    int              slow_count;

    power_on();
    for (int p = 0; p < 8; p++)
      u_host.port_setup(p, 1'b1, 1'b1, 8, 1'b0);

    // Two LINKs within eight positions, back-to-back LINKs, posting one block at a time
    fork
      build_plan(0, 1'b1, "DPDPDPLPDPLPLLPDPDPDPDPDPDPDPDDDDLDDLDDDDDDDDDP");
      build_plan(1, 1'b0, "DDLDLDDDDDLLLDDMDDDPDDDDLDDMDDDDDDDDDDP");
      build_plan(7, 1'b1, "DLDDLDDDDDDDLDDDLLDDDDDDDDDP");
      build_plan(6, 1'b0, "DLLDDDDDDDDDDPDLDLDLDLDDDDDDDDP");
    join

    // The chain jumps after the last block of a page, and the next page is unmapped
    for (int i = 0; i < 14; i++) begin
      void'(chains.rx_add_block(2, 512));
      rx_send(2, RX_GOOD, 300);
    end
    u_host.post(4);
    for (int i = 0; i < 14; i++)
      void'(chains.tx_add_frame(3, 200 + 20 * i, 512, 1'b1));
    u_host.post(7);

    // Reordered returns across a LINK
    for (int i = 0; i < 20; i++) begin
      void'(chains.rx_add_block(4, 512));
      rx_send(4, RX_GOOD, 400);
    end
    link_address = chains.chain_start[8] + 7 * 16;
    read_extra_ns[granule_of(link_address)]      = 400;
    read_extra_ns[granule_of(link_address + 32)] = 250;
    u_host.post(8);
    for (int i = 0; i < 20; i++)
      void'(chains.tx_add_frame(5, 300, 512, 1'b1));
    link_address = chains.chain_start[11] + 7 * 16;
    read_extra_ns[granule_of(link_address)]      = 400;
    read_extra_ns[granule_of(link_address + 32)] = 250;
    u_host.post(11);

    // Ports 2 and 3 wait at the page end old_id more blocks are posted
    u_host.rx_wait(2, 13, 20000.0);
    #2000;
    for (int i = 0; i < 10; i++) begin
      void'(chains.rx_add_block(2, 512));
      rx_send(2, RX_GOOD, 300);
    end
    u_host.post(4);
    wait_until_sent(3, 20000.0);
    #1000;
    for (int i = 0; i < 10; i++)
      void'(chains.tx_add_frame(3, 200 + 20 * i, 512, 1'b1));
    u_host.post(7);

    for (int p = 0; p < 8; p++) begin
      u_host.rx_wait(p, rx_count_good[p], 20000.0);
      wait_until_sent(p, 20000.0);
    end
    #1000;
    for (int p = 0; p < 8; p++) begin
      check_counters(p, 0);
      u_host.csr_expect(u_host.port_reg(p, u_host.STATUS), 32'hFFF, 32'h0, $sformatf("port %0d STATUS", p));
    end
    wait_idle(5000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back writes of two ports
  // ---------------------------------------------------------------------------

  task automatic writes_phase(int first, int second);
    int ports;
    ports = (1 << first) | (1 << second);
    start_services(ports, 600, 1200);
    rx_auto[first]  = 1'b1;
    rx_auto[second] = 1'b1;

    // Run until the pair has met, since how often their writes
    // queue together depends on the prefetch depth
    for (int waited = 0; waited < 12000 && w_pair_count[first][second] < 1; waited += 100)
      u_host.core_cycles(100);
    rx_auto[first]  = 1'b0;
    rx_auto[second] = 1'b0;
    wait_rx_idle(first);
    wait_rx_idle(second);
    stop_services(1'b1);
    $display("W bursts back to back: port %0d then %0d %0d times, port %0d then %0d %0d times",
             first, second, w_pair_count[first][second], second, first, w_pair_count[second][first]);
    if (w_pair_count[first][second] == 0)
      fail($sformatf("no W burst of port %0d was followed at once by one of port %0d", first, second));
  endtask

  task automatic test_writes();
    power_on();
    for (int p = 0; p < 8; p++)
      if (p == 1 || p == 2 || p == 4 || p == 7) begin
        rx_auto_min[p] = 64;
        rx_auto_max[p] = 512;
        u_host.port_setup(p, 1'b1, 1'b0, 8, 1'b0);
      end
    writes_phase(1, 2);
    writes_phase(7, 4);
    #500;
    for (int p = 0; p < 8; p++)
      if (p == 1 || p == 2 || p == 4 || p == 7)
        check_counters(p, 0);
    wait_idle(5000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Reset runs carry traffic on ports 0, 2, 5 and 7, to keep the runs short
  localparam int RESET_PORTS = 8'hA5;

  task automatic traffic_start(int tx_min, int tx_max);
    for (int p = 0; p < 8; p++)
      if (RESET_PORTS[p]) begin
        rx_auto_min[p] = 300;
        rx_auto_max[p] = 512;

        // Traffic around a reset needs no deep queue, and a short one drains
        // quickly before the counters are compared
        u_host.tx_window[p] = 2;
        u_host.port_setup(p, 1'b1, 1'b1, 8, 1'b0);
        start_services(1 << p, tx_min, tx_max);
        rx_auto[p] = 1'b1;
      end
  endtask

  task automatic traffic_finish();
    for (int p = 0; p < 8; p++)
      rx_auto[p] = 1'b0;
    for (int p = 0; p < 8; p++)
      wait_rx_idle(p);
    stop_services(1'b1);
    finish_ports(8'hFF, RESET_PORTS, 500.0);
    wait_idle(5000.0);
  endtask

  // Both resets are released at once when both is set
  task automatic reset_in_traffic(bit core, bit register);
    logic [31:0] value;
    stop_services(1'b0);
    #(7.31 + real'($urandom % 40));
    $display("t=%0.3f ns reset asserted in traffic: core %0d register %0d", $realtime, core, register);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_bookkeeping();
    end
    if (register)
      reg_rst_n = 1'b0;
    #40;
    if (core)
      core_rst_n = 1'b1;
    if (register)
      reg_rst_n = 1'b1;
    if (core)
      fork
        check_ready_rise();
      join_none
    u_host.csr_read_now(u_host.TOP_ID, value);
    if (value != 32'hFD80_0001)
      fail($sformatf("first access after the reset reads ID 0x%08h", value));
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    power_on();
    traffic_start(600, 2136);
    #700;
    reset_in_traffic(1'b1, 1'b0);

    // Registers behind the core reset are cleared
    u_host.csr_expect(u_host.port_reg(3, u_host.NPORT_ID), 32'hFFFF_FFFF, 32'h0, "port 3 NPORT_ID after the core reset");
    u_host.csr_expect(u_host.port_reg(3, u_host.CTRL), 32'h7, 32'h0, "port 3 CTRL after the core reset");
    u_host.csr_expect(u_host.port_reg(5, u_host.RX_FRAMES), 32'hFFFF, 32'h0, "port 5 RX_FRAMES after the core reset");
    u_host.csr_expect(u_host.port_reg(5, u_host.TX_FRAMES), 32'hFFFF, 32'h0, "port 5 TX_FRAMES after the core reset");
    u_host.csr_expect(u_host.port_reg(6, u_host.BB_CREDIT), 32'hFF, 32'h0, "port 6 BB_CREDIT after the core reset");
    u_host.csr_expect(u_host.TOP_TAGS_PEAK, 32'h1FF, 32'h0, "TAGS_PEAK after the core reset");
    u_host.csr_expect(u_host.TOP_STATUS, 32'h3, 32'h1, "top STATUS after the core reset");

    traffic_start(600, 2136);
    #700;
    traffic_finish();

    // Core reset in test mode, where the pin drives the resets without the
    // synchronizers. The top's own registers must be cleared as well.
    stray_b_request = 1;
    u_host.csr_expect(u_host.TOP_STATUS, 32'h2, 32'h2, "top STATUS unknown ID flag before the test-mode reset");
    u_host.csr_read(u_host.TOP_TAGS_PEAK, value);
    if (value[8:0] == 0)
      fail("TAGS_PEAK is 0 after traffic, before the test-mode reset");
    u_host.csr_write(u_host.port_reg(2, u_host.NPORT_ID), 32'h00ABCD);
    @(posedge core_clk);
    test_mode = 1'b1;
    #(5.3);
    core_rst_n = 1'b0;
    core_reset_bookkeeping();
    #40;
    core_rst_n = 1'b1;
    fork
      check_ready_rise();
    join_none
    #20;
    test_mode = 1'b0;
    #20;
    u_host.csr_expect(u_host.TOP_STATUS, 32'h3, 32'h1, "top STATUS after a core reset in test mode");
    u_host.csr_expect(u_host.TOP_TAGS_PEAK, 32'h1FF, 32'h0, "TAGS_PEAK after a core reset in test mode");
    u_host.csr_expect(u_host.port_reg(2, u_host.NPORT_ID), 32'hFFFF_FFFF, 32'h0, "port 2 NPORT_ID after a core reset in test mode");
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    logic [23:0] old_id;
    logic [15:0] target;
    bit          done;
    bit          first_done;

    power_on();
    traffic_start(600, 2136);
    #400;

    // Register reset alone with a write of port 6 NPORT_ID in progress. Port 6
    // runs no traffic here, so its N_Port ID may change.
    target = u_host.port_reg(6, u_host.NPORT_ID);
    u_host.csr_read(target, value);
    old_id = value[23:0];
    u_host.server_hold = 1'b1;
    while (u_host.u_csr.busy)
      #1;
    fork
      u_host.u_csr.access(1'b1, target, 32'h0BEEF6, value, done);
    join_none
    #1;
    while (!(u_host.u_csr.in_access && csr_addr == target))
      #1;
    #13.3;
    reg_reset_pulse(40.0);
    u_host.u_csr.raise_now = 1'b1;
    u_host.u_csr.access(1'b0, u_host.TOP_ID, 32'h0, value, first_done);
    if (!first_done || value != 32'hFD80_0001)
      fail($sformatf("first access after the register reset reads ID 0x%08h", value));
    if (done)
      fail("an access in progress at the register reset was acknowledged");
    u_host.server_hold = 1'b0;
    u_host.csr_read(target, value);
    if (value[23:0] != old_id && value[23:0] != 24'h0BEEF6)
      fail($sformatf("port 6 NPORT_ID 0x%06h after an abandoned write, expected 0x%06h or 0x0BEEF6",
                     value[23:0], old_id));
    u_host.csr_write(target, 32'(old_id));
    u_host.csr_expect(u_host.port_reg(2, u_host.NPORT_ID), 32'hFFFF_FFFF, 32'(nport_id[2]), "port 2 NPORT_ID after the register reset");
    #400;

    // Register reset alone once more, now at a random time among the services,
    // with the first access raised by the test itself
    #(real'($urandom % 300) + 0.71);
    reg_rst_n = 1'b0;
    u_host.server_hold = 1'b1;
    #40;
    reg_rst_n = 1'b1;
    while (u_host.u_csr.busy)
      #0.1;
    u_host.u_csr.raise_now = 1'b1;
    u_host.u_csr.access(1'b0, u_host.TOP_ID, 32'h0, value, first_done);
    u_host.server_hold = 1'b0;
    if (!first_done || value != 32'hFD80_0001)
      fail($sformatf("first access after the second register reset reads ID 0x%08h", value));
    #400;
    traffic_finish();

    // Both resets together, with the same chains running again first
    start_services(RESET_PORTS, 600, 2136);
    for (int p = 0; p < 8; p++)
      rx_auto[p] = RESET_PORTS[p];
    #700;
    reset_in_traffic(1'b1, 1'b1);
    u_host.csr_expect(u_host.port_reg(1, u_host.NPORT_ID), 32'hFFFF_FFFF, 32'h0, "port 1 NPORT_ID after both resets");
    traffic_start(600, 2136);
    #700;
    traffic_finish();
  endtask

  // Core reset asserted in every core cycle of one register access
  logic [31:0] sweep_value;
  bit          sweep_done;

  task automatic sweep_access(bit write, logic [15:0] address, logic [31:0] data);
    sweep_done = 1'b0;
    if (write)
      u_host.csr_write(address, data);
    else
      u_host.csr_read(address, sweep_value);
    sweep_done = 1'b1;
  endtask

  // Level waits end on the grid of a fixed-step poll from the same start, so
  // every swept reset instant and the measured span stay as they were
  task automatic poll_grid(real start, int step_ps);
    longint elapsed;
    longint next;
    elapsed = longint'(($realtime - start) * 1000.0);
    next    = (elapsed + step_ps - 1) / step_ps * step_ps;
    if (next > elapsed)
      #(real'(next - elapsed) / 1000.0);
  endtask

  task automatic wait_csr_req();
    real start;
    start = $realtime;
    wait (csr_req === 1'b1);
    poll_grid(start, 100);
  endtask

  task automatic wait_csr_ack();
    real start;
    start = $realtime;
    wait (csr_ack === 1'b1);
    poll_grid(start, 100);
  endtask

  task automatic wait_sweep_done();
    real start;
    start = $realtime;
    wait (sweep_done);
    poll_grid(start, 1000);
  endtask

  task automatic test_reset_sweep();
    real         start;
    int          span;
    int          outcome [$];
    int          changes;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;

    power_on();

    // Length of one access in core cycles
    address = u_host.port_reg(0, u_host.NPORT_ID);
    fork
      sweep_access(1'b1, address, 32'h00123456);
    join_none
    wait_csr_req();
    start = $realtime;
    wait_csr_ack();
    span = int'(($realtime - start) / period_ns) + 4;
    wait_sweep_done();
    $display("register access crossing: %0d core cycles swept", span);

    // Every swept cycle gets one access: writes on even cycles, reads on odd
    // ones. Writes are performed after the reset (new value) up to the point
    // where the core side completes, then cleared by the reset (0).
    for (int k = 0; k < span; k += 2) begin
      address = u_host.port_reg(k % 8, u_host.NPORT_ID);
      data    = 32'h005A0000 | 32'(k + 1);
      fork
        sweep_access(1'b1, address, data);
      join_none
      wait_csr_req();
      #(real'(k) * period_ns + 0.3);
      core_reset_pulse(40.0);
      wait_sweep_done();
      #20;
      u_host.csr_read(address, value);
      if (value == data)
        outcome.push_back(1);
      else if (value == 0)
        outcome.push_back(0);
      else begin
        outcome.push_back(2);
        fail($sformatf("write swept by a core reset %0d cycles in reads 0x%08h, expected 0x%08h or 0",
                       k, value, data));
      end
    end
    changes = 0;
    for (int k = 1; k < outcome.size(); k++)
      if (outcome[k] != outcome[k - 1])
        changes++;
    $display("write sweep outcomes: %p", outcome);
    if (outcome[0] != 1 || outcome[outcome.size() - 1] != 0 || changes != 1)
      fail("write outcomes across the swept core reset are not new values followed by reset values");

    // Reads: the reset value up to the point where the core side completes,
    // then the value from old_id the reset
    outcome.delete();
    for (int k = 1; k < span; k += 2) begin
      address = u_host.port_reg(k % 8, u_host.NPORT_ID);
      data    = 32'h00A50000 | 32'(k + 1);
      u_host.csr_write(address, data);
      fork
        sweep_access(1'b0, address, 32'h0);
      join_none
      wait_csr_req();
      #(real'(k) * period_ns + 0.3);
      core_reset_pulse(40.0);
      wait_sweep_done();
      if (sweep_value == data)
        outcome.push_back(1);
      else if (sweep_value == 0)
        outcome.push_back(0);
      else begin
        outcome.push_back(2);
        fail($sformatf("read swept by a core reset %0d cycles in returns 0x%08h, expected 0x%08h or 0",
                       k, sweep_value, data));
      end
      #20;
    end
    changes = 0;
    for (int k = 1; k < outcome.size(); k++)
      if (outcome[k] != outcome[k - 1])
        changes++;
    $display("read sweep outcomes: %p", outcome);
    if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1 || changes != 1)
      fail("read outcomes across the swept core reset are not reset values followed by old values");
  endtask


  // ===========================================================================
  // Run control
  // ===========================================================================

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endtask

  // One process per test keeps each expanded test body apart for the compiler
  initial begin
    #0.0001;
    void'($urandom(seed));
    if (test != "workload" && test != "rx_errors" && test != "tx_checks" && test != "host_errors" &&
        test != "link" && test != "writes" && test != "reset_core" && test != "reset_reg" &&
        test != "reset_sweep" && test != "tx_credit" && test != "rsp_hold") begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
  end

  initial begin #0.0001; if (test == "workload")    begin test_workload();    finish_run(); end end
  initial begin #0.0001; if (test == "rx_errors")   begin test_rx_errors();   finish_run(); end end
  initial begin #0.0001; if (test == "tx_checks")   begin test_tx_checks();   finish_run(); end end
  initial begin #0.0001; if (test == "host_errors") begin test_host_errors(); finish_run(); end end
  initial begin #0.0001; if (test == "link")        begin test_link();        finish_run(); end end
  initial begin #0.0001; if (test == "writes")      begin test_writes();      finish_run(); end end
  initial begin #0.0001; if (test == "reset_core")  begin test_reset_core();  finish_run(); end end
  initial begin #0.0001; if (test == "reset_reg")   begin test_reset_reg();   finish_run(); end end
  initial begin #0.0001; if (test == "reset_sweep") begin test_reset_sweep(); finish_run(); end end
  initial begin #0.0001; if (test == "tx_credit")   begin test_tx_credit();   finish_run(); end end
  initial begin #0.0001; if (test == "rsp_hold")    begin test_rsp_hold();    finish_run(); end end

  initial begin
    #1;
    while (error_count < 20)
      #100;
    $display("BENCH FAIL too many errors");
    finish_run();
  end

  initial begin
    #0.0002;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test, timeout_us));
    finish_run();
  end

endmodule
