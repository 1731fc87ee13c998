// =============================================================================
// fdp_top.sv
// Strip top with eight port partitions
// =============================================================================

module fdp_top (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out,

  // Register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // AXI4 write address
  output logic [7:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // AXI4 write data
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // AXI4 write response
  input  logic [7:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // AXI4 read address
  output logic [7:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI4 read data
  input  logic [7:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Link port 0
  input  logic [63:0]  link0_rx_data,
  input  logic         link0_rx_valid,
  output logic         link0_rx_ready,
  input  logic         link0_rx_sof,
  input  logic         link0_rx_eof,
  input  logic [2:0]   link0_rx_bytes,
  input  logic         link0_rx_err,
  output logic [63:0]  link0_tx_data,
  output logic         link0_tx_valid,
  input  logic         link0_tx_ready,
  output logic         link0_tx_sof,
  output logic         link0_tx_eof,
  output logic [2:0]   link0_tx_bytes,
  input  logic         link0_rrdy_in,
  output logic         link0_rrdy_out,

  // Link port 1
  input  logic [63:0]  link1_rx_data,
  input  logic         link1_rx_valid,
  output logic         link1_rx_ready,
  input  logic         link1_rx_sof,
  input  logic         link1_rx_eof,
  input  logic [2:0]   link1_rx_bytes,
  input  logic         link1_rx_err,
  output logic [63:0]  link1_tx_data,
  output logic         link1_tx_valid,
  input  logic         link1_tx_ready,
  output logic         link1_tx_sof,
  output logic         link1_tx_eof,
  output logic [2:0]   link1_tx_bytes,
  input  logic         link1_rrdy_in,
  output logic         link1_rrdy_out,

  // Link port 2
  input  logic [63:0]  link2_rx_data,
  input  logic         link2_rx_valid,
  output logic         link2_rx_ready,
  input  logic         link2_rx_sof,
  input  logic         link2_rx_eof,
  input  logic [2:0]   link2_rx_bytes,
  input  logic         link2_rx_err,
  output logic [63:0]  link2_tx_data,
  output logic         link2_tx_valid,
  input  logic         link2_tx_ready,
  output logic         link2_tx_sof,
  output logic         link2_tx_eof,
  output logic [2:0]   link2_tx_bytes,
  input  logic         link2_rrdy_in,
  output logic         link2_rrdy_out,

  // Link port 3
  input  logic [63:0]  link3_rx_data,
  input  logic         link3_rx_valid,
  output logic         link3_rx_ready,
  input  logic         link3_rx_sof,
  input  logic         link3_rx_eof,
  input  logic [2:0]   link3_rx_bytes,
  input  logic         link3_rx_err,
  output logic [63:0]  link3_tx_data,
  output logic         link3_tx_valid,
  input  logic         link3_tx_ready,
  output logic         link3_tx_sof,
  output logic         link3_tx_eof,
  output logic [2:0]   link3_tx_bytes,
  input  logic         link3_rrdy_in,
  output logic         link3_rrdy_out,

  // Link port 4
  input  logic [63:0]  link4_rx_data,
  input  logic         link4_rx_valid,
  output logic         link4_rx_ready,
  input  logic         link4_rx_sof,
  input  logic         link4_rx_eof,
  input  logic [2:0]   link4_rx_bytes,
  input  logic         link4_rx_err,
  output logic [63:0]  link4_tx_data,
  output logic         link4_tx_valid,
  input  logic         link4_tx_ready,
  output logic         link4_tx_sof,
  output logic         link4_tx_eof,
  output logic [2:0]   link4_tx_bytes,
  input  logic         link4_rrdy_in,
  output logic         link4_rrdy_out,

  // Link port 5
  input  logic [63:0]  link5_rx_data,
  input  logic         link5_rx_valid,
  output logic         link5_rx_ready,
  input  logic         link5_rx_sof,
  input  logic         link5_rx_eof,
  input  logic [2:0]   link5_rx_bytes,
  input  logic         link5_rx_err,
  output logic [63:0]  link5_tx_data,
  output logic         link5_tx_valid,
  input  logic         link5_tx_ready,
  output logic         link5_tx_sof,
  output logic         link5_tx_eof,
  output logic [2:0]   link5_tx_bytes,
  input  logic         link5_rrdy_in,
  output logic         link5_rrdy_out,

  // Link port 6
  input  logic [63:0]  link6_rx_data,
  input  logic         link6_rx_valid,
  output logic         link6_rx_ready,
  input  logic         link6_rx_sof,
  input  logic         link6_rx_eof,
  input  logic [2:0]   link6_rx_bytes,
  input  logic         link6_rx_err,
  output logic [63:0]  link6_tx_data,
  output logic         link6_tx_valid,
  input  logic         link6_tx_ready,
  output logic         link6_tx_sof,
  output logic         link6_tx_eof,
  output logic [2:0]   link6_tx_bytes,
  input  logic         link6_rrdy_in,
  output logic         link6_rrdy_out,

  // Link port 7
  input  logic [63:0]  link7_rx_data,
  input  logic         link7_rx_valid,
  output logic         link7_rx_ready,
  input  logic         link7_rx_sof,
  input  logic         link7_rx_eof,
  input  logic [2:0]   link7_rx_bytes,
  input  logic         link7_rx_err,
  output logic [63:0]  link7_tx_data,
  output logic         link7_tx_valid,
  input  logic         link7_tx_ready,
  output logic         link7_tx_sof,
  output logic         link7_tx_eof,
  output logic [2:0]   link7_tx_bytes,
  input  logic         link7_rrdy_in,
  output logic         link7_rrdy_out
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic rst_n;
  logic reg_rst_sync_n;
  logic csr_rst_n;

  fdp_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .release_n (1'b1),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  fdp_rst_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .release_n (1'b1),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  // The core side of the register port is cleared by the register reset only
  fdp_rst_sync u_csr_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (reg_rst_n),
    .release_n (1'b1),
    .test_mode (test_mode),
    .rst_n_out (csr_rst_n)
  );

  // Partition reset registers
  // Each partition takes its reset from a register of its own on its clock
  // branch, cleared at once by the pin and released one cycle after the
  // central synchronizer, so no single-cycle reset path crosses the spine. In
  // test mode its input is the pin itself, so it needs no bypass.
  logic [7:0] port_rst_n;

  for (genvar p = 0; p < 8; p++) begin : g_port_rst
    fdp_rst_sync #(
      .STAGES (1)
    ) u_port_rst (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .release_n (rst_n),
      .test_mode (1'b0),
      .rst_n_out (port_rst_n[p])
    );
  end

  // Unit reset registers
  // The host arbiter, the return bus and the write gather reset some 6,000
  // registers between them, spread along the whole spine, and the central
  // synchronizer's fan-out held most of the routed top's setup misses (run
  // record Top on the Final Views, Routed and Repaired in Place, sections 4
  // and 7). Each unit, and each half of the write gather, takes its reset
  // from a register of its own, cleared at once by the pin and released one
  // cycle after the central synchronizer, in the same cycle as the
  // partitions; the host arbiter's per-port input stages take their own
  // partition's register (port_rst_n).
  logic unit_rst_arb_n;
  logic unit_rst_rsp_n;
  logic unit_rst_wr_n;
  logic unit_rst_wr_west_n;
  logic unit_rst_wr_east_n;

  fdp_rst_sync #(
    .STAGES (1)
  ) u_arb_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .release_n (rst_n),
    .test_mode (1'b0),
    .rst_n_out (unit_rst_arb_n)
  );

  fdp_rst_sync #(
    .STAGES (1)
  ) u_rsp_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .release_n (rst_n),
    .test_mode (1'b0),
    .rst_n_out (unit_rst_rsp_n)
  );

  fdp_rst_sync #(
    .STAGES (1)
  ) u_wr_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .release_n (rst_n),
    .test_mode (1'b0),
    .rst_n_out (unit_rst_wr_n)
  );

  fdp_rst_sync #(
    .STAGES (1)
  ) u_wr_west_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .release_n (rst_n),
    .test_mode (1'b0),
    .rst_n_out (unit_rst_wr_west_n)
  );

  fdp_rst_sync #(
    .STAGES (1)
  ) u_wr_east_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .release_n (rst_n),
    .test_mode (1'b0),
    .rst_n_out (unit_rst_wr_east_n)
  );

  // ---------------------------------------------------------------------------
  // Partition connections
  // ---------------------------------------------------------------------------

  logic [7:0]         rd_valid;
  logic [7:0][63:0]   rd_addr;
  logic [7:0][6:0]    rd_len;
  logic [7:0][4:0]    rd_tag;
  logic [7:0]         rd_credit;
  logic [7:0]         wr_valid;
  logic [7:0][63:0]   wr_addr;
  logic [7:0][6:0]    wr_len;
  logic [7:0][4:0]    wr_tag;
  logic [7:0]         wr_credit;
  logic [7:0]         rsp_valid;
  logic [7:0][255:0]  rsp_data;
  logic [7:0][4:0]    rsp_tag;
  logic [7:0]         rsp_last;
  logic [7:0]         rsp_err;
  logic [7:0]         rsp_credit;
  logic [7:0]         wdone_valid;
  logic [7:0][4:0]    wdone_tag;
  logic [7:0]         wdone_err;
  logic [7:0]         wd_start;
  logic [7:0][255:0]  wd_data;
  logic [7:0][31:0]   wd_strb;
  logic [7:0]         wd_valid;
  logic [7:0]         wd_last;
  logic [7:0]         cfg_req;
  logic [7:0]         cfg_we;
  logic [7:0][9:0]    cfg_addr;
  logic [7:0][31:0]   cfg_wdata;
  logic [7:0]         cfg_ack;
  logic [7:0][31:0]   cfg_rdata;

  // ---------------------------------------------------------------------------
  // Host arbiter
  // ---------------------------------------------------------------------------

  logic        ar_ready;
  logic        ar_load;
  logic [7:0]  ar_id;
  logic [58:0] ar_addr;
  logic [1:0]  ar_len;
  logic        aw_ready;
  logic        aw_load;
  logic [7:0]  aw_id;
  logic [58:0] aw_addr;
  logic [1:0]  aw_len;
  logic [3:0]  fifo_free;
  logic        reserve_valid;
  logic [1:0]  reserve_len;
  logic [7:0]  write_start;

  fdp_host_arb u_host_arb (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_arb_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_len        (rd_len),
    .rd_tag        (rd_tag),
    .rd_credit     (rd_credit),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_len        (wr_len),
    .wr_tag        (wr_tag),
    .wr_credit     (wr_credit),
    .ar_ready      (ar_ready),
    .ar_load       (ar_load),
    .ar_id         (ar_id),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .aw_ready      (aw_ready),
    .fifo_free     (fifo_free),
    .reserve_valid (reserve_valid),
    .reserve_len   (reserve_len),
    .write_start   (write_start),
    .aw_load       (aw_load),
    .aw_id         (aw_id),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len)
  );

  // ---------------------------------------------------------------------------
  // Read ID table and return bus
  // ---------------------------------------------------------------------------

  logic [1:0][7:0] lookup_id;
  logic [1:0]  lookup_known;
  logic        rsp_head_valid;
  logic [7:0]  rsp_head_id;
  logic        rsp_head_known;
  logic        clear_valid;
  logic [7:0]  clear_id;
  logic        drop_valid;
  logic [8:0]  tags_in_use;
  logic [8:0]  tags_peak;
  logic        read_unknown;

  fdp_rd_tags u_rd_tags (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .set_valid    (ar_load),
    .set_id       (ar_id),
    .lookup_id    (lookup_id),
    .lookup_known (lookup_known),
    .clear_valid  (clear_valid),
    .clear_id     (clear_id),
    .drop_valid   (drop_valid),
    .head_valid   (rsp_head_valid),
    .head_id      (rsp_head_id),
    .head_known   (rsp_head_known),
    .tags_in_use  (tags_in_use),
    .tags_peak    (tags_peak),
    .unknown_id   (read_unknown)
  );

  fdp_rsp_bus u_rsp_bus (
    .core_clk     (core_clk),
    .rst_n        (unit_rst_rsp_n),
    .scan_en      (scan_en),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .lookup_id    (lookup_id),
    .lookup_known (lookup_known),
    .clear_valid  (clear_valid),
    .clear_id     (clear_id),
    .drop_valid   (drop_valid),
    .head_valid   (rsp_head_valid),
    .head_id      (rsp_head_id),
    .head_known   (rsp_head_known),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_tag      (rsp_tag),
    .rsp_last     (rsp_last),
    .rsp_err      (rsp_err),
    .rsp_credit   (rsp_credit)
  );

  // ---------------------------------------------------------------------------
  // Write gather and W channel
  // ---------------------------------------------------------------------------

  logic write_idle;

  fdp_wr_gather u_wr_gather (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_wr_n),
    .rst_west_n    (unit_rst_wr_west_n),
    .rst_east_n    (unit_rst_wr_east_n),
    .scan_en       (scan_en),
    .write_start   (write_start),
    .reserve_valid (reserve_valid),
    .reserve_len   (reserve_len),
    .fifo_free     (fifo_free),
    .write_idle    (write_idle),
    .wd_start      (wd_start),
    .wd_data       (wd_data),
    .wd_strb       (wd_strb),
    .wd_valid      (wd_valid),
    .wd_last       (wd_last),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready)
  );

  // ---------------------------------------------------------------------------
  // AXI address and response channels
  // ---------------------------------------------------------------------------

  logic status_idle;
  logic write_unknown;

  fdp_axi_mgr u_axi_mgr (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ar_load       (ar_load),
    .ar_id         (ar_id),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .ar_ready      (ar_ready),
    .aw_load       (aw_load),
    .aw_id         (aw_id),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .aw_ready      (aw_ready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .wdone_valid   (wdone_valid),
    .wdone_tag     (wdone_tag),
    .wdone_err     (wdone_err),
    .tags_idle     (tags_in_use == 9'd0),
    .write_idle    (write_idle),
    .status_idle   (status_idle),
    .unknown_id    (write_unknown)
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  fdp_csr_if u_csr_if (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_sync_n),
    .csr_req     (csr_req),
    .csr_we      (csr_we),
    .csr_addr    (csr_addr[15:2]),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .core_clk    (core_clk),
    .csr_rst_n   (csr_rst_n),
    .core_rst_n  (rst_n),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .status_idle (status_idle),
    .unknown_id  (read_unknown | write_unknown),
    .tags_in_use (tags_in_use),
    .tags_peak   (tags_peak)
  );

  // ---------------------------------------------------------------------------
  // Port partitions
  // ---------------------------------------------------------------------------

  // The flow stitches the top's own chains onto scan ports 34 to 32, and
  // register addresses are word aligned, so these inputs have no load here.
  logic [4:0] unused_inputs;

  assign unused_inputs   = {scan_in[34:32], csr_addr[1:0]};
  assign scan_out[34:32] = 3'd0;

  fdp_port u_port0 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[0]),
    .port_id          (3'd0),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .link_rx_data     (link0_rx_data),
    .link_rx_valid    (link0_rx_valid),
    .link_rx_ready    (link0_rx_ready),
    .link_rx_sof      (link0_rx_sof),
    .link_rx_eof      (link0_rx_eof),
    .link_rx_bytes    (link0_rx_bytes),
    .link_rx_err      (link0_rx_err),
    .link_tx_data     (link0_tx_data),
    .link_tx_valid    (link0_tx_valid),
    .link_tx_ready    (link0_tx_ready),
    .link_tx_sof      (link0_tx_sof),
    .link_tx_eof      (link0_tx_eof),
    .link_tx_bytes    (link0_tx_bytes),
    .link_rrdy_in     (link0_rrdy_in),
    .link_rrdy_out    (link0_rrdy_out),
    .host_rd_valid    (rd_valid[0]),
    .host_rd_addr     (rd_addr[0]),
    .host_rd_len      (rd_len[0]),
    .host_rd_tag      (rd_tag[0]),
    .host_rd_credit   (rd_credit[0]),
    .host_wr_valid    (wr_valid[0]),
    .host_wr_addr     (wr_addr[0]),
    .host_wr_len      (wr_len[0]),
    .host_wr_tag      (wr_tag[0]),
    .host_wr_credit   (wr_credit[0]),
    .host_rsp_valid   (rsp_valid[0]),
    .host_rsp_data    (rsp_data[0]),
    .host_rsp_tag     (rsp_tag[0]),
    .host_rsp_last    (rsp_last[0]),
    .host_rsp_err     (rsp_err[0]),
    .host_rsp_credit  (rsp_credit[0]),
    .host_wdone_valid (wdone_valid[0]),
    .host_wdone_tag   (wdone_tag[0]),
    .host_wdone_err   (wdone_err[0]),
    .host_wd_start    (wd_start[0]),
    .host_wd_data     (wd_data[0]),
    .host_wd_strb     (wd_strb[0]),
    .host_wd_valid    (wd_valid[0]),
    .host_wd_last     (wd_last[0]),
    .cfg_req          (cfg_req[0]),
    .cfg_we           (cfg_we[0]),
    .cfg_addr         (cfg_addr[0]),
    .cfg_wdata        (cfg_wdata[0]),
    .cfg_ack          (cfg_ack[0]),
    .cfg_rdata        (cfg_rdata[0])
  );

  fdp_port u_port1 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[1]),
    .port_id          (3'd1),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .link_rx_data     (link1_rx_data),
    .link_rx_valid    (link1_rx_valid),
    .link_rx_ready    (link1_rx_ready),
    .link_rx_sof      (link1_rx_sof),
    .link_rx_eof      (link1_rx_eof),
    .link_rx_bytes    (link1_rx_bytes),
    .link_rx_err      (link1_rx_err),
    .link_tx_data     (link1_tx_data),
    .link_tx_valid    (link1_tx_valid),
    .link_tx_ready    (link1_tx_ready),
    .link_tx_sof      (link1_tx_sof),
    .link_tx_eof      (link1_tx_eof),
    .link_tx_bytes    (link1_tx_bytes),
    .link_rrdy_in     (link1_rrdy_in),
    .link_rrdy_out    (link1_rrdy_out),
    .host_rd_valid    (rd_valid[1]),
    .host_rd_addr     (rd_addr[1]),
    .host_rd_len      (rd_len[1]),
    .host_rd_tag      (rd_tag[1]),
    .host_rd_credit   (rd_credit[1]),
    .host_wr_valid    (wr_valid[1]),
    .host_wr_addr     (wr_addr[1]),
    .host_wr_len      (wr_len[1]),
    .host_wr_tag      (wr_tag[1]),
    .host_wr_credit   (wr_credit[1]),
    .host_rsp_valid   (rsp_valid[1]),
    .host_rsp_data    (rsp_data[1]),
    .host_rsp_tag     (rsp_tag[1]),
    .host_rsp_last    (rsp_last[1]),
    .host_rsp_err     (rsp_err[1]),
    .host_rsp_credit  (rsp_credit[1]),
    .host_wdone_valid (wdone_valid[1]),
    .host_wdone_tag   (wdone_tag[1]),
    .host_wdone_err   (wdone_err[1]),
    .host_wd_start    (wd_start[1]),
    .host_wd_data     (wd_data[1]),
    .host_wd_strb     (wd_strb[1]),
    .host_wd_valid    (wd_valid[1]),
    .host_wd_last     (wd_last[1]),
    .cfg_req          (cfg_req[1]),
    .cfg_we           (cfg_we[1]),
    .cfg_addr         (cfg_addr[1]),
    .cfg_wdata        (cfg_wdata[1]),
    .cfg_ack          (cfg_ack[1]),
    .cfg_rdata        (cfg_rdata[1])
  );

  fdp_port u_port2 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[2]),
    .port_id          (3'd2),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .link_rx_data     (link2_rx_data),
    .link_rx_valid    (link2_rx_valid),
    .link_rx_ready    (link2_rx_ready),
    .link_rx_sof      (link2_rx_sof),
    .link_rx_eof      (link2_rx_eof),
    .link_rx_bytes    (link2_rx_bytes),
    .link_rx_err      (link2_rx_err),
    .link_tx_data     (link2_tx_data),
    .link_tx_valid    (link2_tx_valid),
    .link_tx_ready    (link2_tx_ready),
    .link_tx_sof      (link2_tx_sof),
    .link_tx_eof      (link2_tx_eof),
    .link_tx_bytes    (link2_tx_bytes),
    .link_rrdy_in     (link2_rrdy_in),
    .link_rrdy_out    (link2_rrdy_out),
    .host_rd_valid    (rd_valid[2]),
    .host_rd_addr     (rd_addr[2]),
    .host_rd_len      (rd_len[2]),
    .host_rd_tag      (rd_tag[2]),
    .host_rd_credit   (rd_credit[2]),
    .host_wr_valid    (wr_valid[2]),
    .host_wr_addr     (wr_addr[2]),
    .host_wr_len      (wr_len[2]),
    .host_wr_tag      (wr_tag[2]),
    .host_wr_credit   (wr_credit[2]),
    .host_rsp_valid   (rsp_valid[2]),
    .host_rsp_data    (rsp_data[2]),
    .host_rsp_tag     (rsp_tag[2]),
    .host_rsp_last    (rsp_last[2]),
    .host_rsp_err     (rsp_err[2]),
    .host_rsp_credit  (rsp_credit[2]),
    .host_wdone_valid (wdone_valid[2]),
    .host_wdone_tag   (wdone_tag[2]),
    .host_wdone_err   (wdone_err[2]),
    .host_wd_start    (wd_start[2]),
    .host_wd_data     (wd_data[2]),
    .host_wd_strb     (wd_strb[2]),
    .host_wd_valid    (wd_valid[2]),
    .host_wd_last     (wd_last[2]),
    .cfg_req          (cfg_req[2]),
    .cfg_we           (cfg_we[2]),
    .cfg_addr         (cfg_addr[2]),
    .cfg_wdata        (cfg_wdata[2]),
    .cfg_ack          (cfg_ack[2]),
    .cfg_rdata        (cfg_rdata[2])
  );

  fdp_port u_port3 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[3]),
    .port_id          (3'd3),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .link_rx_data     (link3_rx_data),
    .link_rx_valid    (link3_rx_valid),
    .link_rx_ready    (link3_rx_ready),
    .link_rx_sof      (link3_rx_sof),
    .link_rx_eof      (link3_rx_eof),
    .link_rx_bytes    (link3_rx_bytes),
    .link_rx_err      (link3_rx_err),
    .link_tx_data     (link3_tx_data),
    .link_tx_valid    (link3_tx_valid),
    .link_tx_ready    (link3_tx_ready),
    .link_tx_sof      (link3_tx_sof),
    .link_tx_eof      (link3_tx_eof),
    .link_tx_bytes    (link3_tx_bytes),
    .link_rrdy_in     (link3_rrdy_in),
    .link_rrdy_out    (link3_rrdy_out),
    .host_rd_valid    (rd_valid[3]),
    .host_rd_addr     (rd_addr[3]),
    .host_rd_len      (rd_len[3]),
    .host_rd_tag      (rd_tag[3]),
    .host_rd_credit   (rd_credit[3]),
    .host_wr_valid    (wr_valid[3]),
    .host_wr_addr     (wr_addr[3]),
    .host_wr_len      (wr_len[3]),
    .host_wr_tag      (wr_tag[3]),
    .host_wr_credit   (wr_credit[3]),
    .host_rsp_valid   (rsp_valid[3]),
    .host_rsp_data    (rsp_data[3]),
    .host_rsp_tag     (rsp_tag[3]),
    .host_rsp_last    (rsp_last[3]),
    .host_rsp_err     (rsp_err[3]),
    .host_rsp_credit  (rsp_credit[3]),
    .host_wdone_valid (wdone_valid[3]),
    .host_wdone_tag   (wdone_tag[3]),
    .host_wdone_err   (wdone_err[3]),
    .host_wd_start    (wd_start[3]),
    .host_wd_data     (wd_data[3]),
    .host_wd_strb     (wd_strb[3]),
    .host_wd_valid    (wd_valid[3]),
    .host_wd_last     (wd_last[3]),
    .cfg_req          (cfg_req[3]),
    .cfg_we           (cfg_we[3]),
    .cfg_addr         (cfg_addr[3]),
    .cfg_wdata        (cfg_wdata[3]),
    .cfg_ack          (cfg_ack[3]),
    .cfg_rdata        (cfg_rdata[3])
  );

  fdp_port u_port4 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[4]),
    .port_id          (3'd4),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .link_rx_data     (link4_rx_data),
    .link_rx_valid    (link4_rx_valid),
    .link_rx_ready    (link4_rx_ready),
    .link_rx_sof      (link4_rx_sof),
    .link_rx_eof      (link4_rx_eof),
    .link_rx_bytes    (link4_rx_bytes),
    .link_rx_err      (link4_rx_err),
    .link_tx_data     (link4_tx_data),
    .link_tx_valid    (link4_tx_valid),
    .link_tx_ready    (link4_tx_ready),
    .link_tx_sof      (link4_tx_sof),
    .link_tx_eof      (link4_tx_eof),
    .link_tx_bytes    (link4_tx_bytes),
    .link_rrdy_in     (link4_rrdy_in),
    .link_rrdy_out    (link4_rrdy_out),
    .host_rd_valid    (rd_valid[4]),
    .host_rd_addr     (rd_addr[4]),
    .host_rd_len      (rd_len[4]),
    .host_rd_tag      (rd_tag[4]),
    .host_rd_credit   (rd_credit[4]),
    .host_wr_valid    (wr_valid[4]),
    .host_wr_addr     (wr_addr[4]),
    .host_wr_len      (wr_len[4]),
    .host_wr_tag      (wr_tag[4]),
    .host_wr_credit   (wr_credit[4]),
    .host_rsp_valid   (rsp_valid[4]),
    .host_rsp_data    (rsp_data[4]),
    .host_rsp_tag     (rsp_tag[4]),
    .host_rsp_last    (rsp_last[4]),
    .host_rsp_err     (rsp_err[4]),
    .host_rsp_credit  (rsp_credit[4]),
    .host_wdone_valid (wdone_valid[4]),
    .host_wdone_tag   (wdone_tag[4]),
    .host_wdone_err   (wdone_err[4]),
    .host_wd_start    (wd_start[4]),
    .host_wd_data     (wd_data[4]),
    .host_wd_strb     (wd_strb[4]),
    .host_wd_valid    (wd_valid[4]),
    .host_wd_last     (wd_last[4]),
    .cfg_req          (cfg_req[4]),
    .cfg_we           (cfg_we[4]),
    .cfg_addr         (cfg_addr[4]),
    .cfg_wdata        (cfg_wdata[4]),
    .cfg_ack          (cfg_ack[4]),
    .cfg_rdata        (cfg_rdata[4])
  );

  fdp_port u_port5 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[5]),
    .port_id          (3'd5),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .link_rx_data     (link5_rx_data),
    .link_rx_valid    (link5_rx_valid),
    .link_rx_ready    (link5_rx_ready),
    .link_rx_sof      (link5_rx_sof),
    .link_rx_eof      (link5_rx_eof),
    .link_rx_bytes    (link5_rx_bytes),
    .link_rx_err      (link5_rx_err),
    .link_tx_data     (link5_tx_data),
    .link_tx_valid    (link5_tx_valid),
    .link_tx_ready    (link5_tx_ready),
    .link_tx_sof      (link5_tx_sof),
    .link_tx_eof      (link5_tx_eof),
    .link_tx_bytes    (link5_tx_bytes),
    .link_rrdy_in     (link5_rrdy_in),
    .link_rrdy_out    (link5_rrdy_out),
    .host_rd_valid    (rd_valid[5]),
    .host_rd_addr     (rd_addr[5]),
    .host_rd_len      (rd_len[5]),
    .host_rd_tag      (rd_tag[5]),
    .host_rd_credit   (rd_credit[5]),
    .host_wr_valid    (wr_valid[5]),
    .host_wr_addr     (wr_addr[5]),
    .host_wr_len      (wr_len[5]),
    .host_wr_tag      (wr_tag[5]),
    .host_wr_credit   (wr_credit[5]),
    .host_rsp_valid   (rsp_valid[5]),
    .host_rsp_data    (rsp_data[5]),
    .host_rsp_tag     (rsp_tag[5]),
    .host_rsp_last    (rsp_last[5]),
    .host_rsp_err     (rsp_err[5]),
    .host_rsp_credit  (rsp_credit[5]),
    .host_wdone_valid (wdone_valid[5]),
    .host_wdone_tag   (wdone_tag[5]),
    .host_wdone_err   (wdone_err[5]),
    .host_wd_start    (wd_start[5]),
    .host_wd_data     (wd_data[5]),
    .host_wd_strb     (wd_strb[5]),
    .host_wd_valid    (wd_valid[5]),
    .host_wd_last     (wd_last[5]),
    .cfg_req          (cfg_req[5]),
    .cfg_we           (cfg_we[5]),
    .cfg_addr         (cfg_addr[5]),
    .cfg_wdata        (cfg_wdata[5]),
    .cfg_ack          (cfg_ack[5]),
    .cfg_rdata        (cfg_rdata[5])
  );

  fdp_port u_port6 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[6]),
    .port_id          (3'd6),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .link_rx_data     (link6_rx_data),
    .link_rx_valid    (link6_rx_valid),
    .link_rx_ready    (link6_rx_ready),
    .link_rx_sof      (link6_rx_sof),
    .link_rx_eof      (link6_rx_eof),
    .link_rx_bytes    (link6_rx_bytes),
    .link_rx_err      (link6_rx_err),
    .link_tx_data     (link6_tx_data),
    .link_tx_valid    (link6_tx_valid),
    .link_tx_ready    (link6_tx_ready),
    .link_tx_sof      (link6_tx_sof),
    .link_tx_eof      (link6_tx_eof),
    .link_tx_bytes    (link6_tx_bytes),
    .link_rrdy_in     (link6_rrdy_in),
    .link_rrdy_out    (link6_rrdy_out),
    .host_rd_valid    (rd_valid[6]),
    .host_rd_addr     (rd_addr[6]),
    .host_rd_len      (rd_len[6]),
    .host_rd_tag      (rd_tag[6]),
    .host_rd_credit   (rd_credit[6]),
    .host_wr_valid    (wr_valid[6]),
    .host_wr_addr     (wr_addr[6]),
    .host_wr_len      (wr_len[6]),
    .host_wr_tag      (wr_tag[6]),
    .host_wr_credit   (wr_credit[6]),
    .host_rsp_valid   (rsp_valid[6]),
    .host_rsp_data    (rsp_data[6]),
    .host_rsp_tag     (rsp_tag[6]),
    .host_rsp_last    (rsp_last[6]),
    .host_rsp_err     (rsp_err[6]),
    .host_rsp_credit  (rsp_credit[6]),
    .host_wdone_valid (wdone_valid[6]),
    .host_wdone_tag   (wdone_tag[6]),
    .host_wdone_err   (wdone_err[6]),
    .host_wd_start    (wd_start[6]),
    .host_wd_data     (wd_data[6]),
    .host_wd_strb     (wd_strb[6]),
    .host_wd_valid    (wd_valid[6]),
    .host_wd_last     (wd_last[6]),
    .cfg_req          (cfg_req[6]),
    .cfg_we           (cfg_we[6]),
    .cfg_addr         (cfg_addr[6]),
    .cfg_wdata        (cfg_wdata[6]),
    .cfg_ack          (cfg_ack[6]),
    .cfg_rdata        (cfg_rdata[6])
  );

  fdp_port u_port7 (
    .core_clk         (core_clk),
    .core_rst_n       (port_rst_n[7]),
    .port_id          (3'd7),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .link_rx_data     (link7_rx_data),
    .link_rx_valid    (link7_rx_valid),
    .link_rx_ready    (link7_rx_ready),
    .link_rx_sof      (link7_rx_sof),
    .link_rx_eof      (link7_rx_eof),
    .link_rx_bytes    (link7_rx_bytes),
    .link_rx_err      (link7_rx_err),
    .link_tx_data     (link7_tx_data),
    .link_tx_valid    (link7_tx_valid),
    .link_tx_ready    (link7_tx_ready),
    .link_tx_sof      (link7_tx_sof),
    .link_tx_eof      (link7_tx_eof),
    .link_tx_bytes    (link7_tx_bytes),
    .link_rrdy_in     (link7_rrdy_in),
    .link_rrdy_out    (link7_rrdy_out),
    .host_rd_valid    (rd_valid[7]),
    .host_rd_addr     (rd_addr[7]),
    .host_rd_len      (rd_len[7]),
    .host_rd_tag      (rd_tag[7]),
    .host_rd_credit   (rd_credit[7]),
    .host_wr_valid    (wr_valid[7]),
    .host_wr_addr     (wr_addr[7]),
    .host_wr_len      (wr_len[7]),
    .host_wr_tag      (wr_tag[7]),
    .host_wr_credit   (wr_credit[7]),
    .host_rsp_valid   (rsp_valid[7]),
    .host_rsp_data    (rsp_data[7]),
    .host_rsp_tag     (rsp_tag[7]),
    .host_rsp_last    (rsp_last[7]),
    .host_rsp_err     (rsp_err[7]),
    .host_rsp_credit  (rsp_credit[7]),
    .host_wdone_valid (wdone_valid[7]),
    .host_wdone_tag   (wdone_tag[7]),
    .host_wdone_err   (wdone_err[7]),
    .host_wd_start    (wd_start[7]),
    .host_wd_data     (wd_data[7]),
    .host_wd_strb     (wd_strb[7]),
    .host_wd_valid    (wd_valid[7]),
    .host_wd_last     (wd_last[7]),
    .cfg_req          (cfg_req[7]),
    .cfg_we           (cfg_we[7]),
    .cfg_addr         (cfg_addr[7]),
    .cfg_wdata        (cfg_wdata[7]),
    .cfg_ack          (cfg_ack[7]),
    .cfg_rdata        (cfg_rdata[7])
  );

endmodule
