// =============================================================================
// fdp_tb_pkg.sv
// Shared testbench state, host memory and frame helpers
// =============================================================================

`timescale 1ns/1ps

package fdp_tb_pkg;

  // ===========================================================================
  // Host memory
  // ===========================================================================

  // Host memory is 16 MB at a base above 4 GB, so the upper address bits of
  // every request are exercised. Regions by offset: rx and tx descriptor
  // chains below 8 MB (512 KB per chain), rx buffers from 8 MB, tx buffers
  // from 12 MB (512 KB per port).
  localparam longint unsigned MEM_BASE   = 64'h0000_00A5_5000_0000;
  localparam int              MEM_WORDS  = 1 << 19;
  localparam int              MEM_PAGES  = 4096;
  localparam longint unsigned RXBUF_BASE = 64'h0080_0000;
  localparam longint unsigned TXBUF_BASE = 64'h00C0_0000;
  localparam longint unsigned AREA_BYTES = 64'h0008_0000;

  logic [255:0] mem [MEM_WORDS];
  bit           page_mapped [MEM_PAGES];
  bit           granule_posted [MEM_WORDS];

  // Error and latency injection, keyed by 32-byte granule index
  int           read_error_count  [int];
  int           write_error_count [int];
  int           read_extra_ns     [int];
  int           read_extra_port   [int];
  real          slow_read_done    [8];

  // R data of a port's payload or descriptor reads is held while set
  bit           hold_payload_reads [8];
  bit           hold_desc_reads    [8];

  // Memory behaviour. With axi_pauses (the default, and every run of the
  // bench) the memory adds 0 to 47 ns to each interleaved read, withholds R
  // in one cycle of 32 and drops AR, AW and W ready in one of 32; the
  // plusarg +axi_pauses=0 turns these off for a measurement at exactly the
  // read latency.
  bit           axi_pauses        = 1'b1;
  int           ready_pause_max   = 0;
  int           read_latency_ns   = 500;
  int           write_latency_min = 40;
  int           write_latency_max = 120;
  int           read_candidates   = 64;

  // Order of read returns (+rd_order): 0 interleave, a beat at a time from a
  // random due read (the default); 1 whole, each read's beats on consecutive
  // cycles, reads in AR order, 500 ns after AR with no spread; 2
  // whole_random, each read's beats on consecutive cycles, the read picked at
  // random among the due ones; 3 port_runs, each read's beats on consecutive
  // cycles, the oldest due read of the port (ARID 7:5) of the read just
  // finished, and otherwise the oldest due read
  localparam int RD_INTERLEAVE    = 0;
  localparam int RD_WHOLE         = 1;
  localparam int RD_WHOLE_RANDOM  = 2;
  localparam int RD_PORT_RUNS     = 3;
  int           rd_order          = RD_INTERLEAVE;
  int           stray_b_request   = 0;
  int           stray_r_request   = 0;
  // After this many more payload RLAST beats, the memory sends one more beat
  // with the ID of the last of them, a beat after RLAST
  int           repeat_last_after = 0;
  int           repeat_last_id    = -1;

  // Channel activity for the workload report
  longint       count_cycles      = 0;
  longint       count_r_beats     = 0;
  real          read_latency_sum  = 0.0;
  longint       read_latency_count = 0;
  real          read_latency_max  = 0.0;
  longint       count_r_held      = 0;
  longint       count_w_beats     = 0;
  longint       count_w_held      = 0;
  longint       count_ar          = 0;
  longint       count_aw          = 0;

  // Back-to-back write pairs seen on W, indexed by first and second port
  int           w_pair_count [8][8];

  // ===========================================================================
  // Error reporting
  // ===========================================================================

  int    error_count = 0;
  string first_error = "";

  // Kept short because every call site is expanded in place
  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("BENCH FAIL t=%0.3f ns %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Memory access
  // ===========================================================================

  function automatic int granule_of(longint unsigned address);
    longint unsigned offset;
    offset = address - MEM_BASE;
    if (address < MEM_BASE || offset >= longint'(MEM_WORDS) * 32)
      return -1;
    return int'(offset >> 5);
  endfunction

  function automatic int page_of(longint unsigned address);
    longint unsigned offset;
    offset = address - MEM_BASE;
    if (address < MEM_BASE || offset >= longint'(MEM_WORDS) * 32)
      return -1;
    return int'(offset >> 12);
  endfunction

  function automatic void map_range(longint unsigned address, int bytes);
    for (longint unsigned a = address & ~64'hFFF; a < address + bytes; a += 4096) begin
      if (page_of(a) < 0)
        fail($sformatf("bench maps 0x%0h outside host memory", a));
      else
        page_mapped[page_of(a)] = 1'b1;
    end
  endfunction

  function automatic byte unsigned read_byte(longint unsigned address);
    int index;
    index = granule_of(address);
    return mem[index][(address[4:0])*8 +: 8];
  endfunction

  function automatic void write_byte(longint unsigned address, byte unsigned value);
    int index;
    index = granule_of(address);
    mem[index][(address[4:0])*8 +: 8] = value;
  endfunction

  function automatic logic [63:0] read_word(longint unsigned address);
    int index;
    index = granule_of(address);
    return mem[index][(address[4:3])*64 +: 64];
  endfunction

  function automatic void write_word(longint unsigned address, logic [63:0] value);
    int index;
    index = granule_of(address);
    mem[index][(address[4:3])*64 +: 64] = value;
  endfunction

  // ===========================================================================
  // CRC and frame helpers
  // ===========================================================================

  function automatic logic [31:0] crc_step(logic [31:0] crc, byte unsigned value);
    crc = crc ^ {24'h0, value};
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b);
    logic [31:0] h;
    h = a * 32'h9E37_79B1 ^ (b + 32'h7F4A_7C15);
    h = h ^ (h >> 15);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic int frame_class(byte unsigned r_ctl, byte unsigned fc_type);
    if (fc_type == 8'h08 && r_ctl == 8'h06) return 0;
    if (fc_type == 8'h08 && r_ctl == 8'h01) return 1;
    if (fc_type == 8'h08 && r_ctl == 8'h05) return 2;
    if (fc_type == 8'h08 && r_ctl == 8'h07) return 3;
    if (fc_type == 8'h01 && (r_ctl == 8'h22 || r_ctl == 8'h23)) return 4;
    if (r_ctl[7:4] == 4'h8) return 5;
    return 7;
  endfunction

  // ===========================================================================
  // Link state shared by the MAC models and the host model
  // ===========================================================================

  // Receive frame kinds
  localparam int RX_GOOD      = 0;
  localparam int RX_CRC       = 1;
  localparam int RX_DID       = 2;
  localparam int RX_MAC_ERR   = 3;
  localparam int RX_SHORT     = 4;
  localparam int RX_LONG      = 5;
  localparam int RX_CUT       = 6;
  localparam int RX_CRC_DID   = 7;
  localparam int RX_ERR_CRC   = 8;
  localparam int RX_STRAY     = 9;
  localparam int RX_DID_ANY   = 10;

  logic [23:0]  nport_id       [8];
  bit           rx_auto        [8];
  int           rx_auto_min    [8];
  int           rx_auto_max    [8];
  int           rx_request_kind[8][$];
  int           rx_request_len [8][$];
  bit           rx_overrun     [8];
  int           rx_credit      [8];
  int           rx_sent_frames [8];
  int           rx_frame_seq   [8];

  // Expected receive frames, header and payload bytes in frame order
  byte unsigned rx_expect_bytes[8][$];
  int           rx_expect_len  [8][$];

  // Expected counter increments
  int           rx_count_good  [8];
  int           rx_count_crc   [8];
  int           rx_count_did   [8];
  int           rx_count_disc  [8];

  // Expected transmit frames, header and payload bytes in chain order
  byte unsigned tx_expect_bytes[8][$];
  int           tx_expect_len  [8][$];
  int           tx_received    [8];
  real          tx_done_at     [8];
  int           tx_slow_frame  [8];
  int           tx_credit      [8];
  bit           tx_rrdy_hold   [8];
  int           tx_rrdy_manual [8];
  int           tx_rrdy_delay  [8];
  int           tx_ready_duty  [8];

  // Link pacing: with link_words_per_cycle above zero, each MAC holds a
  // buffer of link_burst words each way that the line fills (receive) or
  // empties (transmit) at link_words_per_cycle. tx_ready is high while the
  // transmit buffer has room for a word, and a receive word is offered while
  // the receive buffer holds one, so after a pause a MAC takes or offers up to
  // link_burst words back to back and on average moves the line's rate.
  real          link_words_per_cycle = 0.0;
  int           link_burst           = 257;

  // Transmit stall: with tx_stall_words[p] set, the sink drops tx_ready when
  // that many words of the next frame are left, for tx_stall_cycles[p] and
  // for as long as tx_stall_hold[p] stays set after that
  int           tx_stall_words [8];
  int           tx_stall_cycles[8];
  bit           tx_stall_hold  [8];
  bit           tx_stall_on    [8];
  real          tx_stall_start [8];
  real          tx_stall_end   [8];
  real          tx_rrdy_at     [8];

  // Link byte counts for the rate figures
  longint       rx_link_bytes  [8];
  longint       tx_link_bytes  [8];

  // ===========================================================================
  // Receive block bookkeeping for the memory model checks
  // ===========================================================================

  // Each posted rx data block has a key (port * 65536 + block number). Its
  // buffer granules and its descriptor address map back to that key.
  int           rx_block_of_granule [int];
  int           rx_block_of_desc    [longint];
  longint       rx_block_buffer     [int];
  int           rx_block_length     [int];
  int           rx_block_writes     [int];
  real          rx_block_last_b     [int];
  int           rx_completion_next  [8];


  // ===========================================================================
  // Host chain builder
  // ===========================================================================

  class host_chains;

    // Chain c is port c/2, receive when c is even. Each segment has a page of
    // its own with an unmapped page after it, so a fetch that runs past the end
    // of a segment reaches an unmapped page.
    longint unsigned chain_start    [16];
    longint unsigned chain_prev     [16];
    int              chain_count    [16];
    int              chain_posted   [16];
    int              chain_segment  [16];
    bit              chain_auto_link[16];
    bit              redirect_valid [16][8];
    longint unsigned redirect_addr  [16][8];
    int              unposted       [16][$];
    int              desc_bytes     = 512;

    // Receive buffers of the services (0: desc_bytes), and the blocks of a
    // LINK period: a LINK after every link_period - 1 data blocks
    int              rx_buffer_bytes = 0;
    int              link_period    = 8;

    longint unsigned buffer_next    [16];
    int              rx_block_count [8];
    int              rx_pending_key [8][$];
    longint unsigned rx_pending_desc[8][$];
    int              rx_completed   [8];
    int              tx_frames_posted [8];
    int              tx_sequence    [8];
    bit              rx_expect_write_error [int];

    longint unsigned frame_buffers  [$];
    longint unsigned frame_descs    [$];

    function longint unsigned new_segment(int chain, int offset);
      longint unsigned address;
      int              k;
      k = chain_segment[chain]++;
      if (k >= 64)
        fail($sformatf("chain %0d has no descriptor pages left", chain));
      address = MEM_BASE + longint'(chain) * AREA_BYTES + longint'(2 * k) * 4096 + offset;
      map_range(address & ~64'hFFF, 4096);
      return address;
    endfunction

    function int segment_offset(int chain);
      int k;
      k = chain_segment[chain];
      return (k % 4 == 0) ? 4096 - 16 * link_period : ((k * 37) % (257 - link_period)) * 16;
    endfunction

    function void chain_init(int chain, int offset);
      chain_start[chain]     = new_segment(chain, offset);
      chain_prev[chain]      = chain_start[chain] - 16;
      chain_count[chain]     = 0;
      chain_posted[chain]    = 0;
      chain_auto_link[chain] = 1'b1;
      unposted[chain].delete();
      for (int i = 0; i < 8; i++)
        redirect_valid[chain][i] = 1'b0;
    endfunction

    function longint unsigned put_block(int chain, logic [63:0] word0, logic [63:0] word1);
      longint unsigned address;
      int              slot;
      slot = chain_count[chain] % 8;
      if (redirect_valid[chain][slot]) begin
        address = redirect_addr[chain][slot];
        redirect_valid[chain][slot] = 1'b0;
      end else begin
        address = chain_prev[chain] + 16;
        if (chain_count[chain] > 0 && address[11:0] == 12'h000)
          fail($sformatf("chain %0d runs off its segment at position %0d", chain, chain_count[chain]));
      end
      write_word(address, word0);
      write_word(address + 8, word1);
      unposted[chain].push_back(granule_of(address));
      chain_prev[chain] = address;
      chain_count[chain]++;
      return address;
    endfunction

    function longint unsigned put_link(int chain, longint unsigned target);
      longint unsigned address;
      int              slot;
      slot    = chain_count[chain] % 8;
      address = put_block(chain, target, 64'h8000_0000_0000_0000);
      redirect_valid[chain][slot] = 1'b1;
      redirect_addr[chain][slot]  = target;
      return address;
    endfunction

    function void auto_link(int chain);
      if (chain_auto_link[chain] && chain_count[chain] % link_period == link_period - 1)
        void'(put_link(chain, new_segment(chain, segment_offset(chain))));
    endfunction

    function longint unsigned new_buffer(int chain, int bytes);
      longint unsigned address;
      longint unsigned limit;
      address = buffer_next[chain] + ($urandom % 32);
      limit   = MEM_BASE + ((chain % 2 == 0) ? RXBUF_BASE : TXBUF_BASE) + longint'(chain / 2 + 1) * AREA_BYTES;
      if (address + bytes + 64 > limit)
        fail($sformatf("chain %0d has no buffer space left", chain));
      buffer_next[chain] = (address + bytes + 64 + 31) & ~64'h1F;
      map_range(address, bytes + 1);
      return address;
    endfunction

    // Receive blocks

    function int rx_add_block(int port, int bytes);
      longint unsigned buffer;
      longint unsigned desc;
      int              key;
      int              chain;
      chain  = 2 * port;
      auto_link(chain);
      buffer = new_buffer(chain, bytes);
      key    = port * 65536 + rx_block_count[port];
      rx_block_count[port]++;
      for (int g = granule_of(buffer); g <= granule_of(buffer + bytes - 1); g++)
        rx_block_of_granule[g] = key;
      rx_block_buffer[key] = buffer;
      rx_block_length[key] = bytes;
      rx_block_writes[key] = 0;
      desc = put_block(chain, buffer, 64'(bytes));
      rx_block_of_desc[longint'(desc >> 4)] = key;
      rx_pending_key[port].push_back(key);
      rx_pending_desc[port].push_back(desc);
      return key;
    endfunction


    // Check one completion against the oldest expected frame
    function void rx_check(int port);
      int              key;
      longint unsigned desc;
      logic [63:0]     word0;
      logic [63:0]     word1;
      int              length;
      int              written;
      bit              truncated;
      byte unsigned    expected [$];
      logic [15:0]     ox_id;
      logic [31:0]     parameter_field;
      logic [23:0]     s_id;

      key   = rx_pending_key[port].pop_front();
      desc  = rx_pending_desc[port].pop_front();
      word0 = read_word(desc);
      word1 = read_word(desc + 8);
      rx_completed[port]++;

      if (rx_expect_len[port].size() == 0) begin
        fail($sformatf("port %0d completion of block %0d with no frame sent", port, key % 65536));
        return;
      end
      length = rx_expect_len[port].pop_front();
      for (int i = 0; i < length; i++)
        expected.push_back(rx_expect_bytes[port].pop_front());

      truncated       = (length > rx_block_length[key]);
      written         = truncated ? rx_block_length[key] : length;
      ox_id           = {expected[16], expected[17]};
      parameter_field = {expected[20], expected[21], expected[22], expected[23]};
      s_id            = {expected[5], expected[6], expected[7]};

      if (word0[15:0] != written || word0[31:16] != ox_id || word0[63:32] != parameter_field ||
          word1[7:0] != expected[0] || word1[15:8] != expected[8] ||
          word1[18:16] != 3'(frame_class(expected[0], expected[8])) || word1[47:24] != s_id ||
          word1[60] != rx_expect_write_error.exists(key) || word1[61] != truncated ||
          word1[62] != 1'b1 || word1[63] != 1'b0)
        // Each part is formatted on its own, because a concatenated format
        // string is taken as a number by the simulator
        fail({$sformatf("port %0d block %0d completion 0x%016h_%016h, expected bytes %0d OX_ID 0x%04h ",
                        port, key % 65536, word1, word0, written, ox_id),
              $sformatf("parameter 0x%08h R_CTL 0x%02h TYPE 0x%02h class %0d S_ID 0x%06h ",
                        parameter_field, expected[0], expected[8], frame_class(expected[0], expected[8]), s_id),
              $sformatf("write error %0d truncated %0d", rx_expect_write_error.exists(key), truncated)});

      for (int i = 0; i < written; i++)
        if (read_byte(rx_block_buffer[key] + i) != expected[i]) begin
          fail($sformatf("port %0d block %0d buffer byte %0d is 0x%02h, expected 0x%02h",
                         port, key % 65536, i, read_byte(rx_block_buffer[key] + i), expected[i]));
          break;
        end
    endfunction

    function bit rx_done_ready(int port);
      logic [63:0] word1;
      if (rx_pending_desc[port].size() == 0)
        return 1'b0;
      word1 = read_word(rx_pending_desc[port][0] + 8);
      return word1[62];
    endfunction

    // Transmit frames

    // Pieces are at most piece_max bytes; piece_max of 0 gives random pieces.
    // A frame posted with expect_sent clear is known to be dropped.
    function longint unsigned tx_add_frame(int port, int length, int piece_max, bit expect_sent,
                                                     int zero_piece = -1);
      int              chain;
      int              offset;
      int              piece_count;
      byte unsigned    bytes [$];
      longint unsigned first_buffer;
      chain = 2 * port + 1;
      for (int i = 0; i < length; i++)
        bytes.push_back(8'(mix(port * 65536 + 16'h8000 + tx_sequence[port], i)));
      tx_sequence[port]++;
      if (expect_sent) begin
        foreach (bytes[i])
          tx_expect_bytes[port].push_back(bytes[i]);
        tx_expect_len[port].push_back(length);
      end
      offset       = 0;
      piece_count  = 0;
      first_buffer = 0;
      frame_buffers.delete();
      frame_descs.delete();
      while (offset < length) begin
        int              piece;
        longint unsigned buffer;
        bit              last;
        if (piece_count == zero_piece)
          piece = 0;
        else if (piece_max > 0)
          piece = (length - offset < piece_max) ? length - offset : piece_max;
        else begin
          piece = 1 + int'($urandom % 300);
          if (piece > length - offset)
            piece = length - offset;
        end
        buffer = new_buffer(chain, (piece > 0) ? piece : 1);
        if (piece_count == 0)
          first_buffer = buffer;
        for (int i = 0; i < piece; i++)
          write_byte(buffer + i, bytes[offset + i]);
        offset += piece;
        last    = (offset >= length);
        auto_link(chain);
        frame_buffers.push_back(buffer);
        frame_descs.push_back(put_block(chain, buffer, 64'(piece) | (last ? 64'h4000_0000_0000_0000 : 64'h0)));
        piece_count++;
      end
      tx_frames_posted[port]++;
      return first_buffer;
    endfunction


    // Forget every frame in flight, for a core reset
    function void flush(int port);
      rx_pending_key[port].delete();
      rx_pending_desc[port].delete();
      rx_expect_bytes[port].delete();
      rx_expect_len[port].delete();
      tx_expect_bytes[port].delete();
      tx_expect_len[port].delete();
      rx_request_kind[port].delete();
      rx_request_len[port].delete();
      tx_frames_posted[port] = tx_received[port];
    endfunction

    function new();
      for (int c = 0; c < 16; c++) begin
        chain_segment[c] = 0;
        buffer_next[c]   = MEM_BASE + ((c % 2 == 0) ? RXBUF_BASE : TXBUF_BASE) + longint'(c / 2) * AREA_BYTES;
      end
      for (int p = 0; p < 8; p++) begin
        rx_block_count[p]   = 0;
        rx_completed[p]     = 0;
        tx_frames_posted[p] = 0;
        tx_sequence[p]      = 0;
      end
    endfunction

  endclass

  host_chains chains = new();

  function automatic void reset_state();
    if (!$value$plusargs("read_latency_ns=%d", read_latency_ns))
      read_latency_ns = 500;
    if (!$value$plusargs("write_latency_min=%d", write_latency_min))
      write_latency_min = 40;
    if (!$value$plusargs("write_latency_max=%d", write_latency_max))
      write_latency_max = 120;
    if (!$value$plusargs("read_candidates=%d", read_candidates))
      read_candidates = 64;
    if (!$value$plusargs("ready_pause_max=%d", ready_pause_max))
      ready_pause_max = 0;
    link_words_per_cycle = 0.0;
    link_burst           = 257;
    begin
      int pauses;
      if ($value$plusargs("axi_pauses=%d", pauses))
        axi_pauses = pauses != 0;
    end
    begin
      string order;
      if (!$value$plusargs("rd_order=%s", order))
        order = "interleave";
      if (order == "interleave")
        rd_order = RD_INTERLEAVE;
      else if (order == "whole")
        rd_order = RD_WHOLE;
      else if (order == "whole_random")
        rd_order = RD_WHOLE_RANDOM;
      else if (order == "port_runs")
        rd_order = RD_PORT_RUNS;
      else
        fail($sformatf("unknown +rd_order=%s (interleave, whole, whole_random or port_runs)", order));
    end
    for (int i = 0; i < MEM_WORDS; i++)
      granule_posted[i] = 1'b0;
    for (int i = 0; i < MEM_PAGES; i++)
      page_mapped[i] = 1'b0;
    for (int p = 0; p < 8; p++) begin
      nport_id[p]        = 24'h010000 | 24'(p * 24'h000101) | 24'h200000;
      rx_auto[p]         = 1'b0;
      rx_auto_min[p]     = 448;
      rx_auto_max[p]     = 512;
      rx_overrun[p]      = 1'b0;
      rx_credit[p]       = 3;
      rx_sent_frames[p]  = 0;
      rx_frame_seq[p]    = 0;
      rx_count_good[p]   = 0;
      rx_count_crc[p]    = 0;
      rx_count_did[p]    = 0;
      rx_count_disc[p]   = 0;
      tx_received[p]     = 0;
      tx_done_at[p]      = 0.0;
      tx_slow_frame[p]   = -1;
      tx_credit[p]       = 0;
      tx_rrdy_hold[p]    = 1'b0;
      tx_rrdy_manual[p]  = 0;
      tx_rrdy_delay[p]   = 20;
      tx_ready_duty[p]   = 15;
      tx_stall_words[p]  = -1;
      tx_stall_cycles[p] = 0;
      tx_stall_hold[p]   = 1'b0;
      tx_stall_on[p]     = 1'b0;
      tx_stall_start[p]  = 0.0;
      tx_stall_end[p]    = 0.0;
      tx_rrdy_at[p]      = 0.0;
      rx_link_bytes[p]   = 0;
      tx_link_bytes[p]   = 0;
      rx_completion_next[p] = 0;
      slow_read_done[p]  = 0.0;
      hold_payload_reads[p] = 1'b0;
      hold_desc_reads[p] = 1'b0;
      for (int q = 0; q < 8; q++)
        w_pair_count[p][q] = 0;
    end
  endfunction

endpackage
