// =============================================================================
// fdp_host_arb.sv
// Host request queues and round-robin grants
// =============================================================================

module fdp_host_arb (
  input  logic                core_clk,
  input  logic                rst_n,
  // Each partition's own reset register, released in the same cycle as
  // rst_n; it resets that partition's input stage and queues, which stand
  // beside it
  input  logic [7:0]          port_rst_n,
  input  logic                scan_en,

  // Partition read requests
  input  logic [7:0]          rd_valid,
  input  logic [7:0][63:0]    rd_addr,
  input  logic [7:0][6:0]     rd_len,
  input  logic [7:0][4:0]     rd_tag,
  output logic [7:0]          rd_credit,

  // Partition write requests
  input  logic [7:0]          wr_valid,
  input  logic [7:0][63:0]    wr_addr,
  input  logic [7:0][6:0]     wr_len,
  input  logic [7:0][4:0]     wr_tag,
  output logic [7:0]          wr_credit,

  // Read issue, one cycle after the grant
  input  logic                ar_ready,
  output logic                ar_load,
  output logic [7:0]          ar_id,
  output logic [58:0]         ar_addr,
  output logic [1:0]          ar_len,

  // Write grant and W FIFO room
  input  logic                aw_ready,
  input  logic [3:0]          fifo_free,
  output logic                reserve_valid,
  output logic [1:0]          reserve_len,
  output logic [7:0]          write_start,

  // Write issue, one cycle after the grant
  output logic                aw_load,
  output logic [7:0]          aw_id,
  output logic [58:0]         aw_addr,
  output logic [1:0]          aw_len
);

  // ---------------------------------------------------------------------------
  // Quarter-point request and credit registers
  // ---------------------------------------------------------------------------

  // Request fields: address 75:12, length 11:5, tag 4:0
  logic [7:0]         stage_read_valid;
  logic [7:0][75:0]   stage_read_request;
  logic [7:0]         stage_write_valid;
  logic [7:0][75:0]   stage_write_request;
  logic [7:0]         read_grant_q;
  logic [7:0]         write_grant_q;

  for (genvar i = 0; i < 4; i++) begin : west_port
    logic        read_valid;
    logic [75:0] read_request;
    logic        write_valid;
    logic [75:0] write_request;
    logic        read_credit;
    logic        write_credit;
    logic        read_clk;
    logic        write_clk;

    fdp_clk_gate u_read_gate (
      .clk       (core_clk),
      .enable    (rd_valid[i] | ~port_rst_n[i]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    fdp_clk_gate u_write_gate (
      .clk       (core_clk),
      .enable    (wr_valid[i] | ~port_rst_n[i]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge read_clk) begin
      if (!port_rst_n[i]) begin
        read_request <= '0;
      end else begin
        read_request <= {rd_addr[i], rd_len[i], rd_tag[i]};
      end
    end

    always_ff @(posedge write_clk) begin
      if (!port_rst_n[i]) begin
        write_request <= '0;
      end else begin
        write_request <= {wr_addr[i], wr_len[i], wr_tag[i]};
      end
    end

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[i]) begin
        read_valid   <= 1'b0;
        write_valid  <= 1'b0;
        read_credit  <= 1'b0;
        write_credit <= 1'b0;
      end else begin
        read_valid   <= rd_valid[i];
        write_valid  <= wr_valid[i];
        read_credit  <= read_grant_q[i];
        write_credit <= write_grant_q[i];
      end
    end

    assign stage_read_valid[i]    = read_valid;
    assign stage_read_request[i]  = read_request;
    assign stage_write_valid[i]   = write_valid;
    assign stage_write_request[i] = write_request;
    assign rd_credit[i]           = read_credit;
    assign wr_credit[i]           = write_credit;
  end

  for (genvar i = 4; i < 8; i++) begin : east_port
    logic        read_valid;
    logic [75:0] read_request;
    logic        write_valid;
    logic [75:0] write_request;
    logic        read_credit;
    logic        write_credit;
    logic        read_clk;
    logic        write_clk;

    fdp_clk_gate u_read_gate (
      .clk       (core_clk),
      .enable    (rd_valid[i] | ~port_rst_n[i]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    fdp_clk_gate u_write_gate (
      .clk       (core_clk),
      .enable    (wr_valid[i] | ~port_rst_n[i]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge read_clk) begin
      if (!port_rst_n[i]) begin
        read_request <= '0;
      end else begin
        read_request <= {rd_addr[i], rd_len[i], rd_tag[i]};
      end
    end

    always_ff @(posedge write_clk) begin
      if (!port_rst_n[i]) begin
        write_request <= '0;
      end else begin
        write_request <= {wr_addr[i], wr_len[i], wr_tag[i]};
      end
    end

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[i]) begin
        read_valid   <= 1'b0;
        write_valid  <= 1'b0;
        read_credit  <= 1'b0;
        write_credit <= 1'b0;
      end else begin
        read_valid   <= rd_valid[i];
        write_valid  <= wr_valid[i];
        read_credit  <= read_grant_q[i];
        write_credit <= write_grant_q[i];
      end
    end

    assign stage_read_valid[i]    = read_valid;
    assign stage_read_request[i]  = read_request;
    assign stage_write_valid[i]   = write_valid;
    assign stage_write_request[i] = write_request;
    assign rd_credit[i]           = read_credit;
    assign wr_credit[i]           = write_credit;
  end

  // ---------------------------------------------------------------------------
  // Request queues
  // ---------------------------------------------------------------------------

  // Read entry fields: address 65:7 (bits 63:5), beats minus one 6:5, tag 4:0.
  // Write entry fields: address 63:5 (bits 63:5), tag 4:0. The beat count of a
  // write is kept in a register of its own at the centre, because the W FIFO
  // room check needs it in the grant cycle and the entry stays in its half.
  logic [7:0]         read_head_valid;
  logic [7:0][65:0]   read_head;
  logic [7:0]         write_head_valid;
  logic [7:0][1:0]    write_head_beats;
  logic [7:0][63:0]   write_head;
  logic [7:0]         read_grant;
  logic [7:0]         write_grant;
  logic [7:0]         read_paused;

  for (genvar p = 0; p < 8; p++) begin : queue
    logic [1:0]  read_count;
    logic [1:0]  write_count;
    logic [65:0] read_entry;
    logic [63:0] write_entry;
    logic        head_valid;
    logic [65:0] head;
    logic        tail_valid;
    logic [65:0] tail;
    logic        head_load;
    logic        head_write;
    logic        tail_write;
    logic        write_valid;
    logic [1:0]  write_beats;
    logic [63:0] write_slot;
    logic        head_clk;
    logic        tail_clk;
    logic        write_clk;

    // Beat count from the offset in the first beat and the length
    assign read_count  = 2'((7'(stage_read_request[p][16:12]) + stage_read_request[p][11:5]) >> 5);
    assign write_count = 2'((7'(stage_write_request[p][16:12]) + stage_write_request[p][11:5]) >> 5);
    assign read_entry  = {stage_read_request[p][75:17], read_count, stage_read_request[p][4:0]};
    assign write_entry = {stage_write_request[p][75:17], stage_write_request[p][4:0]};

    // Read queue of two, head always in its own register
    assign head_load  = ~head_valid | read_grant[p];
    assign head_write = head_load & (tail_valid | stage_read_valid[p]);
    assign tail_write = stage_read_valid[p] & (tail_valid ? head_load : (head_valid & ~read_grant[p]));

    fdp_clk_gate u_head_gate (
      .clk       (core_clk),
      .enable    (head_write | ~port_rst_n[p]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    fdp_clk_gate u_tail_gate (
      .clk       (core_clk),
      .enable    (tail_write | ~port_rst_n[p]),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      if (!port_rst_n[p]) begin
        head <= '0;
      end else begin
        head <= tail_valid ? tail : read_entry;
      end
    end

    always_ff @(posedge tail_clk) begin
      if (!port_rst_n[p]) begin
        tail <= '0;
      end else begin
        tail <= read_entry;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[p]) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
      end else begin
        if (head_load) begin
          head_valid <= tail_valid | stage_read_valid[p];
        end
        if (tail_valid) begin
          tail_valid <= ~head_load | stage_read_valid[p];
        end else begin
          tail_valid <= tail_write;
        end
      end
    end

    // Write queue of one
    fdp_clk_gate u_write_gate (
      .clk       (core_clk),
      .enable    (stage_write_valid[p] | ~port_rst_n[p]),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!port_rst_n[p]) begin
        write_slot  <= '0;
        write_beats <= 2'd0;
      end else begin
        write_slot  <= write_entry;
        write_beats <= write_count;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[p]) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= stage_write_valid[p] | (write_valid & ~write_grant[p]);
      end
    end

    // Read spacing
    // A port's next read is granted no sooner than five cycles per beat of
    // its last one. A partition takes a returned beat in two cycles and holds
    // seven, so the reads of one port, returned whole and in AR order, reach
    // it about as fast as it drains them and seldom stop R for the others.
    logic [4:0] read_space;
    logic       paused;

    always_ff @(posedge core_clk) begin
      if (!port_rst_n[p]) begin
        read_space <= 5'd0;
        paused     <= 1'b0;
      end else if (read_grant[p]) begin
        read_space <= {3'b0, head[6:5]} * 5'd5 + 5'd3;
        paused     <= 1'b1;
      end else if (read_space != 5'd0) begin
        read_space <= read_space - 5'd1;
      end else begin
        paused     <= 1'b0;
      end
    end

    assign read_paused[p]      = paused;
    assign read_head_valid[p]  = head_valid;
    assign read_head[p]        = head;
    assign write_head_valid[p] = write_valid;
    assign write_head_beats[p] = write_beats;
    assign write_head[p]       = write_slot;

    // Credits bound the queues, so a request never meets a full queue
    assert property (@(posedge core_clk) disable iff (!rst_n)
      ~stage_read_valid[p] | ~tail_valid | head_load);

    assert property (@(posedge core_clk) disable iff (!rst_n)
      ~stage_write_valid[p] | ~write_valid);
  end

  // ---------------------------------------------------------------------------
  // Write schedule on the gather chain
  // ---------------------------------------------------------------------------

  // A write may start once the previous one has sent its last beat, and one
  // cycle later if it comes from the same partition.
  logic [1:0]  schedule_count;
  logic        schedule_tail;
  logic [2:0]  schedule_port;
  logic [7:0]  schedule_open;

  for (genvar p = 0; p < 8; p++) begin : schedule
    assign schedule_open[p] = (schedule_count == 2'd0) & ~(schedule_tail & (schedule_port == 3'(p)));
  end

  // ---------------------------------------------------------------------------
  // Round robin
  // ---------------------------------------------------------------------------

  logic [7:0]  read_eligible;
  logic [7:0]  read_masked;
  logic [7:0]  read_pick;
  logic [7:0]  read_mask;
  logic [7:0]  write_eligible;
  logic [7:0]  write_masked;
  logic [7:0]  write_pick;
  logic [7:0]  write_mask;
  logic [7:0]  write_room;

  for (genvar p = 0; p < 8; p++) begin : room
    assign write_room[p] = fifo_free > {2'b00, write_head_beats[p]};
  end

  assign read_eligible  = read_head_valid & ~read_paused & {8{ar_ready}};
  assign read_masked    = read_eligible & read_mask;
  assign read_pick      = (|read_masked) ? read_masked : read_eligible;
  assign read_grant     = read_pick & (~read_pick + 8'd1);

  assign write_eligible = write_head_valid & write_room & schedule_open & {8{aw_ready}};
  assign write_masked   = write_eligible & write_mask;
  assign write_pick     = (|write_masked) ? write_masked : write_eligible;
  assign write_grant    = write_pick & (~write_pick + 8'd1);

  // ---------------------------------------------------------------------------
  // Grant port and write length
  // ---------------------------------------------------------------------------

  logic       read_granted;
  logic [2:0] read_port;
  logic       write_granted;
  logic [2:0] write_port;
  logic [1:0] grant_beats;

  always_comb begin
    read_port   = 3'd0;
    write_port  = 3'd0;
    grant_beats = 2'd0;
    for (int p = 0; p < 8; p++) begin
      read_port   = read_port | ({3{read_grant[p]}} & 3'(p));
      write_port  = write_port | ({3{write_grant[p]}} & 3'(p));
      grant_beats = grant_beats | ({2{write_grant[p]}} & write_head_beats[p]);
    end
  end

  assign read_granted  = |read_grant;
  assign write_granted = |write_grant;

  assign reserve_valid = write_granted;
  assign reserve_len   = grant_beats;

  // ---------------------------------------------------------------------------
  // Payload registers at the quarter points
  // ---------------------------------------------------------------------------

  // Each half takes the granted head of its own four queues in the grant
  // cycle, so only the grant travels from the centre in that cycle and the
  // queue entries never reach the centre.
  logic [65:0] west_read_selected;
  logic [65:0] east_read_selected;
  logic [63:0] west_write_selected;
  logic [63:0] east_write_selected;

  always_comb begin
    west_read_selected  = '0;
    east_read_selected  = '0;
    west_write_selected = '0;
    east_write_selected = '0;
    for (int p = 0; p < 4; p++) begin
      west_read_selected  = west_read_selected | ({66{read_grant[p]}} & read_head[p]);
      east_read_selected  = east_read_selected | ({66{read_grant[p + 4]}} & read_head[p + 4]);
      west_write_selected = west_write_selected | ({64{write_grant[p]}} & write_head[p]);
      east_write_selected = east_write_selected | ({64{write_grant[p + 4]}} & write_head[p + 4]);
    end
  end

  logic [65:0] west_read_payload;
  logic [65:0] east_read_payload;
  logic [63:0] west_write_payload;
  logic [63:0] east_write_payload;
  logic        west_read_payload_clk;
  logic        east_read_payload_clk;
  logic        west_write_payload_clk;
  logic        east_write_payload_clk;

  fdp_clk_gate u_west_read_payload_gate (
    .clk       (core_clk),
    .enable    ((|read_grant[3:0]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (west_read_payload_clk)
  );

  fdp_clk_gate u_east_read_payload_gate (
    .clk       (core_clk),
    .enable    ((|read_grant[7:4]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (east_read_payload_clk)
  );

  fdp_clk_gate u_west_write_payload_gate (
    .clk       (core_clk),
    .enable    ((|write_grant[3:0]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (west_write_payload_clk)
  );

  fdp_clk_gate u_east_write_payload_gate (
    .clk       (core_clk),
    .enable    ((|write_grant[7:4]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (east_write_payload_clk)
  );

  always_ff @(posedge west_read_payload_clk) begin
    if (!rst_n) begin
      west_read_payload <= '0;
    end else begin
      west_read_payload <= west_read_selected;
    end
  end

  always_ff @(posedge east_read_payload_clk) begin
    if (!rst_n) begin
      east_read_payload <= '0;
    end else begin
      east_read_payload <= east_read_selected;
    end
  end

  always_ff @(posedge west_write_payload_clk) begin
    if (!rst_n) begin
      west_write_payload <= '0;
    end else begin
      west_write_payload <= west_write_selected;
    end
  end

  always_ff @(posedge east_write_payload_clk) begin
    if (!rst_n) begin
      east_write_payload <= '0;
    end else begin
      east_write_payload <= east_write_selected;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue to the AXI address registers
  // ---------------------------------------------------------------------------

  // The centre keeps the port and length of each grant for one cycle and
  // selects the payload of that port's half.
  logic        read_issue;
  logic [2:0]  read_issue_port;
  logic [65:0] read_payload;
  logic        write_issue;
  logic [2:0]  write_issue_port;
  logic [1:0]  write_issue_beats;
  logic [63:0] write_payload;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_issue        <= 1'b0;
      read_issue_port   <= 3'd0;
      write_issue       <= 1'b0;
      write_issue_port  <= 3'd0;
      write_issue_beats <= 2'd0;
    end else begin
      read_issue        <= read_granted;
      read_issue_port   <= read_port;
      write_issue       <= write_granted;
      write_issue_port  <= write_port;
      write_issue_beats <= grant_beats;
    end
  end

  assign read_payload  = read_issue_port[2] ? east_read_payload : west_read_payload;
  assign write_payload = write_issue_port[2] ? east_write_payload : west_write_payload;

  assign ar_load = read_issue;
  assign ar_id   = {read_issue_port, read_payload[4:0]};
  assign ar_addr = read_payload[65:7];
  assign ar_len  = read_payload[6:5];

  assign aw_load = write_issue;
  assign aw_id   = {write_issue_port, write_payload[4:0]};
  assign aw_addr = write_payload[63:5];
  assign aw_len  = write_issue_beats;

  // ---------------------------------------------------------------------------
  // Arbiter state
  // ---------------------------------------------------------------------------

  logic read_mask_clk;
  logic write_mask_clk;

  fdp_clk_gate u_read_mask_gate (
    .clk       (core_clk),
    .enable    (read_granted | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_mask_clk)
  );

  fdp_clk_gate u_write_mask_gate (
    .clk       (core_clk),
    .enable    (write_granted | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_mask_clk)
  );

  always_ff @(posedge read_mask_clk) begin
    if (!rst_n) begin
      read_mask <= '0;
    end else begin
      read_mask <= ~((read_grant << 1) - 8'd1);
    end
  end

  always_ff @(posedge write_mask_clk) begin
    if (!rst_n) begin
      write_mask    <= '0;
      schedule_port <= 3'd0;
    end else begin
      write_mask    <= ~((write_grant << 1) - 8'd1);
      schedule_port <= write_port;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_grant_q   <= '0;
      write_grant_q  <= '0;
      schedule_count <= 2'd0;
      schedule_tail  <= 1'b0;
    end else begin
      read_grant_q  <= read_grant;
      write_grant_q <= write_grant;

      if (write_granted) begin
        schedule_count <= grant_beats;
        schedule_tail  <= 1'b1;
      end else if (schedule_count != 2'd0) begin
        schedule_count <= schedule_count - 2'd1;
      end else begin
        schedule_tail  <= 1'b0;
      end
    end
  end

  assign write_start = write_grant_q;

  // ---------------------------------------------------------------------------
  // Grant checks
  // ---------------------------------------------------------------------------

  // Work-conserving in one cycle: an eligible head is granted in any cycle
  // in which no other head of its channel is.
  for (genvar p = 0; p < 8; p++) begin : grant_check
    assert property (@(posedge core_clk) disable iff (!rst_n)
      ~read_eligible[p] || ((read_grant & ~(8'd1 << p)) != 8'd0) || read_grant[p]);

    assert property (@(posedge core_clk) disable iff (!rst_n)
      ~write_eligible[p] || ((write_grant & ~(8'd1 << p)) != 8'd0) || write_grant[p]);
  end

  assert property (@(posedge core_clk) disable iff (!rst_n)
    ((read_grant & (read_grant - 8'd1)) == 8'd0) && ((read_grant & ~read_eligible) == 8'd0));

  assert property (@(posedge core_clk) disable iff (!rst_n)
    ((write_grant & (write_grant - 8'd1)) == 8'd0) && ((write_grant & ~write_eligible) == 8'd0));

endmodule
