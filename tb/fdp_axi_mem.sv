// =============================================================================
// fdp_axi_mem.sv
// AXI4 host memory with rule checks and error injection
// =============================================================================

`timescale 1ns/1ps

module fdp_axi_mem
  import fdp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [7:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [7:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // ===========================================================================
  // Transaction state
  // ===========================================================================

  // Reads are held by ID, because an ID has one read outstanding at most
  bit              read_busy   [256];
  longint unsigned read_addr   [256];
  int              read_len    [256];
  int              read_beat   [256];
  real             read_due    [256];
  bit              read_error  [256];
  bit              read_slow   [256];
  int              read_kind   [256];
  int              read_order  [$];
  int              last_read_id = -1;

  // The read whose beats go out on consecutive cycles, with rd_order whole
  // or whole_random
  int              whole_id     = -1;
  real             read_ar_time [256];

  typedef struct {
    int              id;
    longint unsigned addr;
    int              len;
    real             first;
    bit              error;
  } write_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    bit           last;
    real          when;
  } beat_t;

  typedef struct {
    int  id;
    bit  error;
    real due;
    int  block;
  } response_t;

  bit              write_busy  [256];
  write_t          aw_queue    [$];
  beat_t           w_queue     [$];
  response_t       b_list      [$];
  bit              b_held      = 1'b0;
  bit              rx_block_done [int];
  response_t       b_current;

  bit              w_last_end  = 1'b0;

  // ===========================================================================
  // Address rules
  // ===========================================================================

  function automatic int owner_port(longint unsigned address, output int kind);
    longint unsigned offset;
    offset = address - MEM_BASE;
    if (offset < RXBUF_BASE) begin
      kind = int'((offset >> 19) & 1);
      return int'(offset >> 20);
    end
    if (offset < TXBUF_BASE) begin
      kind = 2;
      return int'((offset - RXBUF_BASE) >> 19);
    end
    kind = 3;
    return int'((offset - TXBUF_BASE) >> 19);
  endfunction

  function automatic bit read_held(int id);
    return (read_kind[id] < 2) ? hold_desc_reads[id >> 5] : hold_payload_reads[id >> 5];
  endfunction

  function automatic bit burst_rules(string channel, int id, longint unsigned address,
                                     int len, int size, int burst);
    bit good;
    good = 1'b1;
    if (size != 5) begin
      fail($sformatf("%s id 0x%02h size %0d, expected 5", channel, id, size));
      good = 1'b0;
    end
    if (burst != 1) begin
      fail($sformatf("%s id 0x%02h burst type %0d, expected INCR", channel, id, burst));
      good = 1'b0;
    end
    if (address[4:0] != 0) begin
      fail($sformatf("%s id 0x%02h address 0x%0h not aligned to 32 bytes", channel, id, address));
      good = 1'b0;
    end
    if (len > 3 || (address & 127) + (len + 1) * 32 > 128) begin
      fail($sformatf("%s id 0x%02h address 0x%0h length %0d leaves its 128-byte block",
                     channel, id, address, len + 1));
      good = 1'b0;
    end
    for (int k = 0; k <= len && good; k++) begin
      int page;
      page = page_of(address + 32 * k);
      if (page < 0 || !page_mapped[page]) begin
        fail($sformatf("%s id 0x%02h reaches unmapped page at 0x%0h", channel, id, address + 32 * k));
        good = 1'b0;
      end
    end
    return good;
  endfunction

  // ===========================================================================
  // Ready pauses
  // ===========================================================================

  // AR, AW and W each drop their ready for stretches of 1 to ready_pause_max
  // cycles, and a stretch starts in one cycle of 16 at random. No random
  // number is drawn while ready_pause_max is 0, so runs without pauses keep
  // their traffic. The tests stay separate statements, because Verilator
  // drew the number of an && form even with the limit at 0.
  int ar_pause_left = 0;
  int aw_pause_left = 0;
  int w_pause_left  = 0;

  function automatic int pause_step(int left);
    if (left > 0)
      return left - 1;
    if (ready_pause_max <= 0)
      return 0;
    if ($urandom % 16 != 0)
      return 0;
    return 1 + int'($urandom % ready_pause_max);
  endfunction

  // ===========================================================================
  // Read address and data
  // ===========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        read_busy[i]  = 1'b0;
        write_busy[i] = 1'b0;
      end
      read_order.delete();
      aw_queue.delete();
      w_queue.delete();
      b_list.delete();
      b_held        = 1'b0;
      last_read_id  = -1;
      whole_id      = -1;
      ar_pause_left = 0;
      aw_pause_left = 0;
      w_pause_left  = 0;
      arready     <= 1'b0;
      awready     <= 1'b0;
      wready      <= 1'b0;
      rvalid      <= 1'b0;
      bvalid      <= 1'b0;
      rlast       <= 1'b0;
    end else begin
      count_cycles++;
      if (rvalid && rready)   count_r_beats++;
      if (rvalid && !rready)  count_r_held++;
      if (wvalid && wready)   count_w_beats++;
      if (wvalid && !wready)  count_w_held++;
      if (arvalid && arready) count_ar++;
      if (awvalid && awready) count_aw++;

      // AR handshake
      if (arvalid && arready) begin
        int kind;
        int port;
        bit good;
        good = burst_rules("AR", arid, araddr, arlen, arsize, arburst);
        if (read_busy[arid]) begin
          fail($sformatf("AR id 0x%02h reused while outstanding", arid));
          good = 1'b0;
        end
        if (good) begin
          port = owner_port(araddr, kind);
          if (port != int'(arid[7:5]))
            fail($sformatf("AR id 0x%02h from port %0d reads port %0d area at 0x%0h",
                           arid, arid[7:5], port, araddr));
          for (int k = 0; k <= arlen; k++) begin
            int g;
            g = granule_of(araddr + 32 * k);
            if (kind < 2 && !granule_posted[g])
              fail($sformatf("AR id 0x%02h reads descriptor granule 0x%0h that is not posted",
                             arid, araddr + 32 * k));
          end
          read_busy[arid]  = 1'b1;
          read_kind[arid]  = kind;
          read_addr[arid]  = araddr;
          read_len[arid]   = arlen;
          read_beat[arid]  = 0;
          read_error[arid] = 1'b0;
          read_slow[arid]  = 1'b0;
          read_due[arid]   = $realtime + read_latency_ns +
                             ((axi_pauses && rd_order != RD_WHOLE && rd_order != RD_PORT_RUNS) ? real'($urandom % 48) : 0.0);
          for (int k = 0; k <= arlen; k++) begin
            int g;
            g = granule_of(araddr + 32 * k);
            if (read_error_count.exists(g) && read_error_count[g] > 0) begin
              read_error_count[g]--;
              read_error[arid] = 1'b1;
            end
            if (read_extra_ns.exists(g)) begin
              read_due[arid] += read_extra_ns[g];
              read_slow[arid] = 1'b1;
              read_extra_ns.delete(g);
            end
          end
          read_order.push_back(arid);
          read_ar_time[arid] = $realtime;

          // A port keeps eight read tags for descriptor fetches
          if (kind == 3) begin
            int payload;
            payload = 0;
            for (int i = 32 * port; i < 32 * port + 32; i++)
              if (read_busy[i] && read_kind[i] == 3)
                payload++;
            if (payload > 24)
              fail($sformatf("port %0d has %0d payload reads outstanding, more than 24", port, payload));
          end
        end
      end

      // R handshake
      if (rvalid && rready) begin
        int id;
        id = rid;
        if (rlast) begin
          if (read_busy[id]) begin
            read_busy[id] = 1'b0;
            if (repeat_last_after > 0 && read_kind[id] == 3) begin
              repeat_last_after--;
              if (repeat_last_after == 0)
                repeat_last_id = id;
            end
            read_latency_sum += $realtime - read_ar_time[id];
            read_latency_count++;
            if ($realtime - read_ar_time[id] > read_latency_max)
              read_latency_max = $realtime - read_ar_time[id];
            if (read_slow[id])
              slow_read_done[int'(id >> 5)] = $realtime;
            foreach (read_order[i])
              if (read_order[i] == id) begin
                read_order.delete(i);
                break;
              end
          end
        end else if (read_busy[id]) begin
          read_beat[id]++;
        end
      end

      // Next R beat: choose among the oldest due reads, preferring a change of
      // ID; or, with whole reads, go on with the read in progress
      if (!rvalid || rready) begin
        int candidates [$];
        int pick;
        candidates.delete();
        pick = -1;
        if (repeat_last_id >= 0) begin
          pick           = repeat_last_id;
          repeat_last_id = -1;
          rid    <= 8'(pick);
          rdata  <= '0;
          rresp  <= 2'b00;
          rlast  <= 1'b1;
          rvalid <= 1'b1;
        end else if (rd_order != RD_INTERLEAVE && whole_id >= 0 && read_busy[whole_id] &&
            !(rvalid && rready && rlast && rid == whole_id)) begin
          int beat;
          pick   = whole_id;
          beat   = read_beat[pick];
          rid    <= 8'(pick);
          rdata  <= mem[granule_of(read_addr[pick] + 32 * beat)];
          rresp  <= read_error[pick] ? 2'b10 : (beat[0] ? 2'b01 : 2'b00);
          rlast  <= (beat == read_len[pick]);
          rvalid <= 1'b1;
        end else if (stray_r_request > 0) begin
          whole_id = -1;
          for (int i = 255; i >= 0 && pick < 0; i--)
            if (!read_busy[i] && !write_busy[i])
              pick = i;
          stray_r_request--;
          rid    <= 8'(pick);
          rdata  <= '0;
          rresp  <= 2'b00;
          rlast  <= 1'b1;
          rvalid <= 1'b1;
        end else if (rd_order != RD_INTERLEAVE) begin
          // Whole reads: the first due read in AR order, or a random one of
          // the due reads. A read held or slowed by a test lets later ones by.
          whole_id = -1;
          foreach (read_order[i]) begin
            int id;
            id = read_order[i];
            if (read_due[id] <= $realtime && !(rvalid && rready && rlast && rid == id) && !read_held(id))
              candidates.push_back(id);
            if (candidates.size() == read_candidates || (rd_order == RD_WHOLE && candidates.size() > 0))
              break;
          end
          if (rd_order == RD_PORT_RUNS) begin
            // The oldest due read of the port of the read just finished, and
            // otherwise the oldest due read
            candidates.delete();
            foreach (read_order[i]) begin
              int id;
              id = read_order[i];
              if (read_due[id] <= $realtime && !(rvalid && rready && rlast && rid == id) && !read_held(id)) begin
                if (pick < 0)
                  pick = id;
                if (last_read_id >= 0 && (id >> 5) == (last_read_id >> 5)) begin
                  pick = id;
                  break;
                end
              end
            end
          end else if (candidates.size() > 0)
            pick = (rd_order == RD_WHOLE) ? candidates[0] : candidates[$urandom % candidates.size()];
          if (pick >= 0) begin
            int beat;
            beat = read_beat[pick];
            whole_id     = pick;
            last_read_id = pick;
            rid    <= 8'(pick);
            rdata  <= mem[granule_of(read_addr[pick] + 32 * beat)];
            rresp  <= read_error[pick] ? 2'b10 : (beat[0] ? 2'b01 : 2'b00);
            rlast  <= (beat == read_len[pick]);
            rvalid <= 1'b1;
          end else begin
            rvalid <= 1'b0;
          end
        end else begin
          foreach (read_order[i]) begin
            int id;
            id = read_order[i];
            if (read_due[id] <= $realtime && !(rvalid && rready && rlast && rid == id) && !read_held(id))
              candidates.push_back(id);
            if (candidates.size() == read_candidates)
              break;
          end
          if (candidates.size() > 0 && !(axi_pauses && $urandom % 32 == 0)) begin
            pick = candidates[$urandom % candidates.size()];
            if (pick == last_read_id && candidates.size() > 1 && $urandom % 4 != 0)
              foreach (candidates[i])
                if (candidates[i] != last_read_id) begin
                  pick = candidates[i];
                  break;
                end
          end
          if (pick >= 0) begin
            int beat;
            beat = read_beat[pick];
            last_read_id = pick;
            rid    <= 8'(pick);
            rdata  <= mem[granule_of(read_addr[pick] + 32 * beat)];
            rresp  <= read_error[pick] ? 2'b10 : (beat[0] ? 2'b01 : 2'b00);
            rlast  <= (beat == read_len[pick]);
            rvalid <= 1'b1;
          end else begin
            rvalid <= 1'b0;
          end
        end
      end

      ar_pause_left = pause_step(ar_pause_left);
      arready <= ar_pause_left == 0 && !(axi_pauses && $urandom % 32 == 0);
    end
  end

  // ===========================================================================
  // Write address, data and response
  // ===========================================================================

  task automatic perform_write(write_t aw);
    int  kind;
    int  port;
    int  block;
    bit  error;
    port  = owner_port(aw.addr, kind);
    block = -1;
    error = aw.error;

    if (port != int'(aw.id >> 5))
      fail($sformatf("AW id 0x%02h from port %0d writes port %0d area at 0x%0h",
                     aw.id, aw.id >> 5, port, aw.addr));
    if (kind == 1 || kind == 3)
      fail($sformatf("AW id 0x%02h writes transmit area at 0x%0h", aw.id, aw.addr));

    for (int k = 0; k <= aw.len; k++) begin
      beat_t           beat;
      longint unsigned address;
      beat    = w_queue.pop_front();
      address = aw.addr + 32 * k;
      if (beat.last != (k == aw.len))
        fail($sformatf("W beat %0d of AW id 0x%02h has WLAST %0d, burst of %0d beats",
                       k, aw.id, beat.last, aw.len + 1));

      // Completion: exactly one 16-byte descriptor block
      if (kind == 0 && beat.strb != 0) begin
        int low;
        longint key;
        if (beat.strb != 32'h0000_FFFF && beat.strb != 32'hFFFF_0000) begin
          fail($sformatf("completion write at 0x%0h has strobes 0x%08h", address, beat.strb));
        end else begin
          low = (beat.strb == 32'hFFFF_0000) ? 16 : 0;
          key = longint'((address + low) >> 4);
          if (!rx_block_of_desc.exists(key)) begin
            fail($sformatf("completion write at 0x%0h is not over a posted data block", address + low));
          end else begin
            block = rx_block_of_desc[key];
            rx_block_done[block] = 1'b1;
            if (block % 65536 != rx_completion_next[port])
              fail($sformatf("port %0d completion of block %0d, expected block %0d",
                             port, block % 65536, rx_completion_next[port]));
            rx_completion_next[port] = block % 65536 + 1;
            if (rx_block_writes[block] != 0)
              fail($sformatf("port %0d completion of block %0d with %0d data writes unanswered",
                             port, block % 65536, rx_block_writes[block]));
            else if (rx_block_last_b.exists(block) && rx_block_last_b[block] >= aw.first - 0.5)
              fail($sformatf("port %0d completion of block %0d issued with its last data response",
                             port, block % 65536));
          end
        end
      end

      // Data: every strobed byte inside the block's buffer
      if (kind == 2 && beat.strb != 0) begin
        int g;
        g = granule_of(address);
        if (!rx_block_of_granule.exists(g)) begin
          fail($sformatf("port %0d data write at 0x%0h outside every posted buffer", port, address));
        end else begin
          block = rx_block_of_granule[g];
          if (rx_block_done.exists(block))
            fail($sformatf("port %0d data write at 0x%0h after the completion of block %0d",
                           port, address, block % 65536));
          for (int j = 0; j < 32; j++)
            if (beat.strb[j] && (address + j < rx_block_buffer[block] ||
                                 address + j >= rx_block_buffer[block] + rx_block_length[block]))
              fail($sformatf("port %0d data write byte 0x%0h outside buffer 0x%0h of %0d bytes",
                             port, address + j, rx_block_buffer[block], rx_block_length[block]));
        end
      end

      for (int j = 0; j < 32; j++)
        if (beat.strb[j])
          mem[granule_of(address)][8*j +: 8] = beat.data[8*j +: 8];
    end

    begin
      response_t response;
      response.id    = aw.id;
      response.error = error;
      response.block = (kind == 2) ? block : -1;
      response.due   = $realtime + real'(write_latency_min) +
                       real'($urandom % (write_latency_max - write_latency_min + 1));
      b_list.push_back(response);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      // AW handshake
      if (awvalid && awready) begin
        bit     good;
        write_t aw;
        good = burst_rules("AW", awid, awaddr, awlen, awsize, awburst);
        if (write_busy[awid])
          fail($sformatf("AW id 0x%02h reused while outstanding", awid));
        write_busy[awid] = 1'b1;
        aw.id    = awid;
        aw.addr  = awaddr;
        aw.len   = awlen;
        aw.first = $realtime;
        aw.error = 1'b0;
        begin
          int earlier;
          earlier = 0;
          foreach (aw_queue[i])
            earlier += aw_queue[i].len + 1;
          if (w_queue.size() > earlier)
            aw.first = w_queue[earlier].when;
        end
        for (int k = 0; k <= awlen; k++) begin
          int g;
          g = granule_of(awaddr + 32 * k);
          if (write_error_count.exists(g) && write_error_count[g] > 0) begin
            write_error_count[g]--;
            aw.error = 1'b1;
          end
        end
        if (good) begin
          int kind;
          int port;
          port = owner_port(awaddr, kind);
          if (kind == 2 && rx_block_of_granule.exists(granule_of(awaddr)))
            rx_block_writes[rx_block_of_granule[granule_of(awaddr)]]++;
          aw_queue.push_back(aw);
        end
      end

      // W handshake, with back-to-back bursts of different ports counted
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        beat.last = wlast;
        beat.when = $realtime;
        w_queue.push_back(beat);
      end

      // Pair bursts with their data in AW order
      while (aw_queue.size() > 0 && w_queue.size() > aw_queue[0].len) begin
        write_t aw;
        aw = aw_queue.pop_front();
        perform_write(aw);
      end

      // B handshake and next response, in any order
      if (bvalid && bready) begin
        if (b_current.id >= 0) begin
          write_busy[b_current.id] = 1'b0;
          if (b_current.block >= 0) begin
            rx_block_writes[b_current.block]--;
            rx_block_last_b[b_current.block] = $realtime;
          end
        end
        b_held = 1'b0;
      end
      if (!b_held) begin
        int ready [$];
        ready.delete();
        foreach (b_list[i])
          if (b_list[i].due <= $realtime)
            ready.push_back(i);
        if (stray_b_request > 0) begin
          int id;
          id = -1;
          for (int i = 255; i >= 0 && id < 0; i--)
            if (!read_busy[i] && !write_busy[i])
              id = i;
          stray_b_request--;
          b_current.id    = -1;
          b_current.error = 1'b0;
          b_current.due   = 0.0;
          b_current.block = -1;
          b_held    = 1'b1;
          bid      <= 8'(id);
          bresp    <= 2'b00;
          bvalid   <= 1'b1;
        end else if (ready.size() > 0 && !(axi_pauses && $urandom % 8 == 0)) begin
          int pick;
          pick      = ready[$urandom % ready.size()];
          b_current = b_list[pick];
          b_list.delete(pick);
          b_held    = 1'b1;
          bid      <= 8'(b_current.id);
          bresp    <= b_current.error ? 2'b10 : 2'(b_current.id & 1);
          bvalid   <= 1'b1;
        end else begin
          bvalid   <= 1'b0;
        end
      end

      aw_pause_left = pause_step(aw_pause_left);
      w_pause_left  = pause_step(w_pause_left);
      awready <= aw_pause_left == 0 && !(axi_pauses && $urandom % 32 == 0);
      wready  <= w_pause_left == 0 && !(axi_pauses && $urandom % 32 == 0);
    end
  end

  // ===========================================================================
  // Back-to-back bursts on W
  // ===========================================================================

  // The port of each W beat follows from AW order, so a shadow queue of AW
  // ports is kept for the beats that arrive before their address.
  int     w_ports [$];
  int     w_beats_left = 0;
  int     w_port_now   = -1;
  bit     w_gap        = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      w_ports.delete();
      w_beats_left = 0;
      w_port_now   = -1;
      w_last_end   = 1'b0;
      w_gap        = 1'b1;
    end else begin
      if (!wvalid)
        w_gap = 1'b1;
      if (awvalid && awready) begin
        w_ports.push_back(int'(awid >> 5));
        w_ports.push_back(int'(awlen));
      end
      if (wvalid && wready) begin
        bit first;
        first = (w_beats_left == 0);
        if (first && w_ports.size() >= 2) begin
          int port;
          port         = w_ports.pop_front();
          w_beats_left = w_ports.pop_front() + 1;
          if (w_last_end && !w_gap && w_port_now >= 0 && port != w_port_now)
            w_pair_count[w_port_now][port]++;
          w_port_now = port;
        end else if (first) begin
          w_beats_left = 1;
          w_port_now   = -1;
        end
        w_beats_left--;
        w_last_end   = (w_beats_left == 0);
        w_gap        = 1'b0;
      end
    end
  end

endmodule
