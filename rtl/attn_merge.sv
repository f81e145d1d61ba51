// Merge of the PE products into the two query sums, the weight sums and the lane register.
module attn_merge (
  input  logic          clk,           // tile clock
  input  logic          scan_en,

  // QUERY SELECT, PE (r, j) at index 16r + j
  input  logic          select_load,
  input  logic [31:0]   serve,
  input  logic [31:0]   query,

  // SUMS
  input  logic [511:0]  products,      // PE (r, j) at bits 16(16r + j) + 15 : 16(16r + j)
  input  logic          group_load,
  input  logic          weight_load,

  // LANE
  input  logic          lane_sum,
  input  logic          lane_weight,
  input  logic [2:0]    lane_mask,
  input  logic [15:0]   marks_0,       // sub-row of row 0 in the mark read of this cycle
  input  logic [95:0]   mask_lane,     // mask bits 127:64 and 31:0 from the store
  output logic [47:0]   lane
);

  logic               select_clk;
  logic               group_clk;
  logic               weight_clk;
  logic               lane_clk;
  logic               lane_enable;

  logic [31:0]        select_0;
  logic [31:0]        select_1;
  logic signed [15:0] product [32];
  logic signed [18:0] term [2][32];
  logic signed [18:0] group_sum_next [2][4];
  logic signed [18:0] group_sum [2][4];
  logic signed [20:0] total [2];
  logic [13:0]        weight_sum [2];
  logic [47:0]        lane_next;

  // CLOCK GATES
  assign lane_enable = lane_sum | lane_weight | (|lane_mask);

  attn_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  attn_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  attn_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (weight_load),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  attn_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // QUERY SELECT
  // Taken once per pass with the weight-sum beat, because the pass index moves on
  // while the last value beats are still in the merge.
  always_ff @(posedge select_clk) begin
    select_0 <= serve & ~query;
    select_1 <= serve & query;
  end

  // GROUP SUMS
  // A group is the eight PEs of four adjacent columns.
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      assign product[16*r + j] = products[16*(16*r + j) +: 16];
      assign term[0][16*r + j] = select_0[16*r + j] ? 19'(product[16*r + j]) : 19'sd0;
      assign term[1][16*r + j] = select_1[16*r + j] ? 19'(product[16*r + j]) : 19'sd0;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_query
    for (genvar g = 0; g < 4; g++) begin : g_group
      assign group_sum_next[q][g] = term[q][4*g] + term[q][4*g+1] + term[q][4*g+2] + term[q][4*g+3] + term[q][16+4*g] + term[q][16+4*g+1] + term[q][16+4*g+2] + term[q][16+4*g+3];
    end
  end

  always_ff @(posedge group_clk) begin
    group_sum <= group_sum_next;
  end

  // QUERY SUMS
  assign total[0] = 21'(group_sum[0][0]) + 21'(group_sum[0][1]) + 21'(group_sum[0][2]) + 21'(group_sum[0][3]);
  assign total[1] = 21'(group_sum[1][0]) + 21'(group_sum[1][1]) + 21'(group_sum[1][2]) + 21'(group_sum[1][3]);

  always_ff @(posedge weight_clk) begin
    weight_sum[0] <= total[0][13:0];
    weight_sum[1] <= total[1][13:0];
  end

  // LANE REGISTER
  always_comb begin
    if (lane_mask[0]) begin
      lane_next = {marks_0, mask_lane[31:0]};
    end else if (lane_mask[1]) begin
      lane_next = {mask_lane[63:32], marks_0};
    end else if (lane_mask[2]) begin
      lane_next = {16'd0, mask_lane[95:64]};
    end else if (lane_weight) begin
      lane_next = {10'd0, weight_sum[1], 10'd0, weight_sum[0]};
    end else begin
      lane_next = {{3{total[1][20]}}, total[1], {3{total[0][20]}}, total[0]};
    end
  end

  always_ff @(posedge lane_clk) begin
    lane <= lane_next;
  end

endmodule
