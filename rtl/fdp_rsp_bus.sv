// =============================================================================
// fdp_rsp_bus.sv
// Read return path to the partitions
// =============================================================================

module fdp_rsp_bus (
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // AXI read data
  input  logic [7:0]          m_axi_rid,
  input  logic [255:0]        m_axi_rdata,
  input  logic [1:0]          m_axi_rresp,
  input  logic                m_axi_rlast,
  input  logic                m_axi_rvalid,
  output logic                m_axi_rready,

  // Tag table
  output logic [7:0]          lookup_id,
  input  logic                lookup_known,
  output logic                clear_valid,
  output logic [7:0]          clear_id,
  output logic                drop_valid,

  // Partition return
  output logic [7:0]          rsp_valid,
  output logic [7:0][255:0]   rsp_data,
  output logic [7:0][4:0]     rsp_tag,
  output logic [7:0]          rsp_last,
  output logic [7:0]          rsp_err,
  input  logic [7:0]          rsp_credit
);

  // ---------------------------------------------------------------------------
  // Input register and skid
  // ---------------------------------------------------------------------------

  // Beat fields: ID 265:258, data 257:2, error 1, last 0
  logic         ready_q;
  logic         input_valid;
  logic [265:0] input_beat;
  logic         skid_valid;
  logic [265:0] skid_beat;
  logic         skid_load;
  logic         head_valid;
  logic [265:0] head_beat;
  logic         pop;
  logic         pop_input;
  logic         pop_skid;
  logic         input_valid_next;
  logic         skid_valid_next;
  logic         input_clk;
  logic         skid_clk;

  assign head_valid = skid_valid | input_valid;
  assign head_beat  = skid_valid ? skid_beat : input_beat;
  assign pop_input  = pop & ~skid_valid;
  assign pop_skid   = pop & skid_valid;

  // The input register reloads whenever ready is high, so a beat it holds
  // that is not taken this cycle moves to the skid.
  assign skid_load        = ready_q & input_valid & ~pop_input;
  assign input_valid_next = ready_q ? m_axi_rvalid : (input_valid & ~pop_input);
  assign skid_valid_next  = skid_load | (skid_valid & ~pop_skid);

  fdp_clk_gate u_input_gate (
    .clk       (core_clk),
    .enable    (ready_q | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  fdp_clk_gate u_skid_gate (
    .clk       (core_clk),
    .enable    (skid_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      input_beat <= '0;
    end else begin
      input_beat <= {m_axi_rid, m_axi_rdata, m_axi_rresp > 2'd1, m_axi_rlast};
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_beat <= '0;
    end else begin
      skid_beat <= input_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid  <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      skid_valid  <= skid_valid_next;
      ready_q     <= ~(input_valid_next & skid_valid_next);
    end
  end

  assign m_axi_rready = ready_q & rst_n;
  // The register is clear in the cycle after a reset release, so a release
  // never reaches the pin. The constraints take the reset-to-pin path as
  // false for setup on the strength of this assertion.
  assert property (@(posedge core_clk) $past(rst_n) | ~rst_n | ~ready_q);

  // ---------------------------------------------------------------------------
  // ID check, hold entries and return credits
  // ---------------------------------------------------------------------------

  // A known head beat whose port has no return credit moves into one of two
  // hold entries, so that the beats behind it, for other ports, go on. A held
  // beat goes out as soon as its port has a credit, ahead of the head, the
  // oldest first. A head beat never passes an older held beat of its own port:
  // while its port has a beat held, it is held too. The entries fill from
  // entry 0 up and close up when one leaves, so they stay in arrival order. A
  // head beat whose read ID has its last beat held is a beat after RLAST and
  // is dropped, as an unknown ID is.
  localparam int HOLD = 2;

  logic [2:0]             head_port;
  logic [7:0][3:0]        credit;
  logic [7:0]             credit_return;
  logic                   head_known;
  logic                   head_send;
  logic                   park;
  logic                   send;
  logic [265:0]           send_beat;
  logic [2:0]             send_port;
  logic [HOLD-1:0]        hold_valid;
  logic [265:0]           hold_beat [HOLD];
  logic [HOLD-1:0]        hold_ready;
  logic [HOLD-1:0][7:0]   hold_of_port;
  logic [HOLD-1:0]        hold_last_id;
  logic [7:0]             hold_port_busy;
  logic                   hold_send;
  logic                   hold_pick;
  logic                   hold_space;
  logic [1:0]             hold_count;
  logic [1:0]             kept_count;

  for (genvar i = 0; i < HOLD; i++) begin : hold_state
    logic [2:0] port;

    assign port            = hold_beat[i][265:263];
    assign hold_ready[i]   = hold_valid[i] & (credit[port] != 4'd0);
    assign hold_of_port[i] = {8{hold_valid[i]}} & (8'd1 << port);
    assign hold_last_id[i] = hold_valid[i] & hold_beat[i][0] &
                             (hold_beat[i][265:258] == head_beat[265:258]);
  end

  always_comb begin
    hold_port_busy = '0;
    hold_count     = '0;
    for (int i = 0; i < HOLD; i++) begin
      hold_port_busy = hold_port_busy | hold_of_port[i];
      hold_count     = hold_count + 2'(hold_valid[i]);
    end
  end

  assign hold_send  = |hold_ready;
  assign hold_pick  = ~hold_ready[0];      // entry 0 is the older
  assign kept_count = hold_count - 2'(hold_send);
  assign hold_space = ~hold_valid[HOLD-1] | hold_send;

  assign lookup_id   = head_beat[265:258];
  assign head_port   = head_beat[265:263];
  assign head_known  = lookup_known & ~|hold_last_id;
  assign head_send   = head_valid & head_known & (credit[head_port] != 4'd0) &
                       ~hold_port_busy[head_port] & ~hold_send;
  assign park        = head_valid & head_known & ~head_send & hold_space;
  assign drop_valid  = head_valid & ~head_known;
  assign pop         = head_send | park | drop_valid;
  assign send        = head_send | hold_send;
  assign send_beat   = hold_send ? hold_beat[hold_pick] : head_beat;
  assign send_port   = send_beat[265:263];
  assign clear_valid = send & send_beat[0];
  assign clear_id    = send_beat[265:258];

  // Entry i takes the next entry's beat when an entry at or below it leaves,
  // and the head beat when it is the first free entry after that.
  for (genvar i = 0; i < HOLD; i++) begin : hold_entry
    logic         take_next;
    logic         take_head;
    logic         next_valid;
    logic [265:0] next_beat;
    logic         entry_clk;
    logic [265:0] beat;

    assign take_next = hold_send & (32'(hold_pick) <= i);
    assign take_head = park & (kept_count == 2'(i));

    if (i + 1 < HOLD) begin : inner
      assign next_valid = hold_valid[i + 1];
      assign next_beat  = hold_beat[i + 1];
    end else begin : outer
      assign next_valid = 1'b0;
      assign next_beat  = '0;
    end

    fdp_clk_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (take_next | take_head | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= take_head ? head_beat : next_beat;
      end
    end

    assign hold_beat[i] = beat;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        hold_valid[i] <= 1'b0;
      end else begin
        hold_valid[i] <= take_head | (take_next ? next_valid : hold_valid[i]);
      end
    end
  end

  for (genvar p = 0; p < 8; p++) begin : credit_count
    logic taken;

    assign taken = send & (send_port == 3'(p));

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credit[p] <= 4'd7;
      end else begin
        credit[p] <= credit[p] - 4'(taken) + 4'(credit_return[p]);
      end
    end
  end

  // A beat goes out only on a credit of its port, the held entries stay in
  // arrival order from entry 0 up, and a head beat never passes a held beat
  // of its own port.
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~send | (credit[send_port] != 4'd0));
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ((hold_valid + 2'd1) & hold_valid) == 2'd0);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~head_send | ~hold_port_busy[head_port]);

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------

  logic         issue_valid;
  logic [265:0] issue_beat;
  logic         issue_clk;

  fdp_clk_gate u_issue_gate (
    .clk       (core_clk),
    .enable    (send | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_beat <= '0;
    end else begin
      issue_beat <= send_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= send;
    end
  end

  // ---------------------------------------------------------------------------
  // Quarter-point registers
  // ---------------------------------------------------------------------------

  logic         west_load;
  logic [3:0]   west_valid;
  logic [262:0] west_beat;
  logic [3:0]   west_credit;
  logic         west_clk;
  logic         east_load;
  logic [3:0]   east_valid;
  logic [262:0] east_beat;
  logic [3:0]   east_credit;
  logic         east_clk;

  assign west_load = issue_valid & ~issue_beat[265];
  assign east_load = issue_valid & issue_beat[265];

  fdp_clk_gate u_west_gate (
    .clk       (core_clk),
    .enable    (west_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  fdp_clk_gate u_east_gate (
    .clk       (core_clk),
    .enable    (east_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      west_beat <= '0;
    end else begin
      west_beat <= issue_beat[262:0];
    end
  end

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      east_beat <= '0;
    end else begin
      east_beat <= issue_beat[262:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_valid  <= 4'd0;
      east_valid  <= 4'd0;
      west_credit <= 4'd0;
      east_credit <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        west_valid[i] <= west_load & (issue_beat[264:263] == 2'(i));
        east_valid[i] <= east_load & (issue_beat[264:263] == 2'(i));
      end
      west_credit <= rsp_credit[3:0];
      east_credit <= rsp_credit[7:4];
    end
  end

  assign credit_return = {east_credit, west_credit};

  // ---- Broadcast ----
  for (genvar p = 0; p < 8; p++) begin : broadcast
    if (p < 4) begin : west
      assign rsp_valid[p] = west_valid[p];
      assign rsp_tag[p]   = west_beat[262:258];
      assign rsp_data[p]  = west_beat[257:2];
      assign rsp_err[p]   = west_beat[1];
      assign rsp_last[p]  = west_beat[0];
    end else begin : east
      assign rsp_valid[p] = east_valid[p - 4];
      assign rsp_tag[p]   = east_beat[262:258];
      assign rsp_data[p]  = east_beat[257:2];
      assign rsp_err[p]   = east_beat[1];
      assign rsp_last[p]  = east_beat[0];
    end
  end

  // A partition never returns more credits than it was given
  for (genvar p = 0; p < 8; p++) begin : credit_check
    assert property (@(posedge core_clk) disable iff (!rst_n)
      credit[p] <= 4'd7);
  end

endmodule
