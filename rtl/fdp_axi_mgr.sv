// =============================================================================
// fdp_axi_mgr.sv
// AXI address and response channels, idle status
// =============================================================================

module fdp_axi_mgr (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Read issue
  input  logic              ar_load,
  input  logic [7:0]        ar_id,
  input  logic [58:0]       ar_addr,
  input  logic [1:0]        ar_len,
  output logic              ar_ready,

  // Write issue
  input  logic              aw_load,
  input  logic [7:0]        aw_id,
  input  logic [58:0]       aw_addr,
  input  logic [1:0]        aw_len,
  output logic              aw_ready,

  // AXI read address
  output logic [7:0]        m_axi_arid,
  output logic [63:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,

  // AXI write address
  output logic [7:0]        m_axi_awid,
  output logic [63:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,

  // AXI write response
  input  logic [7:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,

  // Partition write done
  output logic [7:0]        wdone_valid,
  output logic [7:0][4:0]   wdone_tag,
  output logic [7:0]        wdone_err,

  // Status
  input  logic              tags_idle,
  input  logic              write_idle,
  output logic              status_idle,
  output logic              unknown_id
);

  // ---------------------------------------------------------------------------
  // AR output register and skid
  // ---------------------------------------------------------------------------

  // Request fields: ID 68:61, address 60:2 (bits 63:5), beats minus one 1:0.
  // A request arrives one cycle after its grant, so the ready seen by the
  // grant counts the request in flight. Two skid entries behind the output
  // register then keep one request a cycle moving without the AXI ready in
  // the grant's path.
  logic        ar_out_valid;
  logic [68:0] ar_out;
  logic        ar_first_valid;
  logic [68:0] ar_skid_first;
  logic        ar_second_valid;
  logic [68:0] ar_skid_second;
  logic [68:0] ar_request;
  logic        ar_transfer;
  logic        ar_out_load;
  logic        ar_first_load;
  logic        ar_second_load;
  logic        ar_out_clk;
  logic        ar_first_clk;
  logic        ar_second_clk;

  assign ar_request     = {ar_id, ar_addr, ar_len};
  assign ar_transfer    = ar_out_valid & m_axi_arready;
  assign ar_out_load    = (ar_first_valid | ar_load) & (~ar_out_valid | ar_transfer);
  assign ar_first_load  = ar_transfer ? (ar_first_valid & (ar_second_valid | ar_load)) : (ar_out_valid & ~ar_first_valid & ar_load);
  assign ar_second_load = ar_load & (ar_transfer ? ar_second_valid : (ar_first_valid & ~ar_second_valid));
  assign ar_ready       = ~ar_second_valid & ~(ar_first_valid & ar_load);

  fdp_clk_gate u_ar_out_gate (
    .clk       (core_clk),
    .enable    (ar_out_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ar_out_clk)
  );

  fdp_clk_gate u_ar_first_gate (
    .clk       (core_clk),
    .enable    (ar_first_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ar_first_clk)
  );

  fdp_clk_gate u_ar_second_gate (
    .clk       (core_clk),
    .enable    (ar_second_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (ar_second_clk)
  );

  always_ff @(posedge ar_out_clk) begin
    if (!rst_n) begin
      ar_out <= '0;
    end else begin
      ar_out <= ar_first_valid ? ar_skid_first : ar_request;
    end
  end

  always_ff @(posedge ar_first_clk) begin
    if (!rst_n) begin
      ar_skid_first <= '0;
    end else begin
      ar_skid_first <= ar_second_valid ? ar_skid_second : ar_request;
    end
  end

  always_ff @(posedge ar_second_clk) begin
    if (!rst_n) begin
      ar_skid_second <= '0;
    end else begin
      ar_skid_second <= ar_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ar_out_valid    <= 1'b0;
      ar_first_valid  <= 1'b0;
      ar_second_valid <= 1'b0;
    end else begin
      ar_out_valid    <= ar_first_valid | ar_load | (ar_out_valid & ~ar_transfer);
      ar_first_valid  <= ar_second_valid | (ar_first_valid & (ar_load | ~ar_transfer)) | (ar_out_valid & ~ar_transfer & ar_load);
      ar_second_valid <= (ar_second_valid & (ar_load | ~ar_transfer)) | (ar_first_valid & ~ar_transfer & ar_load);
    end
  end

  // The ready counts the request in flight, so a request never meets a full
  // skid
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~ar_load | ~ar_second_valid | ar_transfer);

  assign m_axi_arid    = ar_out[68:61];
  assign m_axi_araddr  = {ar_out[60:2], 5'd0};
  assign m_axi_arlen   = {6'd0, ar_out[1:0]};
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;
  assign m_axi_arvalid = ar_out_valid & rst_n;
  // The register is clear in the cycle after a reset release, so a release
  // never reaches the pin. The constraints take the reset-to-pin path as
  // false for setup on the strength of this assertion.
  assert property (@(posedge core_clk) $past(rst_n) | ~rst_n | ~ar_out_valid);

  // ---------------------------------------------------------------------------
  // AW output register and skid
  // ---------------------------------------------------------------------------

  logic        aw_out_valid;
  logic [68:0] aw_out;
  logic        aw_first_valid;
  logic [68:0] aw_skid_first;
  logic        aw_second_valid;
  logic [68:0] aw_skid_second;
  logic [68:0] aw_request;
  logic        aw_transfer;
  logic        aw_out_load;
  logic        aw_first_load;
  logic        aw_second_load;
  logic        aw_out_clk;
  logic        aw_first_clk;
  logic        aw_second_clk;

  assign aw_request     = {aw_id, aw_addr, aw_len};
  assign aw_transfer    = aw_out_valid & m_axi_awready;
  assign aw_out_load    = (aw_first_valid | aw_load) & (~aw_out_valid | aw_transfer);
  assign aw_first_load  = aw_transfer ? (aw_first_valid & (aw_second_valid | aw_load)) : (aw_out_valid & ~aw_first_valid & aw_load);
  assign aw_second_load = aw_load & (aw_transfer ? aw_second_valid : (aw_first_valid & ~aw_second_valid));
  assign aw_ready       = ~aw_second_valid & ~(aw_first_valid & aw_load);

  fdp_clk_gate u_aw_out_gate (
    .clk       (core_clk),
    .enable    (aw_out_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (aw_out_clk)
  );

  fdp_clk_gate u_aw_first_gate (
    .clk       (core_clk),
    .enable    (aw_first_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (aw_first_clk)
  );

  fdp_clk_gate u_aw_second_gate (
    .clk       (core_clk),
    .enable    (aw_second_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (aw_second_clk)
  );

  always_ff @(posedge aw_out_clk) begin
    if (!rst_n) begin
      aw_out <= '0;
    end else begin
      aw_out <= aw_first_valid ? aw_skid_first : aw_request;
    end
  end

  always_ff @(posedge aw_first_clk) begin
    if (!rst_n) begin
      aw_skid_first <= '0;
    end else begin
      aw_skid_first <= aw_second_valid ? aw_skid_second : aw_request;
    end
  end

  always_ff @(posedge aw_second_clk) begin
    if (!rst_n) begin
      aw_skid_second <= '0;
    end else begin
      aw_skid_second <= aw_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aw_out_valid    <= 1'b0;
      aw_first_valid  <= 1'b0;
      aw_second_valid <= 1'b0;
    end else begin
      aw_out_valid    <= aw_first_valid | aw_load | (aw_out_valid & ~aw_transfer);
      aw_first_valid  <= aw_second_valid | (aw_first_valid & (aw_load | ~aw_transfer)) | (aw_out_valid & ~aw_transfer & aw_load);
      aw_second_valid <= (aw_second_valid & (aw_load | ~aw_transfer)) | (aw_first_valid & ~aw_transfer & aw_load);
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~aw_load | ~aw_second_valid | aw_transfer);

  assign m_axi_awid    = aw_out[68:61];
  assign m_axi_awaddr  = {aw_out[60:2], 5'd0};
  assign m_axi_awlen   = {6'd0, aw_out[1:0]};
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;
  assign m_axi_awvalid = aw_out_valid & rst_n;
  assert property (@(posedge core_clk) $past(rst_n) | ~rst_n | ~aw_out_valid);

  // ---------------------------------------------------------------------------
  // B input register and write ID table
  // ---------------------------------------------------------------------------

  logic         bready_q;
  logic         b_valid;
  logic [7:0]   b_id;
  logic         b_err;
  logic         b_known;
  logic [255:0] write_outstanding;
  logic [8:0]   write_count;
  logic         b_clear;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid  <= 1'b0;
      b_id     <= 8'd0;
      b_err    <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid  <= m_axi_bvalid & bready_q;
      b_id     <= m_axi_bid;
      b_err    <= m_axi_bresp > 2'd1;
    end
  end

  assign m_axi_bready = bready_q & rst_n;
  assert property (@(posedge core_clk) $past(rst_n) | ~rst_n | ~bready_q);

  assign b_known = write_outstanding[b_id];
  assign b_clear = b_valid & b_known;

  // The table takes each issued write from a register beside it, so the
  // 256-way decode of the ID is not in the cycle of the payload select. Its B
  // response comes after the AW has left the output register, which is later
  // than the table bit.
  logic       table_set;
  logic [7:0] table_id;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      table_set <= 1'b0;
      table_id  <= 8'd0;
    end else begin
      table_set <= aw_load;
      table_id  <= aw_id;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_outstanding <= '0;
      write_count       <= 9'd0;
      unknown_id        <= 1'b0;
    end else begin
      if (b_clear) begin
        write_outstanding[b_id] <= 1'b0;
      end
      if (table_set) begin
        write_outstanding[table_id] <= 1'b1;
      end
      write_count <= write_count + 9'(aw_load) - 9'(b_clear);
      if (b_valid & ~b_known) begin
        unknown_id <= 1'b1;
      end
    end
  end

  // The partition reuses a write tag only after its write done
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~aw_load | (~write_outstanding[aw_id] & ~(table_set & table_id == aw_id)));

  // ---------------------------------------------------------------------------
  // Write done routing
  // ---------------------------------------------------------------------------

  logic [7:0] done_valid;
  logic [4:0] done_tag;
  logic       done_err;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_valid <= 8'd0;
      done_tag   <= 5'd0;
      done_err   <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        done_valid[p] <= b_clear & (b_id[7:5] == 3'(p));
      end
      done_tag <= b_id[4:0];
      done_err <= b_err;
    end
  end

  // ---- Quarter-point registers ----
  logic [3:0] west_done_valid;
  logic [4:0] west_done_tag;
  logic       west_done_err;
  logic [3:0] east_done_valid;
  logic [4:0] east_done_tag;
  logic       east_done_err;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_done_valid <= 4'd0;
      west_done_tag   <= 5'd0;
      west_done_err   <= 1'b0;
      east_done_valid <= 4'd0;
      east_done_tag   <= 5'd0;
      east_done_err   <= 1'b0;
    end else begin
      west_done_valid <= done_valid[3:0];
      west_done_tag   <= done_tag;
      west_done_err   <= done_err;
      east_done_valid <= done_valid[7:4];
      east_done_tag   <= done_tag;
      east_done_err   <= done_err;
    end
  end

  assign wdone_valid = {east_done_valid, west_done_valid};

  for (genvar p = 0; p < 8; p++) begin : done_broadcast
    if (p < 4) begin : west
      assign wdone_tag[p] = west_done_tag;
      assign wdone_err[p] = west_done_err;
    end else begin : east
      assign wdone_tag[p] = east_done_tag;
      assign wdone_err[p] = east_done_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle status
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= tags_idle & write_idle & (write_count == 9'd0);
    end
  end

endmodule
