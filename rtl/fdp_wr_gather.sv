// =============================================================================
// fdp_wr_gather.sv
// Write data gather chain, W FIFO and W channel
// =============================================================================

module fdp_wr_gather (
  input  logic                core_clk,
  input  logic                rst_n,
  // Resets of the west and east halves (clock gates and beat registers),
  // from registers of their own, released in the same cycle as rst_n
  input  logic                rst_west_n,
  input  logic                rst_east_n,
  input  logic                scan_en,

  // Grants
  input  logic [7:0]          write_start,
  input  logic                reserve_valid,
  input  logic [1:0]          reserve_len,
  output logic [3:0]          fifo_free,
  output logic                write_idle,

  // Partition write data
  output logic [7:0]          wd_start,
  input  logic [7:0][255:0]   wd_data,
  input  logic [7:0][31:0]    wd_strb,
  input  logic [7:0]          wd_valid,
  input  logic [7:0]          wd_last,

  // AXI write data
  output logic [255:0]        m_axi_wdata,
  output logic [31:0]         m_axi_wstrb,
  output logic                m_axi_wlast,
  output logic                m_axi_wvalid,
  input  logic                m_axi_wready
);

  localparam int FIFO_DEPTH = 15;

  // ---------------------------------------------------------------------------
  // Start pulses
  // ---------------------------------------------------------------------------

  // The inner partitions (2 to 5) join the chain after the half register, so
  // their start is one cycle later and every beat reaches the FIFO the same
  // number of cycles after its grant.
  logic [3:0] west_start;
  logic [1:0] west_start_delay;
  logic [3:0] east_start;
  logic [1:0] east_start_delay;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_start       <= 4'd0;
      west_start_delay <= 2'd0;
      east_start       <= 4'd0;
      east_start_delay <= 2'd0;
    end else begin
      west_start       <= write_start[3:0];
      west_start_delay <= west_start[3:2];
      east_start       <= write_start[7:4];
      east_start_delay <= east_start[1:0];
    end
  end

  assign wd_start = {east_start[3:2], east_start_delay, west_start_delay, west_start[1:0]};

  // ---------------------------------------------------------------------------
  // Gather chain
  // ---------------------------------------------------------------------------

  // Beat fields: data 289:34, strobes 33:2, last 1, valid 0. A partition
  // drives zeros when it has no beat, so the chain is an OR of its inputs.
  logic [7:0][289:0] partition_beat;
  logic [289:0]      west_outer;
  logic [289:0]      east_outer;
  logic [289:0]      west_beat;
  logic [289:0]      east_beat;
  logic [289:0]      west_chain;
  logic [289:0]      east_chain;
  logic [289:0]      gather_in;
  logic [289:0]      gather_beat;
  logic              west_clk;
  logic              east_clk;
  logic              gather_clk;

  for (genvar p = 0; p < 8; p++) begin : partition
    assign partition_beat[p] = {wd_data[p], wd_strb[p], wd_last[p], wd_valid[p]};
  end

  assign west_outer = partition_beat[0] | partition_beat[1];
  assign east_outer = partition_beat[6] | partition_beat[7];

  fdp_clk_gate u_west_gate (
    .clk       (core_clk),
    .enable    (west_outer[0] | west_beat[0] | ~rst_west_n),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  fdp_clk_gate u_east_gate (
    .clk       (core_clk),
    .enable    (east_outer[0] | east_beat[0] | ~rst_east_n),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    if (!rst_west_n) begin
      west_beat <= '0;
    end else begin
      west_beat <= west_outer;
    end
  end

  always_ff @(posedge east_clk) begin
    if (!rst_east_n) begin
      east_beat <= '0;
    end else begin
      east_beat <= east_outer;
    end
  end

  assign west_chain = west_beat | partition_beat[2] | partition_beat[3];
  assign east_chain = east_beat | partition_beat[4] | partition_beat[5];
  assign gather_in  = west_chain | east_chain;

  // ---- Centre register ----
  fdp_clk_gate u_gather_gate (
    .clk       (core_clk),
    .enable    (gather_in[0] | gather_beat[0] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (!rst_n) begin
      gather_beat <= '0;
    end else begin
      gather_beat <= gather_in;
    end
  end

  // ---------------------------------------------------------------------------
  // W FIFO
  // ---------------------------------------------------------------------------

  // Entry fields: data 288:33, strobes 32:1, last 0
  logic [FIFO_DEPTH-1:0][288:0] fifo_entry;
  logic [3:0]                   write_pointer;
  logic [3:0]                   read_pointer;
  logic [3:0]                   fifo_count;
  logic                         push;
  logic                         fifo_pop;
  logic [288:0]                 fifo_head;

  assign push = gather_beat[0];

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : entry
    logic         entry_clk;
    logic [288:0] beat;

    fdp_clk_gate u_entry_gate (
      .clk       (core_clk),
      .enable    ((push & (write_pointer == 4'(e))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        beat <= '0;
      end else begin
        beat <= gather_beat[289:1];
      end
    end

    assign fifo_entry[e] = beat;
  end

  always_comb begin
    fifo_head = '0;
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      fifo_head = fifo_head | ({289{read_pointer == 4'(e)}} & fifo_entry[e]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fifo_count    <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(FIFO_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (fifo_pop) begin
        read_pointer <= (read_pointer == 4'(FIFO_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(fifo_pop);
    end
  end

  // ---- Room reserved at grant ----
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fifo_free <= 4'(FIFO_DEPTH);
    end else begin
      fifo_free <= fifo_free - (reserve_valid ? {2'b00, reserve_len} + 4'd1 : 4'd0) + 4'(fifo_pop);
    end
  end

  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~push | (fifo_count < 4'(FIFO_DEPTH)));

  // ---------------------------------------------------------------------------
  // W output register and skid
  // ---------------------------------------------------------------------------

  // The FIFO sees only the registered skid state, and WREADY reaches no
  // further than the enables of the two registers next to the pins.
  logic         out_valid;
  logic [288:0] out_beat;
  logic         skid_valid;
  logic [288:0] skid_beat;
  logic         transfer;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  assign fifo_pop  = (fifo_count != 4'd0) & ~skid_valid;
  assign transfer  = out_valid & m_axi_wready;
  assign out_load  = skid_valid ? transfer : ((~out_valid | transfer) & fifo_pop);
  assign skid_load = ~skid_valid & out_valid & ~transfer & fifo_pop;

  fdp_clk_gate u_out_gate (
    .clk       (core_clk),
    .enable    (out_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  fdp_clk_gate u_skid_gate (
    .clk       (core_clk),
    .enable    (skid_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_beat <= '0;
    end else begin
      out_beat <= skid_valid ? skid_beat : fifo_head;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_beat <= '0;
    end else begin
      skid_beat <= fifo_head;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      write_idle <= 1'b1;
    end else begin
      out_valid  <= skid_valid | fifo_pop | (out_valid & ~transfer);
      skid_valid <= skid_valid ? ~transfer : skid_load;
      write_idle <= (fifo_free == 4'(FIFO_DEPTH)) & ~out_valid & ~skid_valid;
    end
  end

  assign m_axi_wdata  = out_beat[288:33];
  assign m_axi_wstrb  = out_beat[32:1];
  assign m_axi_wlast  = out_beat[0];
  assign m_axi_wvalid = out_valid & rst_n;
  // The register is clear in the cycle after a reset release, so a release
  // never reaches the pin. The constraints take the reset-to-pin path as
  // false for setup on the strength of this assertion.
  assert property (@(posedge core_clk) $past(rst_n) | ~rst_n | ~out_valid);

endmodule
