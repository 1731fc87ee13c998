// =============================================================================
// fdp_mac_model.sv
// Link MAC with receive source and transmit sink
// =============================================================================

`timescale 1ns/1ps

module fdp_mac_model
  import fdp_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic [63:0] rx_data,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic        rx_sof,
  output logic        rx_eof,
  output logic [2:0]  rx_bytes,
  output logic        rx_err,

  input  logic [63:0] tx_data,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic        tx_sof,
  input  logic        tx_eof,
  input  logic [2:0]  tx_bytes,

  output logic        rrdy_in,
  input  logic        rrdy_out
);

  // ===========================================================================
  // Receive source
  // ===========================================================================

  byte unsigned frame [$];
  bit           sending     = 1'b0;
  int           word_index  = 0;
  int           word_count  = 0;
  int           error_word  = -1;
  int           stop_word   = -1;
  real          rx_words    = 0.0;
  bit           rx_paced;

  function automatic void build_frame(int kind, int length);
    int          seq;
    int          choice;
    int          body;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [31:0] crc;
    byte unsigned r_ctl;
    byte unsigned fc_type;

    seq = rx_frame_seq[PORT];
    rx_frame_seq[PORT]++;
    frame.delete();

    body = length;
    if (kind == RX_SHORT || kind == RX_LONG)
      body = length - 4;

    choice = int'(mix(PORT, seq) % 9);
    case (choice)
      0: begin r_ctl = 8'h06; fc_type = 8'h08; end
      1: begin r_ctl = 8'h01; fc_type = 8'h08; end
      2: begin r_ctl = 8'h05; fc_type = 8'h08; end
      3: begin r_ctl = 8'h07; fc_type = 8'h08; end
      4: begin r_ctl = 8'h22; fc_type = 8'h01; end
      5: begin r_ctl = 8'h23; fc_type = 8'h01; end
      6: begin r_ctl = 8'h80 | 8'(seq & 15); fc_type = 8'(mix(seq, 3)); end
      7: begin r_ctl = 8'h06; fc_type = 8'h01; end
      default: begin r_ctl = 8'h22; fc_type = 8'h08; end
    endcase

    d_id = nport_id[PORT];
    if (kind == RX_DID || kind == RX_CRC_DID || kind == RX_DID_ANY)
      d_id = d_id ^ 24'h000400;
    s_id = 24'(mix(seq, PORT + 100));

    for (int i = 0; i < body; i++)
      frame.push_back(8'(mix(PORT * 65536 + seq, i)));
    if (body > 0) frame[0] = r_ctl;
    if (body > 3) begin
      frame[1] = d_id[23:16];
      frame[2] = d_id[15:8];
      frame[3] = d_id[7:0];
    end
    if (body > 7) begin
      frame[5] = s_id[23:16];
      frame[6] = s_id[15:8];
      frame[7] = s_id[7:0];
    end
    if (body > 8) frame[8] = fc_type;
    if (body > 17) begin
      frame[16] = 8'(seq >> 8) ^ 8'(PORT << 4);
      frame[17] = 8'(seq);
    end

    crc = 32'hFFFF_FFFF;
    foreach (frame[i])
      crc = crc_step(crc, frame[i]);
    crc = ~crc;
    if (kind == RX_CRC || kind == RX_CRC_DID || kind == RX_ERR_CRC)
      crc = crc ^ 32'h0000_0100;
    for (int k = 0; k < 4; k++)
      frame.push_back(crc[8*k +: 8]);

    word_count = (frame.size() + 7) / 8;
    word_index = 0;
    error_word = (kind == RX_MAC_ERR || kind == RX_ERR_CRC) ? word_count / 2 : -1;
    stop_word  = (kind == RX_CUT) ? word_count / 2 : -1;

    case (kind)
      RX_GOOD, RX_DID_ANY: begin
        rx_count_good[PORT]++;
        for (int i = 0; i < body; i++)
          rx_expect_bytes[PORT].push_back(frame[i]);
        rx_expect_len[PORT].push_back(body);
      end
      RX_CRC, RX_CRC_DID:              rx_count_crc[PORT]++;
      RX_DID:                          rx_count_did[PORT]++;
      default:                         rx_count_disc[PORT]++;
    endcase
  endfunction

  task automatic drive_word();
    logic [63:0] word;
    int          last;
    for (int j = 0; j < 8; j++)
      word[8*j +: 8] = (8*word_index + j < frame.size()) ? frame[8*word_index + j] : 8'($urandom);
    last      = (word_index == word_count - 1);
    rx_data  <= word;
    rx_valid <= 1'b1;
    rx_sof   <= (word_index == 0);
    rx_eof   <= last;
    rx_bytes <= last ? 3'(frame.size() % 8) : 3'($urandom);
    rx_err   <= (word_index == error_word);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      sending         = 1'b0;
      rx_credit[PORT] = 3;
      rx_sent_frames[PORT] = rx_frame_seq[PORT];
      rx_valid       <= 1'b0;
      rx_sof         <= 1'b0;
      rx_eof         <= 1'b0;
      rx_err         <= 1'b0;
    end else begin
      if (rrdy_out) begin
        rx_credit[PORT]++;
        if (rx_credit[PORT] > 3)
          fail($sformatf("port %0d rrdy_out with no receive frame outstanding", PORT));
      end

      if (rx_valid && rx_ready && sending) begin
        if (word_index == word_count - 1)
          rx_link_bytes[PORT] += (frame.size() % 8 == 0) ? 8 : frame.size() % 8;
        else
          rx_link_bytes[PORT] += 8;
        word_index++;
        if (word_index == word_count || word_index == stop_word) begin
          sending = 1'b0;
          rx_sent_frames[PORT]++;
        end
      end else if (rx_valid && rx_ready && !sending) begin
        rx_valid <= 1'b0;
      end

      // With link pacing, the line fills the MAC's receive buffer and a word
      // is offered only while the buffer holds one
      rx_paced = link_words_per_cycle > 0.0;
      if (rx_paced) begin
        if (rx_valid && rx_ready)
          rx_words -= 1.0;
        rx_words += link_words_per_cycle;
        if (rx_words > real'(link_burst))
          rx_words = real'(link_burst);
      end

      if (sending && rx_paced && rx_words < 1.0) begin
        rx_valid <= 1'b0;
      end else if (sending) begin
        drive_word();
      end else if (rx_paced && rx_words < 1.0) begin
        rx_valid <= 1'b0;
        rx_sof   <= 1'b0;
        rx_eof   <= 1'b0;
        rx_err   <= 1'b0;
      end else begin
        int kind;
        int length;
        kind   = -1;
        length = 0;
        if (rx_request_kind[PORT].size() > 0) begin
          kind   = rx_request_kind[PORT][0];
          length = rx_request_len[PORT][0];
        end else if (rx_auto[PORT]) begin
          kind   = RX_GOOD;
          length = rx_auto_min[PORT] + int'($urandom % (rx_auto_max[PORT] - rx_auto_min[PORT] + 1));
        end

        if (kind == RX_STRAY) begin
          void'(rx_request_kind[PORT].pop_front());
          void'(rx_request_len[PORT].pop_front());
          rx_data  <= {$urandom, $urandom};
          rx_valid <= 1'b1;
          rx_sof   <= 1'b0;
          rx_eof   <= 1'($urandom);
          rx_bytes <= 3'($urandom);
          rx_err   <= 1'b0;
        end else if (kind >= 0 && (rx_credit[PORT] > 0 || rx_overrun[PORT])) begin
          if (rx_request_kind[PORT].size() > 0) begin
            void'(rx_request_kind[PORT].pop_front());
            void'(rx_request_len[PORT].pop_front());
          end
          rx_overrun[PORT] = 1'b0;
          rx_credit[PORT]--;
          build_frame(kind, length);
          sending = 1'b1;
          drive_word();
        end else begin
          rx_valid <= 1'b0;
          rx_sof   <= 1'b0;
          rx_eof   <= 1'b0;
          rx_err   <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Transmit sink
  // ===========================================================================

  bit           in_frame      = 1'b0;
  bit           started       = 1'b0;
  int           frame_length  = 0;
  int           byte_count    = 0;
  bit           frame_bad     = 1'b0;
  logic [31:0]  tx_crc        = 32'hFFFF_FFFF;
  byte unsigned received [$];
  longint       cycle         = 0;
  longint       rrdy_due [$];
  int           words_left    = 0;
  int           stall_left    = 0;
  real          tx_room       = 0.0;

  task automatic finish_frame();
    logic [31:0] sent_crc;
    int          body;
    body = received.size() - 4;
    if (received.size() < 28)
      fail($sformatf("port %0d tx frame %0d of %0d bytes is shorter than a header and CRC",
                     PORT, tx_received[PORT], received.size()));
    if (body != frame_length)
      fail($sformatf("port %0d tx frame %0d has %0d bytes before the CRC, expected %0d",
                     PORT, tx_received[PORT], body, frame_length));
    if (received.size() >= 4) begin
      tx_crc = 32'hFFFF_FFFF;
      for (int i = 0; i < body; i++)
        tx_crc = crc_step(tx_crc, received[i]);
      tx_crc   = ~tx_crc;
      sent_crc = {received[body + 3], received[body + 2], received[body + 1], received[body]};
      if (sent_crc != tx_crc)
        fail($sformatf("port %0d tx frame %0d CRC 0x%08h, expected 0x%08h",
                       PORT, tx_received[PORT], sent_crc, tx_crc));
    end
    for (int i = 0; i < frame_length; i++) begin
      byte unsigned expected;
      expected = tx_expect_bytes[PORT].pop_front();
      if (!frame_bad && i < body && received[i] != expected) begin
        fail($sformatf("port %0d tx frame %0d byte %0d is 0x%02h, expected 0x%02h",
                       PORT, tx_received[PORT], i, received[i], expected));
        frame_bad = 1'b1;
      end
    end
    tx_received[PORT]++;
    tx_done_at[PORT] = $realtime;
    rrdy_due.push_back(cycle + tx_rrdy_delay[PORT]);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      in_frame        = 1'b0;
      started         = 1'b0;
      rrdy_due.delete();
      stall_left      = 0;
      tx_stall_on[PORT] = 1'b0;
      tx_credit[PORT] = 0;
      tx_ready       <= 1'b0;
      rrdy_in        <= 1'b0;
    end else begin
      if (started && !tx_valid)
        fail($sformatf("port %0d tx_valid fell inside frame %0d", PORT, tx_received[PORT]));

      if (tx_valid && !started) begin
        if (!tx_sof)
          fail($sformatf("port %0d tx_valid without SOF outside a frame", PORT));
        if (tx_credit[PORT] <= 0)
          fail($sformatf("port %0d tx frame %0d started with transmit credit %0d",
                         PORT, tx_received[PORT], tx_credit[PORT]));
        if (tx_received[PORT] == tx_slow_frame[PORT] && slow_read_done[PORT] == 0.0)
          fail($sformatf("port %0d tx frame %0d started before its slow piece arrived",
                         PORT, tx_received[PORT]));
        started = 1'b1;
      end

      if (tx_valid && tx_ready) begin
        if (!in_frame) begin
          if (!tx_sof)
            fail($sformatf("port %0d tx word accepted without SOF", PORT));
          in_frame  = 1'b1;
          frame_bad = 1'b0;
          received.delete();
          tx_credit[PORT]--;
          if (tx_expect_len[PORT].size() == 0) begin
            fail($sformatf("port %0d tx frame %0d was not posted", PORT, tx_received[PORT]));
            frame_length = 0;
          end else begin
            frame_length = tx_expect_len[PORT].pop_front();
          end
          words_left = (frame_length + 4 + 7) / 8;
        end else if (tx_sof) begin
          fail($sformatf("port %0d tx SOF inside frame %0d", PORT, tx_received[PORT]));
        end
        for (int j = 0; j < 8; j++)
          if (!tx_eof || tx_bytes == 0 || j < tx_bytes)
            received.push_back(tx_data[8*j +: 8]);
        tx_link_bytes[PORT] += (!tx_eof || tx_bytes == 0) ? 8 : tx_bytes;

        // A stall asked for starts in the next cycle, with the given number
        // of words of the frame left
        words_left--;
        if (tx_stall_words[PORT] >= 0 && words_left == tx_stall_words[PORT] && !tx_eof) begin
          tx_stall_words[PORT] = -1;
          tx_stall_on[PORT]    = 1'b1;
          tx_stall_start[PORT] = $realtime;
          stall_left           = tx_stall_cycles[PORT];
        end
        if (received.size() > 2200) begin
          fail($sformatf("port %0d tx frame %0d runs past 2200 bytes without EOF", PORT, tx_received[PORT]));
          received.delete();
        end
        if (tx_eof) begin
          finish_frame();
          in_frame = 1'b0;
          started  = 1'b0;
        end
      end

      // Credit returned to the design counts at the edge that samples it
      if (rrdy_in && tx_credit[PORT] < 255)
        tx_credit[PORT]++;

      if (rrdy_in) begin
        rrdy_in <= 1'b0;
      end else if (tx_rrdy_manual[PORT] > 0) begin
        tx_rrdy_manual[PORT]--;
        tx_rrdy_at[PORT] = $realtime;
        rrdy_in <= 1'b1;
      end else if (!tx_rrdy_hold[PORT] && rrdy_due.size() > 0 && rrdy_due[0] <= cycle) begin
        void'(rrdy_due.pop_front());
        rrdy_in <= 1'b1;
      end

      if (tx_stall_on[PORT] && (stall_left > 0 || tx_stall_hold[PORT])) begin
        if (stall_left > 0)
          stall_left--;
        tx_ready <= 1'b0;
      end else begin
        if (tx_stall_on[PORT]) begin
          tx_stall_on[PORT]  = 1'b0;
          tx_stall_end[PORT] = $realtime;
        end
        if (link_words_per_cycle > 0.0) begin
          // The line empties the MAC's transmit buffer; tx_ready is high
          // while it has room for a word
          if (tx_valid && tx_ready)
            tx_room -= 1.0;
          tx_room += link_words_per_cycle;
          if (tx_room > real'(link_burst))
            tx_room = real'(link_burst);
          tx_ready <= (tx_room >= 1.0);
        end else begin
          tx_ready <= (int'($urandom % 16) < tx_ready_duty[PORT]);
        end
      end
    end
  end

endmodule
