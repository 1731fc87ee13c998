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

  // Return beat lookup: each ID's bit as the table holds it in the next
  // cycle, after this cycle's release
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

  // A set needs no bypass: a read's table bit is set at the second edge after
  // its issue, and its AR is on the pins no sooner than after the first, so
  // its first beat is in the return bus's input register no sooner than the
  // third edge, and is looked up after its bit is set.
  for (genvar k = 0; k < 2; k++) begin : lookup
    assign lookup_known[k] = outstanding[lookup_id[k]] &
                             ~(clear_valid & (clear_id == lookup_id[k]));
  end

  // The table takes each read from a register beside it, so the 256-way
  // decode of the ID is not in the grant's cycle. Its first beat comes after
  // the AR has left the output register, which is later than the table bit.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      table_set <= 1'b0;
      table_id  <= 8'd0;
    end else begin
      table_set <= set_valid;
      table_id  <= set_id;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      if (clear_valid) begin
        outstanding[clear_id] <= 1'b0;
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

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tags_in_use <= 9'd0;
      unknown_id  <= 1'b0;
    end else begin
      tags_in_use <= tags_in_use + 9'(set_valid) - 9'(clear_valid);

      if (drop_valid) begin
        unknown_id <= 1'b1;
      end
    end
  end

  // The return bus decides on its head beat with the table bit of its ID
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~head_valid | (head_known == outstanding[head_id]));

  // The partition reuses a tag only after its last beat has left this table
  assert property (@(posedge core_clk) disable iff (!rst_n)
    ~set_valid | (~outstanding[set_id] & ~(table_set & table_id == set_id)));

endmodule
