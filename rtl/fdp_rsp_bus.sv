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

  // Tag table: the outstanding bits of the input register's and the skid's
  // IDs after the releases of earlier cycles
  output logic [1:0][7:0]     lookup_id,
  input  logic [1:0]          lookup_known,
  output logic                clear_valid,
  output logic [7:0]          clear_id,
  output logic                drop_valid,
  output logic                head_valid,
  output logic [7:0]          head_id,
  output logic                head_known,

  // Partition return
  output logic [7:0]          rsp_valid,
  output logic [7:0][255:0]   rsp_data,
  output logic [7:0][4:0]     rsp_tag,
  output logic [7:0]          rsp_last,
  output logic [7:0]          rsp_err,
  input  logic [7:0]          rsp_credit
);

  // ---------------------------------------------------------------------------
  // Input register, skid and head register
  // ---------------------------------------------------------------------------

  // Beat fields: ID 265:258, data 257:2, error 1, last 0
  logic         ready_q;
  logic         input_valid;
  logic [265:0] input_beat;
  logic         skid_valid;
  logic [265:0] skid_beat;
  logic         skid_load;
  logic         front_valid;
  logic [265:0] front_beat;
  logic         front_known;
  logic         pop;
  logic         pop_input;
  logic         pop_skid;
  logic         input_valid_next;
  logic         skid_valid_next;
  logic         input_clk;
  logic         skid_clk;
  logic [265:0] head_beat;
  logic         head_pop;
  logic         head_clk;

  // The front beat is the skid's, or else the input register's. It moves to
  // the head register (pop, below) when that is empty or its beat surely
  // leaves in this cycle.
  assign front_valid = skid_valid | input_valid;
  assign front_beat  = skid_valid ? skid_beat : input_beat;
  assign pop_input   = pop & ~skid_valid;
  assign pop_skid    = pop & skid_valid;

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

  // The skid copies every beat that the input register holds while ready is
  // high, when it holds no beat of its own; skid_valid keeps the copy only if
  // the beat is not taken. So no clock gate enable waits for the ID lookup.
  fdp_clk_gate u_skid_gate (
    .clk       (core_clk),
    .enable    ((ready_q & input_valid) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  fdp_clk_gate u_head_gate (
    .clk       (core_clk),
    .enable    (pop | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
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

  // The ID check reads the table for the input register's ID and the skid's
  // from those registers, and takes out the head beat's own release, so the
  // head register's known flag is the table bit of its ID in the cycle that
  // it holds the beat. The front beat moves up only when a known head beat
  // goes or is held in the same cycle (pop, below), so a known RLAST head beat
  // then surely releases its ID, and the check waits on no credit. A known
  // head beat that waits keeps its flag: only its own RLAST beat, as it goes
  // or is held, clears its ID, and an unknown head beat is dropped at once.
  logic head_release;

  assign lookup_id[0] = input_beat[265:258];
  assign lookup_id[1] = skid_beat[265:258];
  assign head_release = head_valid & head_known & head_beat[0];
  assign front_known  = (skid_valid ? lookup_known[1] : lookup_known[0]) &
                        ~(head_release & (head_beat[265:258] == front_beat[265:258]));

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_beat  <= '0;
      head_known <= 1'b0;
    end else begin
      head_beat  <= front_beat;
      head_known <= front_known;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid  <= 1'b0;
      head_valid  <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      skid_valid  <= skid_valid_next;
      head_valid  <= pop | (head_valid & ~head_pop);
      ready_q     <= ~(input_valid_next & skid_valid_next);
    end
  end

  assign m_axi_rready = ready_q & rst_n;
  // The register is clear in the cycle after a reset release, so a release
  // never reaches the pin. The constraints take the reset-to-pin path as
  // false for setup on the strength of this assertion.
  assert property (@(posedge core_clk) $past(rst_n) | ~rst_n | ~ready_q);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~(ready_q & input_valid & skid_valid));

  // ---------------------------------------------------------------------------
  // ID check, hold entries and return credits
  // ---------------------------------------------------------------------------

  // A known head beat whose port has no return credit moves into one of 16
  // hold entries, so that the beats behind it, for other ports, go on. A held
  // beat leaves as soon as its port has a credit, the oldest first. A head
  // beat never passes an older held beat of its own port: while its port has
  // a beat held, it is held too. An entry keeps its beat from arrival until
  // it leaves, and an age matrix records which of two entries came first. An
  // RLAST beat clears its ID in the tag table as it goes or is held, so a
  // beat after RLAST is dropped as an unknown ID.
  //
  // The held beat that leaves is picked one cycle ahead: the pick takes its
  // port's credit and frees its entry, and in the next cycle the registered
  // one-hot pick selects its beat into the register of its half, which the
  // head beat then leaves to it. So the 16-way select of 266 bits starts from
  // a register rather than from the credit counters. The head beat reads its
  // known flag, and its port's credit and held beats, from registers, so the
  // tag that it releases is not behind the ID lookup in the same cycle.
  localparam int HOLD = 16;

  logic [2:0]                head_port;
  logic [7:0][3:0]           credit;
  logic [7:0]                credit_return;
  logic                      head_send;
  logic                      park;
  logic                      send;
  logic [265:0]              send_beat;
  logic [265:0]              hold_out;
  logic [HOLD-1:0]           hold_valid;
  logic [265:0]              hold_beat [HOLD];
  logic [HOLD-1:0]           hold_ready;
  logic [HOLD-1:0]           hold_pick;
  logic [HOLD-1:0]           hold_take;
  logic [HOLD-1:0]           hold_older [HOLD];
  logic [HOLD-1:0][7:0]      hold_of_port;
  logic [7:0]                hold_port_busy;
  logic [7:0]                hold_port_pick;
  logic                      hold_space;
  logic [HOLD-1:0]           leave;
  logic                      leaving;
  logic [7:0]                credit_ok;
  logic [7:0]                port_held;

  // hold_older[i][j]: entry i took its beat before entry j did (read only
  // while both are valid)
  for (genvar i = 0; i < HOLD; i++) begin : hold_state
    logic [2:0]      port;
    logic [HOLD-1:0] ready_prior;

    assign port            = hold_beat[i][265:263];
    assign hold_ready[i]   = hold_valid[i] & credit_ok[port];
    assign hold_of_port[i] = {8{hold_valid[i]}} & (8'd1 << port);

    // Oldest ready entry
    for (genvar j = 0; j < HOLD; j++) begin : prior
      assign ready_prior[j] = hold_ready[j] & hold_older[j][i];
    end
    assign hold_pick[i] = hold_ready[i] & ~|ready_prior;
  end

  always_comb begin
    hold_port_busy = '0;
    hold_port_pick = '0;
    hold_out       = '0;
    for (int i = 0; i < HOLD; i++) begin
      hold_port_busy = hold_port_busy | hold_of_port[i];
      hold_port_pick = hold_port_pick | ({8{hold_pick[i]}} & hold_of_port[i]);
      hold_out       = hold_out | ({266{leave[i]}} & hold_beat[i]);
    end
  end

  // The free entry of lowest index takes a parked head beat
  always_comb begin
    hold_take = '0;
    for (int i = HOLD - 1; i >= 0; i--) begin
      if (!hold_valid[i])
        hold_take = HOLD'(1) << i;
    end
  end

  // Pick registered
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      leave   <= '0;
      leaving <= 1'b0;
    end else begin
      leave   <= hold_pick;
      leaving <= |hold_pick;
    end
  end

  assign hold_space = ~&hold_valid;

  // The head register takes the front beat when it is empty, or when its
  // beat is unknown and so dropped, or when an entry is free, so that its
  // beat goes or is held. All of these are registers, so the head
  // register's clock gate enable does not wait for the credit checks. With
  // all 16 entries full, a head beat that goes leaves the head register
  // empty for one cycle.
  assign pop = front_valid & (~head_valid | ~head_known | hold_space);

  assign head_port   = head_beat[265:263];
  assign head_id     = head_beat[265:258];
  assign head_send   = head_valid & head_known & credit_ok[head_port] &
                       ~port_held[head_port] & ~leaving;
  assign park        = head_valid & head_known & ~head_send & hold_space;
  assign drop_valid  = head_valid & ~head_known;
  assign head_pop    = head_send | park | drop_valid;
  assign send        = head_send | leaving;
  assign send_beat   = leaving ? hold_out : head_beat;
  assign clear_valid = (head_send | park) & head_beat[0];
  assign clear_id    = head_beat[265:258];

  for (genvar i = 0; i < HOLD; i++) begin : hold_entry
    logic         load;
    logic         entry_clk;
    logic [265:0] beat;

    assign load = park & hold_take[i];

    // The free entry of lowest index copies every head beat, and the entry
    // becomes valid only if the beat parks. The beat is read only while the
    // entry is valid, so it has no reset.
    fdp_clk_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (head_valid & hold_take[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat <= head_beat;
    end

    assign hold_beat[i] = beat;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        hold_valid[i] <= 1'b0;
      end else begin
        hold_valid[i] <= load | (hold_valid[i] & ~hold_pick[i]);
      end
    end

    // A new beat is younger than every entry that holds one, and an entry
    // that is not loaded keeps its order against the others
    for (genvar j = 0; j < HOLD; j++) begin : age
      if (i == j) begin : self
        assign hold_older[i][j] = 1'b0;
      end else begin : pair
        logic older;

        always_ff @(posedge core_clk) begin
          if (!rst_n) begin
            older <= 1'b0;
          end else if (park & hold_take[i]) begin
            older <= 1'b0;
          end else if (park & hold_take[j]) begin
            older <= hold_valid[i];
          end
        end

        assign hold_older[i][j] = older;
      end
    end
  end

  // A port's credit is taken by a head beat that goes, or by the pick of a
  // held beat. Each port also counts its held beats.
  for (genvar p = 0; p < 8; p++) begin : credit_count
    logic       taken;
    logic       parked;
    logic [3:0] credit_next;
    logic [4:0] held;
    logic [4:0] held_next;

    assign taken       = (head_send & (head_port == 3'(p))) | hold_port_pick[p];
    assign parked      = park & (head_port == 3'(p));
    assign credit_next = credit[p] - 4'(taken) + 4'(credit_return[p]);
    assign held_next   = held + 5'(parked) - 5'(hold_port_pick[p]);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credit[p]    <= 4'd7;
        credit_ok[p] <= 1'b1;
        held         <= 5'd0;
        port_held[p] <= 1'b0;
      end else begin
        credit[p]    <= credit_next;
        credit_ok[p] <= credit_next != 4'd0;
        held         <= held_next;
        port_held[p] <= held_next != 5'd0;
      end
    end
  end

  // A beat goes only on a credit of its port, one held beat is picked at a
  // time, a head beat never passes a held beat of its own port, and it never
  // meets a held beat on its way out
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~head_send | (credit[head_port] != 4'd0));
  assert property (@(posedge core_clk) disable iff (!rst_n)
    (hold_pick & (hold_pick - 1'b1)) == '0);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~head_send | ~hold_port_busy[head_port]);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~(head_send & leaving));
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~pop | ~head_valid | head_pop);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~(pop & head_release) | clear_valid);
  assert property (@(posedge core_clk) disable iff (!rst_n)
    (port_held == hold_port_busy) && (leaving == |leave));
  for (genvar p = 0; p < 8; p++) begin : flag_check
    assert property (@(posedge core_clk) disable iff (!rst_n)
      credit_ok[p] == (credit[p] != 4'd0));
  end
  assert property (@(posedge core_clk) disable iff (!rst_n)
    (hold_port_pick & (8'(head_send) << head_port)) == 8'd0);

  // Of two valid entries exactly one is the older, and an entry is picked
  // only when no older entry of its own port is held
  for (genvar i = 0; i < HOLD; i++) begin : order_check
    assert property (@(posedge core_clk) disable iff (!rst_n)
      ~hold_pick[i] | (credit[hold_beat[i][265:263]] != 4'd0));
    for (genvar j = 0; j < HOLD; j++) begin : pair
      if (i != j) begin : other
        assert property (@(posedge core_clk) disable iff (!rst_n)
          ~(hold_valid[i] & hold_valid[j]) | (hold_older[i][j] ^ hold_older[j][i]));
        assert property (@(posedge core_clk) disable iff (!rst_n)
          ~(hold_pick[i] & hold_valid[j] & hold_older[j][i]) |
          (hold_beat[j][265:263] != hold_beat[i][265:263]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Quarter-point registers
  // ---------------------------------------------------------------------------

  logic         west_load;
  logic         west_copy;
  logic [3:0]   west_valid;
  logic [262:0] west_beat;
  logic [3:0]   west_credit;
  logic         west_clk;
  logic         east_load;
  logic         east_copy;
  logic [3:0]   east_valid;
  logic [262:0] east_beat;
  logic [3:0]   east_credit;
  logic         east_clk;

  // The beat that goes, the head beat or the picked held beat, is loaded
  // into the register of its half from the head register or the hold
  // entries. Each half's register copies every beat of its half that could
  // go, so that its clock gate enable comes from registers only, and its
  // valid bits are set only for the beat that goes.
  assign west_load = send & ~send_beat[265];
  assign east_load = send & send_beat[265];
  assign west_copy = (head_valid | leaving) & ~send_beat[265];
  assign east_copy = (head_valid | leaving) & send_beat[265];

  fdp_clk_gate u_west_gate (
    .clk       (core_clk),
    .enable    (west_copy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  fdp_clk_gate u_east_gate (
    .clk       (core_clk),
    .enable    (east_copy | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    if (!rst_n) begin
      west_beat <= '0;
    end else begin
      west_beat <= send_beat[262:0];
    end
  end

  always_ff @(posedge east_clk) begin
    if (!rst_n) begin
      east_beat <= '0;
    end else begin
      east_beat <= send_beat[262:0];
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
        west_valid[i] <= west_load & (send_beat[264:263] == 2'(i));
        east_valid[i] <= east_load & (send_beat[264:263] == 2'(i));
      end
      west_credit <= rsp_credit[3:0];
      east_credit <= rsp_credit[7:4];
    end
  end

  // Returned credits pass a second register before the counters. The send
  // decision is a cycle behind the input register, and this gives it the
  // credits that had returned when its beat arrived there, the same credit
  // loop as with the decision taken at the input register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return <= 8'd0;
    end else begin
      credit_return <= {east_credit, west_credit};
    end
  end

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
