// =============================================================================
// fdp_rd_tags.sv
// Outstanding read ID table and counters
// =============================================================================

module fdp_rd_tags (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Read issued
  input  logic        set_valid,
  input  logic [7:0]  set_id,

  // Return beat lookup: each ID's bit after the releases of earlier cycles.
  // The return bus accounts for a release in the same cycle itself.
  input  logic [1:0][7:0] lookup_id,
  output logic [1:0]  lookup_known,
  input  logic        clear_valid,
  input  logic [7:0]  clear_id,
  input  logic        drop_valid,

  // The return bus's head beat, read only by an assertion
  input  logic        head_valid,
  input  logic [7:0]  head_id,
  input  logic        head_known,

  // Status
  output logic [8:0]  tags_in_use,
  output logic [8:0]  tags_peak,
  output logic        unknown_id
);

  // ---- Outstanding bits ----
  logic [255:0] outstanding;
  logic         table_set;
  logic [7:0]   table_id;
  logic         release_valid;
  logic [7:0]   release_id;
  logic [8:0]   tags_counted;

  // A set needs no bypass: a read's table bit is set at the second edge after
  // its issue, and its AR is on the pins no sooner than after the first, so
  // its first beat is in the return bus's input register no sooner than the
  // third edge, and is looked up after its bit is set. A release reaches the
  // table a cycle late, from the register below, and the lookup sees it
  // through that register in the meantime.
  for (genvar k = 0; k < 2; k++) begin : lookup
    assign lookup_known[k] = outstanding[lookup_id[k]] &
                             ~(release_valid & (release_id == lookup_id[k]));
  end

  // The table takes each read and each release from registers beside it, so
  // the 256-way decode of an ID is neither in the grant's cycle nor behind
  // the return bus's send decision. A read's first beat comes after the AR
  // has left the output register, which is later than the table bit.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      table_set     <= 1'b0;
      table_id      <= 8'd0;
      release_valid <= 1'b0;
      release_id    <= 8'd0;
    end else begin
      table_set     <= set_valid;
      table_id      <= set_id;
      release_valid <= clear_valid;
      release_id    <= clear_id;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      if (release_valid) begin
        outstanding[release_id] <= 1'b0;
      end
      if (table_set) begin
        outstanding[table_id] <= 1'b1;
      end
    end
  end

  // ---- Counters and flag ----
  logic peak_load;
  logic peak_clk;

  assign peak_load = tags_in_use > tags_peak;

  fdp_clk_gate u_peak_gate (
    .clk       (core_clk),
    .enable    (peak_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (!rst_n) begin
      tags_peak <= 9'd0;
    end else begin
      tags_peak <= tags_in_use;
    end
  end

  // The count takes releases from the release register too, and the count
  // read subtracts the release that is still in it, so it reads as if each
  // release were counted in its own cycle
  assign tags_in_use = tags_counted - 9'(release_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tags_counted <= 9'd0;
      unknown_id   <= 1'b0;
    end else begin
      tags_counted <= tags_counted + 9'(set_valid) - 9'(release_valid);

      if (drop_valid) begin
        unknown_id <= 1'b1;
      end
    end
  end

  // The return bus decides on its head beat with the table bit of its ID
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~head_valid | (head_known == (outstanding[head_id] & ~(release_valid & release_id == head_id))));

  // The partition reuses a tag only after its last beat has left this table
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~set_valid | ((~outstanding[set_id] | (release_valid & release_id == set_id)) &
                  ~(table_set & table_id == set_id)));

endmodule
