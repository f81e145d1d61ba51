// Mask store, assignment capture and the decode of the sub-row that each PE serves.
module attn_tile_assign (
  input  logic          clk,           // tile clock
  input  logic          reset,
  input  logic          scan_en,

  // MASK STORE
  input  logic [3:0]    mark_load,     // bit s: sub-row s of both rows
  input  logic [15:0]   marks_0,
  input  logic [15:0]   marks_1,
  output logic [95:0]   mask_lane,     // mask bits 127:64 and 31:0 for the lane

  // ASSIGNMENT
  input  logic [15:0]   entry_q,
  input  logic          config_low,
  input  logic          config_high,
  input  logic [1:0]    pass_next,

  // DECODE, PE (r, j) at index 16r + j
  output logic [31:0]   serve,
  output logic [31:0]   query,
  output logic [63:0]   subrow
);

  logic [3:0]   mask_clk;
  logic         low_clk;
  logic         high_clk;

  logic [127:0] mask;
  logic         mask_valid;
  logic         mask_valid_next;
  logic [23:0]  assignment;
  logic [23:0]  assignment_next;
  logic [15:0]  bin_match;         // bit 8r + n: sub-row n sits in bin 2p + r of the pass
  logic [15:0]  bin_match_next;

  // CLOCK GATES
  for (genvar s = 0; s < 4; s++) begin : g_gate_mask
    attn_clock_gate u_gate_mask (
      .clk         (clk),
      .enable      (mark_load[s]),
      .test_enable (scan_en),
      .gated_clk   (mask_clk[s])
    );
  end

  attn_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (config_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  attn_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (config_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // MASK STORE
  // Bit 16n + j of the mask is column j of sub-row n = 4r + s.
  for (genvar s = 0; s < 4; s++) begin : g_mask
    logic [15:0] row_0;
    logic [15:0] row_1;

    always_ff @(posedge mask_clk[s]) begin
      row_0 <= marks_0;
      row_1 <= marks_1;
    end

    assign mask[16*s +: 16]     = row_0;
    assign mask[16*(4+s) +: 16] = row_1;
  end

  assign mask_lane       = {mask[127:64], mask[31:0]};
  assign mask_valid_next = mask_valid | mark_load[3];

  // ASSIGNMENT
  assign assignment_next[15:0]  = config_low ? entry_q : assignment[15:0];
  assign assignment_next[23:16] = config_high ? entry_q[7:0] : assignment[23:16];

  always_ff @(posedge low_clk) begin
    assignment[15:0] <= entry_q;
  end

  always_ff @(posedge high_clk) begin
    assignment[23:16] <= entry_q[7:0];
  end

  // BIN MATCH
  // The match is taken from the next assignment and pass index, so it is ready with them.
  for (genvar r = 0; r < 2; r++) begin : g_row_match
    for (genvar n = 0; n < 8; n++) begin : g_sub_row_match
      assign bin_match_next[8*r + n] = mask_valid_next & (assignment_next[3*n +: 3] == {pass_next, 1'(r)});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid <= 1'b0;
      bin_match  <= 16'd0;
    end else begin
      mask_valid <= mask_valid_next;
      bin_match  <= bin_match_next;
    end
  end

  // DECODE
  // The sub-rows of one bin share no marked column, so at most one sub-row hits a PE.
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      logic [7:0] hit;

      for (genvar n = 0; n < 8; n++) begin : g_hit
        assign hit[n] = bin_match[8*r + n] & mask[16*n + j];
      end

      assign serve[16*r + j]       = |hit;
      assign query[16*r + j]       = |hit[7:4];
      assign subrow[2*(16*r + j)+1] = hit[2] | hit[3] | hit[6] | hit[7];
      assign subrow[2*(16*r + j)]   = hit[1] | hit[3] | hit[5] | hit[7];
    end
  end

endmodule
