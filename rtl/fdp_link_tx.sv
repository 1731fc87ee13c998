// =============================================================================
// fdp_link_tx.sv
// Link transmit channel, CRC append and credit
// =============================================================================

module fdp_link_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Link transmit
  output logic [63:0]  link_tx_data,
  output logic         link_tx_valid,
  input  logic         link_tx_ready,
  output logic         link_tx_sof,
  output logic         link_tx_eof,
  output logic [2:0]   link_tx_bytes,
  input  logic         link_rrdy_in,

  // Frame ready
  input  logic         txf_valid,
  output logic         txf_ready,
  input  logic [11:0]  txf_start,
  input  logic [11:0]  txf_bytes,
  input  logic         txf_abort,
  output logic         txf_free,
  output logic [12:0]  txf_free_bytes,

  // Frame read
  output logic         txr_valid,
  input  logic         txr_ready,
  output logic [7:0]   txr_row,
  input  logic         txr_rvalid,
  input  logic [127:0] txr_rdata,

  // Events, credit and configuration
  output logic         ev_tx_frame,
  output logic         ev_tx_aborted,
  output logic [7:0]   tx_credit,
  input  logic         cfg_credit_load,
  input  logic [7:0]   cfg_credit_value
);

  localparam int DEPTH = 8;

  // ---- Frame accept --------------------------------------------------------

  // The next frame is taken once the previous one's SOF word has left the
  // word FIFO and all its words have returned, so the fetch state always
  // belongs to the frame at the head of the FIFO.
  logic        fetch_active;
  logic        frame_queued;
  logic        frame_accept;
  logic        frame_launch;
  logic        sof_pop;
  logic [8:0]  frame_words;
  logic        request_fire;
  logic        request_last;
  logic [1:0]  flight_valid;

  assign txf_ready    = !fetch_active && !frame_queued && flight_valid == 2'b00;
  assign frame_accept = txf_valid && txf_ready;
  assign frame_words  = 9'((txf_bytes + 12'd7) >> 3);

  assert property (@(posedge clk) disable iff (!rst_n) !(txf_valid && txf_start[2:0] != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      frame_queued <= 1'b0;
    end else begin
      if (frame_accept && !txf_abort) begin
        fetch_active <= 1'b1;
      end else if (request_fire && request_last) begin
        fetch_active <= 1'b0;
      end
      if (frame_accept && !txf_abort) begin
        frame_queued <= 1'b1;
      end else if (sof_pop) begin
        frame_queued <= 1'b0;
      end
    end
  end

  // ---- Read requests -------------------------------------------------------

  logic        fetch_clk;
  logic [8:0]  fetch_word;
  logic [8:0]  fetch_left;
  logic        fetch_first;
  logic [2:0]  fetch_last_bytes;
  logic [1:0]  request_words;
  logic [3:0]  occupancy;
  logic [1:0][1:0] flight_words;
  logic        space_available;

  assign request_words   = (!fetch_word[0] && fetch_left >= 9'd2) ? 2'd2 : 2'd1;
  assign request_last    = fetch_left == {7'b0, request_words};
  assign space_available = occupancy + {2'b0, flight_words[0]} + {2'b0, flight_words[1]} <= 4'(DEPTH - 2);
  assign txr_valid       = fetch_active && space_available;
  assign txr_row         = fetch_word[8:1];
  assign request_fire    = txr_valid && txr_ready;

  fdp_clk_gate u_fetch_gate (
    .clk       (clk),
    .enable    (frame_accept | request_fire | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      fetch_word       <= 9'd0;
      fetch_left       <= 9'd0;
      fetch_first      <= 1'b0;
      fetch_last_bytes <= 3'd0;
    end else if (frame_accept) begin
      fetch_word       <= txf_start[11:3];
      fetch_left       <= frame_words;
      fetch_first      <= 1'b1;
      fetch_last_bytes <= txf_bytes[2:0];
    end else begin
      fetch_word       <= fetch_word + {7'b0, request_words};
      fetch_left       <= fetch_left - {7'b0, request_words};
      fetch_first      <= 1'b0;
    end
  end

  // ---- Space release -------------------------------------------------------

  // Space is returned row by row as the reads are accepted, so the next frame
  // can fill the rows behind the reader. A read returns its words two cycles
  // after acceptance, long before a host read can write the returned space.
  // An aborted frame is never read and returns all its space at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      txf_free       <= 1'b0;
      txf_free_bytes <= 13'd0;
      ev_tx_aborted  <= 1'b0;
    end else begin
      txf_free      <= (frame_accept && txf_abort) || request_fire;
      ev_tx_aborted <= frame_accept && txf_abort;
      if (frame_accept) begin
        txf_free_bytes <= {1'b0, frame_words, 3'b000};
      end else if (request_fire) begin
        txf_free_bytes <= {8'b0, request_words, 3'b000};
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(frame_accept && request_fire));

  // ---- Reads in flight -----------------------------------------------------

  // The frame buffer returns a read exactly two cycles after accepting it.
  logic [1:0] flight_odd;
  logic [1:0] flight_sof;
  logic [1:0] flight_eof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
      flight_odd   <= 2'b00;
      flight_sof   <= 2'b00;
      flight_eof   <= 2'b00;
      flight_words[0] <= 2'd0;
      flight_words[1] <= 2'd0;
    end else begin
      flight_valid <= {flight_valid[0], request_fire};
      flight_odd   <= {flight_odd[0], fetch_word[0]};
      flight_sof   <= {flight_sof[0], request_fire && fetch_first};
      flight_eof   <= {flight_eof[0], request_fire && request_last};
      flight_words[0] <= request_fire ? request_words : 2'd0;
      flight_words[1] <= flight_words[0];
    end
  end

  // ---- Word FIFO -----------------------------------------------------------

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        pop;
  logic [1:0]  push_words;
  logic [68:0] push_first;
  logic [68:0] push_second;
  logic [68:0] entry [DEPTH];

  assign push_words = txr_rvalid ? flight_words[1] : 2'd0;

  // A pair returning alone carries the frame end on its only word.
  assign push_first  = {fetch_last_bytes,
                        flight_eof[1] && flight_words[1] == 2'd1,
                        flight_sof[1],
                        flight_odd[1] ? txr_rdata[127:64] : txr_rdata[63:0]};
  assign push_second = {fetch_last_bytes, flight_eof[1], 1'b0, txr_rdata[127:64]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        first_here;
    logic        second_here;
    logic [68:0] entry_word;

    assign first_here  = push_words != 2'd0 && write_pointer == 3'(i);
    assign second_here = push_words == 2'd2 && write_pointer + 3'd1 == 3'(i);

    fdp_clk_gate u_entry_gate (
      .clk       (clk),
      .enable    (first_here | second_here | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= second_here ? push_second : push_first;
    end

    assign entry[i] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      occupancy     <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push_words};
      read_pointer  <= read_pointer + {2'b0, pop};
      occupancy     <= occupancy + {2'b0, push_words} - {3'b0, pop};
    end
  end

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_sof;
  logic        head_eof;
  logic [2:0]  head_bytes;

  assign head_valid = occupancy != 4'd0;

  assign {head_bytes, head_eof, head_sof, head_data} = entry[read_pointer];

  // ---- CRC stage -----------------------------------------------------------

  logic        stage_valid;
  logic        stage_tail;
  logic        stage_split;
  logic        stage_free;
  logic        stage_clk;
  logic [63:0] stage_data;
  logic        stage_sof;
  logic        stage_eof;
  logic [3:0]  stage_count;
  logic [2:0]  stage_bytes;
  logic        stage_bytes_zero;
  logic [31:0] crc_state;
  logic [31:0] crc_next;
  logic        egress_fire;

  assign stage_bytes_zero = stage_bytes == 3'd0;
  assign stage_count  = {stage_bytes_zero, stage_bytes};
  assign stage_split  = stage_valid && stage_eof && !stage_tail && stage_count > 4'd4;
  assign stage_free   = !stage_valid || (egress_fire && !stage_split);
  assign pop          = head_valid && stage_free;
  assign sof_pop      = pop && head_sof;

  fdp_crc32_d64 u_crc (
    .crc_in     (head_sof ? 32'hFFFFFFFF : crc_state),
    .data       (head_data),
    .byte_count (head_eof ? {head_bytes == 3'd0, head_bytes} : 4'd8),
    .crc_out    (crc_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_tail  <= 1'b0;
    end else if (pop) begin
      stage_valid <= 1'b1;
      stage_tail  <= 1'b0;
    end else if (egress_fire) begin
      stage_valid <= stage_split;
      stage_tail  <= stage_split;
    end
  end

  fdp_clk_gate u_stage_gate (
    .clk       (clk),
    .enable    (pop | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data  <= head_data;
    stage_sof   <= head_sof;
    stage_eof   <= head_eof;
    stage_bytes <= head_bytes;
    crc_state   <= crc_next;
  end

  // ---- CRC append ----------------------------------------------------------

  // The CRC follows the last data byte, least significant byte first. With
  // more than four data bytes in the last word it spills into one more word.
  logic [31:0] crc_value;
  logic [63:0] last_lanes;
  logic [63:0] crc_head;
  logic [31:0] crc_rest;
  logic [63:0] egress_data;
  logic        egress_sof;
  logic        egress_eof;
  logic [2:0]  egress_bytes;

  assign crc_value  = ~crc_state;
  assign last_lanes = ~(64'hFFFFFFFFFFFFFFFF << {stage_count, 3'b000});
  assign crc_head   = {32'b0, crc_value} << {stage_count, 3'b000};
  assign crc_rest   = crc_value >> {4'd8 - stage_count, 3'b000};

  always_comb begin
    if (stage_tail) begin
      egress_data  = {32'b0, crc_rest};
      egress_sof   = 1'b0;
      egress_eof   = 1'b1;
      egress_bytes = 3'(stage_count - 4'd4);
    end else if (stage_eof) begin
      egress_data  = (stage_data & last_lanes) | crc_head;
      egress_sof   = stage_sof;
      egress_eof   = stage_count <= 4'd4;
      egress_bytes = 3'(stage_count + 4'd4);
    end else begin
      egress_data  = stage_data;
      egress_sof   = stage_sof;
      egress_eof   = 1'b0;
      egress_bytes = 3'd0;
    end
  end

  // ---- Egress register -----------------------------------------------------

  // link_tx_ready reaches only the load enables of the output and skid
  // registers. Everything behind them sees the registered skid state.
  logic        out_valid;
  logic        out_advance;
  logic        out_clk;
  logic        skid_valid;
  logic        skid_load;
  logic        skid_clk;
  logic [63:0] skid_data;
  logic        skid_sof;
  logic        skid_eof;
  logic [2:0]  skid_bytes;

  // A frame starts when its SOF word enters the empty egress register, with
  // the transmit credit above zero, and is counted there: the SOF is on
  // link_tx from the next cycle. Until then it waits in the CRC stage, so no
  // frame is counted ahead of its SOF on the pins.
  logic stage_launch;
  logic launch_ready;

  assign stage_launch = stage_sof && !stage_tail;
  assign launch_ready = tx_credit != 8'd0 && !out_valid;
  assign egress_fire  = stage_valid && !skid_valid && (!stage_launch || launch_ready);
  assign frame_launch = egress_fire && stage_launch;
  assign out_advance = !out_valid || link_tx_ready;
  assign skid_load   = egress_fire && !out_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_advance) begin
      out_valid  <= skid_valid || egress_fire;
      skid_valid <= 1'b0;
    end else if (egress_fire) begin
      skid_valid <= 1'b1;
    end
  end

  fdp_clk_gate u_out_gate (
    .clk       (clk),
    .enable    (out_advance | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      link_tx_sof   <= 1'b0;
      link_tx_eof   <= 1'b0;
      link_tx_bytes <= 3'd0;
    end else if (skid_valid) begin
      link_tx_data  <= skid_data;
      link_tx_sof   <= skid_sof;
      link_tx_eof   <= skid_eof;
      link_tx_bytes <= skid_bytes;
    end else begin
      link_tx_data  <= egress_data;
      link_tx_sof   <= egress_sof;
      link_tx_eof   <= egress_eof;
      link_tx_bytes <= egress_bytes;
    end
  end

  fdp_clk_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= egress_data;
    skid_sof   <= egress_sof;
    skid_eof   <= egress_eof;
    skid_bytes <= egress_bytes;
  end

  assign link_tx_valid = out_valid & rst_n;
  // The register is clear in the cycle after a reset release, so a release
  // never reaches the pin. The constraints take the reset-to-pin path as
  // false for setup on the strength of this assertion.
  assert property (@(posedge clk) $past(rst_n) | ~rst_n | ~out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_tx_frame <= 1'b0;
    end else begin
      ev_tx_frame <= out_valid && link_tx_ready && link_tx_eof;
    end
  end

  // ---- Credit --------------------------------------------------------------

  logic       rrdy_seen;
  logic       credit_change;
  logic       credit_clk;
  logic [7:0] credit_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rrdy_seen <= 1'b0;
    end else begin
      rrdy_seen <= link_rrdy_in;
    end
  end

  // A register load wins over an R_RDY or a frame start in the same cycle.
  always_comb begin
    if (cfg_credit_load) begin
      credit_next = cfg_credit_value;
    end else if (rrdy_seen && !frame_launch) begin
      credit_next = tx_credit + {7'b0, tx_credit != 8'hFF};
    end else if (frame_launch && !rrdy_seen) begin
      credit_next = tx_credit - 8'd1;
    end else begin
      credit_next = tx_credit;
    end
  end

  assign credit_change = cfg_credit_load || rrdy_seen || frame_launch;

  fdp_clk_gate u_credit_gate (
    .clk       (clk),
    .enable    (credit_change | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      tx_credit <= 8'd0;
    end else begin
      tx_credit <= credit_next;
    end
  end

endmodule
