// =============================================================================
// fdp_host_if.sv
// Host request, return and write data ports
// =============================================================================

module fdp_host_if (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Read request pins
  output logic          host_rd_valid,
  output logic [63:0]   host_rd_addr,
  output logic [6:0]    host_rd_len,
  output logic [4:0]    host_rd_tag,
  input  logic          host_rd_credit,

  // Write request pins
  output logic          host_wr_valid,
  output logic [63:0]   host_wr_addr,
  output logic [6:0]    host_wr_len,
  output logic [4:0]    host_wr_tag,
  input  logic          host_wr_credit,

  // Return pins
  input  logic          host_rsp_valid,
  input  logic [255:0]  host_rsp_data,
  input  logic [4:0]    host_rsp_tag,
  input  logic          host_rsp_last,
  input  logic          host_rsp_err,
  output logic          host_rsp_credit,

  // Write done pins
  input  logic          host_wdone_valid,
  input  logic [4:0]    host_wdone_tag,
  input  logic          host_wdone_err,

  // Write data pins
  input  logic          host_wd_start,
  output logic [255:0]  host_wd_data,
  output logic [31:0]   host_wd_strb,
  output logic          host_wd_valid,
  output logic          host_wd_last,

  // Descriptor fetches
  input  logic          rx_fetch_valid,
  input  logic [63:4]   rx_fetch_addr,
  input  logic [2:0]    rx_fetch_slot,
  output logic          rx_fetch_grant,
  input  logic          tx_fetch_valid,
  input  logic [63:4]   tx_fetch_addr,
  input  logic [2:0]    tx_fetch_slot,
  output logic          tx_fetch_grant,

  // Descriptor returns
  output logic          rx_rsp_valid,
  output logic          tx_rsp_valid,
  output logic [2:0]    desc_rsp_slot,
  output logic [63:0]   desc_rsp_word,
  output logic [15:0]   desc_rsp_len,
  output logic          desc_rsp_last,
  output logic          desc_rsp_link,
  output logic          desc_rsp_err,

  // Payload reads
  input  logic          pay_valid,
  input  logic [63:0]   pay_addr,
  input  logic [6:0]    pay_len,
  input  logic [11:0]   pay_dst,
  input  logic [2:0]    pay_frame,
  output logic          pay_grant,
  output logic          pay_err_valid,
  output logic [2:0]    pay_err_frame,

  // Transmit beat write
  output logic          txw_valid,
  input  logic          txw_ready,
  output logic [255:0]  txw_data,
  output logic [4:0]    txw_lo,
  output logic [4:0]    txw_hi,
  output logic [11:0]   txw_dst,
  output logic [2:0]    txw_frame,

  // Write requests
  input  logic          wr_valid,
  input  logic [63:0]   wr_addr,
  input  logic [6:0]    wr_len,
  input  logic [12:0]   wr_src,
  input  logic          wr_complete,
  input  logic [1:0]    wr_slot,
  output logic          wr_grant,

  // Receive stream
  output logic          wdq_valid,
  output logic [6:0]    wdq_host_addr,
  output logic [6:0]    wdq_len,
  output logic [12:0]   wdq_src,
  input  logic          wdb_valid,
  input  logic [255:0]  wdb_data,
  input  logic [31:0]   wdb_strb,
  input  logic          wdb_last,

  // Completion data
  output logic [1:0]    cpl_slot,
  input  logic [127:0]  cpl_data,

  // Write responses
  output logic          done_valid,
  output logic [1:0]    done_slot,
  output logic          done_complete,
  output logic          done_err,

  // Loop status
  output logic [1:0]    read_credits,
  output logic [5:0]    read_tags_free
);

  // ---- Return pin registers -------------------------------------------------

  logic         rsp_valid;
  logic [255:0] rsp_data;
  logic [4:0]   rsp_tag;
  logic         rsp_last;
  logic         rsp_err;
  logic         rsp_clk;

  fdp_clk_gate u_cg_rsp (
    .clk       (clk),
    .enable    (host_rsp_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= host_rsp_valid;
    end
  end

  always_ff @(posedge rsp_clk) begin
    rsp_data <= host_rsp_data;
    rsp_tag  <= host_rsp_tag;
    rsp_last <= host_rsp_last;
    rsp_err  <= host_rsp_err;
  end

  // ---- Other input pins -----------------------------------------------------

  logic       rd_credit_in;
  logic       wr_credit_in;
  logic       wdone_valid;
  logic [4:0] wdone_tag;
  logic       wdone_err;
  logic       wd_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_credit_in <= 1'b0;
      wr_credit_in <= 1'b0;
      wdone_valid  <= 1'b0;
      wd_start     <= 1'b0;
    end else begin
      rd_credit_in <= host_rd_credit;
      wr_credit_in <= host_wr_credit;
      wdone_valid  <= host_wdone_valid;
      wd_start     <= host_wd_start;
    end
  end

  always_ff @(posedge clk) begin
    wdone_tag <= host_wdone_tag;
    wdone_err <= host_wdone_err;
  end

  // ---- Read tags ------------------------------------------------------------

  logic [31:0] read_busy;
  logic [4:0]  free_tag;
  logic [1:0]  credits;
  logic [5:0]  tags_free;
  logic        read_release;

  always_comb begin
    free_tag = '0;
    for (int i = 31; i >= 0; i--) begin
      if (!read_busy[i]) begin
        free_tag = 5'(i);
      end
    end
  end

  assign read_release   = rsp_valid && rsp_last;
  assign read_credits   = credits;
  assign read_tags_free = tags_free;

  // ---- Read arbitration -----------------------------------------------------

  logic desc_room;
  logic pay_room;
  logic rx_turn;
  logic read_grant;

  // Eight tags stay free for descriptor fetches, as many as both queues hold
  // at DESC_DEPTH 4. The cap also holds every busy port to the same number of
  // payload reads outstanding, so the ports share a saturated R evenly.
  assign desc_room      = credits != 2'd0 && tags_free != 6'd0;
  assign pay_room       = credits == 2'd2 && tags_free > 6'd8;
  assign rx_fetch_grant = rx_fetch_valid && desc_room && (rx_turn || !tx_fetch_valid);
  assign tx_fetch_grant = tx_fetch_valid && desc_room && !rx_fetch_grant;
  assign pay_grant      = pay_valid && pay_room && !rx_fetch_valid && !tx_fetch_valid;
  assign read_grant     = rx_fetch_grant || tx_fetch_grant || pay_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_turn   <= 1'b1;
      credits   <= 2'd2;
      tags_free <= 6'd32;
      read_busy <= '0;
    end else begin
      if (rx_fetch_grant || tx_fetch_grant) begin
        rx_turn <= tx_fetch_grant;
      end

      credits   <= credits + 2'(rd_credit_in) - 2'(read_grant);
      tags_free <= tags_free + 6'(read_release) - 6'(read_grant);

      for (int i = 0; i < 32; i++) begin
        if (read_grant && free_tag == 5'(i)) begin
          read_busy[i] <= 1'b1;
        end else if (read_release && rsp_tag == 5'(i)) begin
          read_busy[i] <= 1'b0;
        end
      end
    end
  end

  // ---- Read request pins ----------------------------------------------------

  logic        rd_valid;
  logic [63:0] rd_addr;
  logic [6:0]  rd_len;
  logic        rd_clk;

  fdp_clk_gate u_cg_rd (
    .clk       (clk),
    .enable    (read_grant | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (rd_clk)
  );

  always_comb begin
    rd_addr = pay_addr;
    rd_len  = pay_len;
    if (rx_fetch_grant) begin
      rd_addr = {rx_fetch_addr, 4'h0};
      rd_len  = 7'd15;
    end else if (tx_fetch_grant) begin
      rd_addr = {tx_fetch_addr, 4'h0};
      rd_len  = 7'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_grant;
    end
  end

  always_ff @(posedge rd_clk) begin
    host_rd_addr <= rd_addr;
    host_rd_len  <= rd_len;
    host_rd_tag  <= free_tag;
  end

  assign host_rd_valid = rd_valid & rst_n;
  // The register is clear in the cycle after a reset release, so a release
  // never reaches the pin. The constraints take the reset-to-pin path as
  // false for setup on the strength of this assertion.
  assert property (@(posedge clk) $past(rst_n) | ~rst_n | ~rd_valid);

  // ---- Read tag contexts ----------------------------------------------------

  // A descriptor context keeps its slot in the frame field and its beat half in address bit 4
  logic        ctx_desc  [32];
  logic        ctx_tx    [32];
  logic [6:0]  ctx_addr  [32];
  logic [6:0]  ctx_len   [32];
  logic [11:0] ctx_dst   [32];
  logic [2:0]  ctx_frame [32];
  logic [1:0]  ctx_beat  [32];

  for (genvar t = 0; t < 32; t++) begin : g_read_ctx
    logic        load;
    logic        load_clk;
    logic        desc;
    logic        tx;
    logic [6:0]  addr;
    logic [6:0]  len;
    logic [11:0] dst;
    logic [2:0]  frame;

    assign load = read_grant && free_tag == 5'(t);

    fdp_clk_gate u_cg_ctx (
      .clk       (clk),
      .enable    (load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      if (!rst_n) begin
        desc <= 1'b0;
      end else begin
        desc <= !pay_grant;
      end
    end

    always_ff @(posedge load_clk) begin
      tx    <= tx_fetch_grant;
      addr  <= rd_addr[6:0];
      len   <= pay_len;
      dst   <= pay_dst;
      frame <= pay_grant ? pay_frame : (rx_fetch_grant ? rx_fetch_slot : tx_fetch_slot);
    end

    assign ctx_desc[t]  = desc;
    assign ctx_tx[t]    = tx;
    assign ctx_addr[t]  = addr;
    assign ctx_len[t]   = len;
    assign ctx_dst[t]   = dst;
    assign ctx_frame[t] = frame;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_beat[t] <= '0;
      end else if (load) begin
        ctx_beat[t] <= '0;
      end else if (rsp_valid && rsp_tag == 5'(t)) begin
        ctx_beat[t] <= ctx_beat[t] + 2'd1;
      end
    end
  end

  // ---- Return decode --------------------------------------------------------

  logic        beat_desc;
  logic        beat_pay;
  logic [6:0]  beat_addr;
  logic [6:0]  beat_len;
  logic [11:0] beat_dst;
  logic [2:0]  beat_frame;
  logic [1:0]  beat_index;

  assign beat_desc  = rsp_valid && ctx_desc[rsp_tag];
  assign beat_pay   = rsp_valid && !ctx_desc[rsp_tag];
  assign beat_addr  = ctx_addr[rsp_tag];
  assign beat_len   = ctx_len[rsp_tag];
  assign beat_dst   = ctx_dst[rsp_tag];
  assign beat_frame = ctx_frame[rsp_tag];
  assign beat_index = ctx_beat[rsp_tag];

  assign rx_rsp_valid  = beat_desc && !ctx_tx[rsp_tag];
  assign tx_rsp_valid  = beat_desc && ctx_tx[rsp_tag];
  assign desc_rsp_slot = beat_frame;
  assign desc_rsp_word = beat_addr[4] ? rsp_data[191:128] : rsp_data[63:0];
  assign desc_rsp_len  = beat_addr[4] ? rsp_data[207:192] : rsp_data[79:64];
  assign desc_rsp_last = beat_addr[4] ? rsp_data[254] : rsp_data[126];
  assign desc_rsp_link = beat_addr[4] ? rsp_data[255] : rsp_data[127];
  assign desc_rsp_err  = rsp_err;

  assign pay_err_valid = beat_pay && rsp_err;
  assign pay_err_frame = beat_frame;

  // ---- Staging --------------------------------------------------------------

  // Six entries and the output register hold the seven beats that the return credits allow.
  // The data is written as the beat arrives and the byte range one cycle later.
  localparam int         ENTRIES    = 6;
  localparam logic [2:0] LAST_ENTRY = 3'(ENTRIES - 1);

  logic [255:0] stage_data  [ENTRIES];
  logic [4:0]   stage_lo    [ENTRIES];
  logic [4:0]   stage_hi    [ENTRIES];
  logic [11:0]  stage_dst   [ENTRIES];
  logic [2:0]   stage_frame [ENTRIES];
  logic [4:0]   stage_tag   [ENTRIES];
  logic [2:0]   stage_shift [ENTRIES];
  logic         stage_save  [ENTRIES];
  logic         stage_extra [ENTRIES];
  logic [4:0]   stage_end   [ENTRIES];
  logic [ENTRIES-1:0] stage_valid;
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;

  // Byte range stage
  logic         range_valid;
  logic [2:0]   range_ptr;
  logic [4:0]   range_tag;
  logic [6:0]   range_addr;
  logic [6:0]   range_len;
  logic [11:0]  range_dst;
  logic [2:0]   range_frame;
  logic [1:0]   range_index;
  logic         range_clk;

  fdp_clk_gate u_cg_range (
    .clk       (clk),
    .enable    (beat_pay | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (range_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else begin
      range_valid <= beat_pay;
    end
  end

  always_ff @(posedge range_clk) begin
    range_ptr   <= write_ptr;
    range_tag   <= rsp_tag;
    range_addr  <= beat_addr;
    range_len   <= beat_len;
    range_dst   <= beat_dst;
    range_frame <= beat_frame;
    range_index <= beat_index;
  end

  logic [6:0]  end_byte;
  logic [1:0]  line;
  logic [4:0]  range_lo;
  logic [4:0]  range_hi;
  logic [6:0]  dst_offset;
  logic [11:0] range_start;

  assign end_byte    = range_addr + range_len;
  assign line        = range_addr[6:5] + range_index;
  assign range_lo    = range_index == 2'd0 ? range_addr[4:0] : 5'd0;
  assign range_hi    = line == end_byte[6:5] ? end_byte[4:0] : 5'd31;
  assign dst_offset  = range_index == 2'd0 ? 7'd0 : {line, 5'd0} - range_addr;
  assign range_start = range_dst + 12'(dst_offset);

  // ---- Tail carry -----------------------------------------------------------

  // Beats of one read meet inside a transmit word whenever the buffer address
  // and the host address differ in bits 2:0. The bytes of that word from the
  // earlier beat (the tail) are kept by read tag and sent at the head of the
  // next beat of the same tag, so the word is written whole instead of merged
  // twice. A read carries only if its first beat keeps a byte of its own.
  // When the last beat cannot take the tail and still fit in 32 bytes, its
  // own tail goes out as one extra write behind it, which the transmit DMA
  // counts from the same rule.
  logic        range_first;
  logic        range_last;
  logic [2:0]  range_delta;
  logic        range_carry;
  logic        range_extra;
  logic [4:0]  carry_hi;
  logic [11:0] carry_start;
  logic [2:0]  carry_shift;
  logic        carry_save;

  assign range_first = range_index == 2'd0;
  assign range_last  = line == end_byte[6:5];
  assign range_delta = range_dst[2:0] - range_addr[2:0];
  assign range_carry = range_delta != 3'd0
                    && end_byte[6:5] != range_addr[6:5]
                    && {1'b0, range_addr[4:0]} + {3'b0, range_delta} <= 6'd31;
  assign range_extra = range_carry && range_last
                    && {1'b0, end_byte[4:0]} + {3'b0, range_delta} > 6'd31;
  assign carry_save  = range_carry && (!range_last || range_extra);

  // A carrying first beat stops at a word boundary, and later beats start at
  // one, with the tail bytes ahead of their own.
  always_comb begin
    carry_hi    = range_hi;
    carry_start = range_start;
    carry_shift = 3'd7;
    if (range_carry && range_first) begin
      carry_hi = range_hi - {2'b0, range_delta};
    end else if (range_carry) begin
      carry_start = {range_start[11:3], 3'b000};
      carry_shift = ~range_delta;
      if (range_last && !range_extra) begin
        carry_hi = range_hi + {2'b0, range_delta};
      end else begin
        carry_hi = 5'd31;
      end
    end
  end

  // Output register
  logic         out_valid;
  logic         out_free;
  logic         out_load;
  logic         extra_pending;
  logic         extra_load;
  logic         out_clk;

  assign out_free   = !out_valid || txw_ready;
  assign out_load   = stage_valid[read_ptr] && !extra_pending && out_free;
  assign extra_load = extra_pending && out_free;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_stage
    logic         data_load;
    logic         range_load;
    logic         data_clk;
    logic         range_entry_clk;
    logic [255:0] data;
    logic [4:0]   lo;
    logic [4:0]   hi;
    logic [11:0]  dst;
    logic [2:0]   frame;
    logic [4:0]   tag;
    logic [2:0]   shift;
    logic         save;
    logic         extra;
    logic [4:0]   last_byte;

    assign data_load  = beat_pay && write_ptr == 3'(e);
    assign range_load = range_valid && range_ptr == 3'(e);

    fdp_clk_gate u_cg_data (
      .clk       (clk),
      .enable    (data_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    fdp_clk_gate u_cg_range (
      .clk       (clk),
      .enable    (range_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (range_entry_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= rsp_data;
    end

    always_ff @(posedge range_entry_clk) begin
      lo        <= range_lo;
      hi        <= carry_hi;
      dst       <= carry_start;
      frame     <= range_frame;
      tag       <= range_tag;
      shift     <= carry_shift;
      save      <= carry_save;
      extra     <= range_extra;
      last_byte <= range_hi;
    end

    assign stage_data[e]  = data;
    assign stage_lo[e]    = lo;
    assign stage_hi[e]    = hi;
    assign stage_dst[e]   = dst;
    assign stage_frame[e] = frame;
    assign stage_tag[e]   = tag;
    assign stage_shift[e] = shift;
    assign stage_save[e]  = save;
    assign stage_extra[e] = extra;
    assign stage_end[e]   = last_byte;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[e] <= 1'b0;
      end else if (range_load) begin
        stage_valid[e] <= 1'b1;
      end else if (out_load && read_ptr == 3'(e)) begin
        stage_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (beat_pay) begin
        write_ptr <= write_ptr == LAST_ENTRY ? 3'd0 : write_ptr + 3'd1;
      end

      if (out_load) begin
        read_ptr <= read_ptr == LAST_ENTRY ? 3'd0 : read_ptr + 3'd1;
      end
    end
  end

  fdp_clk_gate u_cg_out (
    .clk       (clk),
    .enable    (out_load | extra_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load || extra_load) begin
      out_valid <= 1'b1;
    end else if (txw_ready) begin
      out_valid <= 1'b0;
    end
  end

  // ---- Extra write ----------------------------------------------------------

  logic        extra_clk;
  logic [4:0]  extra_tag;
  logic [4:0]  extra_lo;
  logic [4:0]  extra_hi;
  logic [11:0] extra_dst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_pending <= 1'b0;
    end else if (out_load) begin
      extra_pending <= stage_extra[read_ptr];
    end else if (extra_load) begin
      extra_pending <= 1'b0;
    end
  end

  fdp_clk_gate u_cg_extra (
    .clk       (clk),
    .enable    ((out_load && stage_extra[read_ptr]) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (extra_clk)
  );

  // The extra write holds the last 32 - lo bytes of the last beat, where
  // lo is 25 plus the shift of its main write.
  always_ff @(posedge extra_clk) begin
    extra_tag <= stage_tag[read_ptr];
    extra_lo  <= 5'd25 + {2'b0, stage_shift[read_ptr]};
    extra_hi  <= stage_end[read_ptr];
    extra_dst <= stage_dst[read_ptr] + 12'd32;
  end

  // ---- Tails ----------------------------------------------------------------

  logic [55:0] tail_data [32];
  logic [4:0]  tail_tag;
  logic [55:0] tail_read;

  for (genvar t = 0; t < 32; t++) begin : g_tail
    logic        tail_load;
    logic        tail_clk;
    logic [55:0] tail;

    assign tail_load = out_load && stage_save[read_ptr] && stage_tag[read_ptr] == 5'(t);

    fdp_clk_gate u_cg_tail (
      .clk       (clk),
      .enable    (tail_load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail <= stage_data[read_ptr][255:200];
    end

    assign tail_data[t] = tail;
  end

  assign tail_tag  = extra_pending ? extra_tag : stage_tag[read_ptr];
  assign tail_read = tail_data[tail_tag];

  // ---- Beat shift -----------------------------------------------------------

  // The tail sits below the beat, and the pair moves down by 7 bytes less
  // the tail length, so a beat without a tail goes out unchanged.
  logic [311:0] carry_pair;
  logic [279:0] pair_by_4;
  logic [263:0] pair_by_2;
  logic [255:0] pair_by_1;

  assign carry_pair = {stage_data[read_ptr], tail_read};
  assign pair_by_4  = stage_shift[read_ptr][2] ? carry_pair[311:32] : carry_pair[279:0];
  assign pair_by_2  = stage_shift[read_ptr][1] ? pair_by_4[279:16]  : pair_by_4[263:0];
  assign pair_by_1  = stage_shift[read_ptr][0] ? pair_by_2[263:8]   : pair_by_2[255:0];

  always_ff @(posedge out_clk) begin
    if (extra_load) begin
      txw_data <= {tail_read, 200'd0};
      txw_lo   <= extra_lo;
      txw_hi   <= extra_hi;
      txw_dst  <= extra_dst;
    end else begin
      txw_data  <= pair_by_1;
      txw_lo    <= stage_lo[read_ptr];
      txw_hi    <= stage_hi[read_ptr];
      txw_dst   <= stage_dst[read_ptr];
      txw_frame <= stage_frame[read_ptr];
    end
  end

  assign txw_valid = out_valid;

  // ---- Return credits -------------------------------------------------------

  // A descriptor beat and a drained beat can free two credits in one cycle
  logic [2:0] credit_owed;
  logic [2:0] credit_total;
  logic       credit_pulse;

  // A last beat with an extra write returns its credit when the extra goes
  assign credit_total = credit_owed + 3'(beat_desc) + 3'(txw_valid && txw_ready && !extra_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed  <= '0;
      credit_pulse <= 1'b0;
    end else begin
      credit_owed  <= credit_total - 3'(credit_total != 3'd0);
      credit_pulse <= credit_total != 3'd0;
    end
  end

  assign host_rsp_credit = credit_pulse & rst_n;
  assert property (@(posedge clk) $past(rst_n) | ~rst_n | ~credit_pulse);

  // ---- Write tags -----------------------------------------------------------

  // Write tags are handed out in sequence, so the oldest granted write is the
  // next one in sequence that has not started.
  logic [31:0] write_busy;
  logic [4:0]  write_seq;
  logic [4:0]  start_ptr;
  logic        write_credit;

  assign wr_grant = wr_valid && write_credit && !write_busy[write_seq];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_credit <= 1'b1;
      write_seq    <= '0;
      start_ptr    <= '0;
      write_busy   <= '0;
    end else begin
      write_credit <= (write_credit && !wr_grant) || wr_credit_in;

      if (wr_grant) begin
        write_seq <= write_seq + 5'd1;
      end

      if (wd_start) begin
        start_ptr <= start_ptr + 5'd1;
      end

      for (int i = 0; i < 32; i++) begin
        if (wr_grant && write_seq == 5'(i)) begin
          write_busy[i] <= 1'b1;
        end else if (wdone_valid && wdone_tag == 5'(i)) begin
          write_busy[i] <= 1'b0;
        end
      end
    end
  end

  // ---- Write request pins ---------------------------------------------------

  logic wr_pin_valid;
  logic wr_clk;

  fdp_clk_gate u_cg_wr (
    .clk       (clk),
    .enable    (wr_grant | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (wr_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_pin_valid <= 1'b0;
    end else begin
      wr_pin_valid <= wr_grant;
    end
  end

  always_ff @(posedge wr_clk) begin
    host_wr_addr <= wr_addr;
    host_wr_len  <= wr_len;
    host_wr_tag  <= write_seq;
  end

  assign host_wr_valid = wr_pin_valid & rst_n;
  assert property (@(posedge clk) $past(rst_n) | ~rst_n | ~wr_pin_valid);

  // ---- Write tag contexts ---------------------------------------------------

  logic        wctx_complete [32];
  logic [1:0]  wctx_slot     [32];
  logic [6:0]  wctx_addr     [32];
  logic [6:0]  wctx_len      [32];
  logic [12:0] wctx_src      [32];

  for (genvar t = 0; t < 32; t++) begin : g_write_ctx
    logic        load;
    logic        load_clk;
    logic        complete;
    logic [1:0]  slot;
    logic [6:0]  addr;
    logic [6:0]  len;
    logic [12:0] src;

    assign load = wr_grant && write_seq == 5'(t);

    fdp_clk_gate u_cg_wctx (
      .clk       (clk),
      .enable    (load | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      if (!rst_n) begin
        complete <= 1'b0;
      end else begin
        complete <= wr_complete;
      end
    end

    always_ff @(posedge load_clk) begin
      slot <= wr_slot;
      addr <= wr_addr[6:0];
      len  <= wr_len;
      src  <= wr_src;
    end

    assign wctx_complete[t] = complete;
    assign wctx_slot[t]     = slot;
    assign wctx_addr[t]     = addr;
    assign wctx_len[t]      = len;
    assign wctx_src[t]      = src;
  end

  // ---- Write start ----------------------------------------------------------

  assign wdq_valid     = wd_start && !wctx_complete[start_ptr];
  assign wdq_host_addr = wctx_addr[start_ptr];
  assign wdq_len       = wctx_len[start_ptr];
  assign wdq_src       = wctx_src[start_ptr];

  // Completion beats follow the stream's read latency of three cycles
  logic [2:0] cpl_valid;
  logic [2:0][1:0] cpl_slot_pipe;
  logic [2:0] cpl_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= '0;
    end else begin
      cpl_valid <= {cpl_valid[1:0], wd_start && wctx_complete[start_ptr]};
    end
  end

  always_ff @(posedge clk) begin
    cpl_slot_pipe[0] <= wctx_slot[start_ptr];
    cpl_slot_pipe[1] <= cpl_slot_pipe[0];
    cpl_slot_pipe[2] <= cpl_slot_pipe[1];
    cpl_half         <= {cpl_half[1:0], wctx_addr[start_ptr][4]};
  end

  assign cpl_slot = cpl_slot_pipe[2];

  // ---- Write data pins ------------------------------------------------------

  logic [255:0] cpl_beat;
  logic [31:0]  cpl_strb;
  logic         wd_valid;

  assign cpl_beat = !cpl_valid[2] ? 256'd0 : (cpl_half[2] ? {cpl_data, 128'd0} : {128'd0, cpl_data});
  assign cpl_strb = !cpl_valid[2] ? 32'd0 : (cpl_half[2] ? 32'hFFFF_0000 : 32'h0000_FFFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_valid     <= 1'b0;
      host_wd_last <= 1'b0;
      host_wd_data <= '0;
      host_wd_strb <= '0;
    end else begin
      wd_valid     <= wdb_valid || cpl_valid[2];
      host_wd_last <= (wdb_valid && wdb_last) || cpl_valid[2];
      host_wd_data <= wdb_data | cpl_beat;
      host_wd_strb <= wdb_strb | cpl_strb;
    end
  end

  assign host_wd_valid = wd_valid & rst_n;
  assert property (@(posedge clk) $past(rst_n) | ~rst_n | ~wd_valid);

  // ---- Write responses ------------------------------------------------------

  assign done_valid    = wdone_valid;
  assign done_slot     = wctx_slot[wdone_tag];
  assign done_complete = wctx_complete[wdone_tag];
  assign done_err      = wdone_err;

  // ---- Checks ---------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !read_grant || (read_busy[free_tag] == 1'b0));

  assert property (@(posedge clk) disable iff (!rst_n) !rsp_valid || read_busy[rsp_tag]);

  assert property (@(posedge clk) disable iff (!rst_n) !beat_pay || !stage_valid[write_ptr]);

  assert property (@(posedge clk) disable iff (!rst_n) !txw_valid || txw_lo <= txw_hi);

  assert property (@(posedge clk) disable iff (!rst_n) !wdb_valid || !cpl_valid[2]);

  assert property (@(posedge clk) disable iff (!rst_n) !wdone_valid || write_busy[wdone_tag]);

endmodule
