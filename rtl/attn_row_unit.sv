// Row unit of one PE row: row maximum, marks and the conversion of scores to weights.
module attn_row_unit (
  input  logic           clk,           // tile clock
  input  logic           scan_en,

  // ROW MAXIMUM
  input  logic [223:0]   scores_read,   // one predicted score of every PE, PE j at bits 14j+13:14j
  input  logic           max_load,
  input  logic           max_update,
  input  logic           max_first,
  input  logic [12:0]    margin,
  output logic [13:0]    maximum,

  // MARKS
  output logic [15:0]    marks,         // one sub-row of the row, column j at bit j

  // WEIGHT CONVERSION
  input  logic [383:0]   scores,        // exact scores, PE j at bits 24j+23:24j
  input  logic           convert_read,
  input  logic [1:0]     convert_group, // converter c takes PE 4c + group
  input  logic [4:0]     shift,
  output logic [31:0]    weights        // converter c at bits 8c+7:8c
);

  localparam logic signed [14:0] THRESHOLD_FLOOR = -15'sd4096;

  localparam logic [7:0] TABLE [16] = '{
    8'd255, 8'd244, 8'd234, 8'd224, 8'd214, 8'd205, 8'd197, 8'd188,
    8'd180, 8'd173, 8'd165, 8'd158, 8'd152, 8'd145, 8'd139, 8'd133
  };

  logic                group_clk;
  logic                maximum_clk;
  logic                convert_clk;

  logic signed [13:0]  candidate [16];
  logic signed [13:0]  group_max [4];
  logic signed [13:0]  group_max_next [4];
  logic signed [13:0]  maximum_q;
  logic signed [13:0]  maximum_next;
  logic signed [13:0]  finalist [5];
  logic signed [14:0]  margin_difference;
  logic signed [13:0]  threshold;
  logic                wins_01;
  logic                wins_02;
  logic                wins_03;
  logic                wins_04;
  logic                wins_12;
  logic                wins_13;
  logic                wins_14;
  logic                wins_23;
  logic                wins_24;
  logic                wins_34;
  logic [4:0]          winner;

  logic [13:0]         overflow_mask;
  logic [23:0]         converted [4];
  logic [21:0]         distance [4];        // x = max(R - S, 0)
  logic [21:0]         distance_shifted [4];
  logic [7:0]          exponent [4];        // u = x >> shift, below 256
  logic                overflow [4];        // u >= 256

  // CLOCK GATES
  attn_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (max_load),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  attn_clock_gate u_gate_maximum (
    .clk         (clk),
    .enable      (max_update),
    .test_enable (scan_en),
    .gated_clk   (maximum_clk)
  );

  attn_clock_gate u_gate_convert (
    .clk         (clk),
    .enable      (convert_read),
    .test_enable (scan_en),
    .gated_clk   (convert_clk)
  );

  // GROUP MAXIMA
  // Each group of four reads compares all six pairs at once, one comparator deep.
  for (genvar j = 0; j < 16; j++) begin : g_candidate
    assign candidate[j] = scores_read[14*j +: 14];
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic ge_01;
    logic ge_02;
    logic ge_03;
    logic ge_12;
    logic ge_13;
    logic ge_23;
    logic [3:0] pick;

    assign ge_01 = candidate[4*g] >= candidate[4*g+1];
    assign ge_02 = candidate[4*g] >= candidate[4*g+2];
    assign ge_03 = candidate[4*g] >= candidate[4*g+3];
    assign ge_12 = candidate[4*g+1] >= candidate[4*g+2];
    assign ge_13 = candidate[4*g+1] >= candidate[4*g+3];
    assign ge_23 = candidate[4*g+2] >= candidate[4*g+3];

    assign pick[0] = ge_01 & ge_02 & ge_03;
    assign pick[1] = ~ge_01 & ge_12 & ge_13;
    assign pick[2] = ~ge_02 & ~ge_12 & ge_23;
    assign pick[3] = ~ge_03 & ~ge_13 & ~ge_23;

    assign group_max_next[g] = ({14{pick[0]}} & candidate[4*g]) | ({14{pick[1]}} & candidate[4*g+1]) | ({14{pick[2]}} & candidate[4*g+2]) | ({14{pick[3]}} & candidate[4*g+3]);
  end

  always_ff @(posedge group_clk) begin
    group_max <= group_max_next;
  end

  // RUNNING MAXIMUM
  // The four group maxima and the running maximum meet in one all-pairs stage.
  // The running maximum sits out the first read.
  assign finalist[0] = group_max[0];
  assign finalist[1] = group_max[1];
  assign finalist[2] = group_max[2];
  assign finalist[3] = group_max[3];
  assign finalist[4] = maximum_q;

  assign wins_01 = finalist[0] >= finalist[1];
  assign wins_02 = finalist[0] >= finalist[2];
  assign wins_03 = finalist[0] >= finalist[3];
  assign wins_04 = max_first | (finalist[0] >= finalist[4]);
  assign wins_12 = finalist[1] >= finalist[2];
  assign wins_13 = finalist[1] >= finalist[3];
  assign wins_14 = max_first | (finalist[1] >= finalist[4]);
  assign wins_23 = finalist[2] >= finalist[3];
  assign wins_24 = max_first | (finalist[2] >= finalist[4]);
  assign wins_34 = max_first | (finalist[3] >= finalist[4]);

  assign winner[0] = wins_01 & wins_02 & wins_03 & wins_04;
  assign winner[1] = ~wins_01 & wins_12 & wins_13 & wins_14;
  assign winner[2] = ~wins_02 & ~wins_12 & wins_23 & wins_24;
  assign winner[3] = ~wins_03 & ~wins_13 & ~wins_23 & wins_34;
  assign winner[4] = ~wins_04 & ~wins_14 & ~wins_24 & ~wins_34;

  always_comb begin
    maximum_next = 14'sd0;
    for (int a = 0; a < 5; a++) begin
      maximum_next = maximum_next | ({14{winner[a]}} & finalist[a]);
    end
  end

  always_ff @(posedge maximum_clk) begin
    maximum_q <= maximum_next;
  end

  assign maximum = maximum_q;

  // MARKS
  // The reads after the maximum bring one sub-row a cycle against M - margin. A threshold
  // below the lowest predicted score (-3584) marks every key, so it is held at -4096.
  assign margin_difference = 15'(maximum_q) - $signed({2'b00, margin});
  assign threshold         = (margin_difference < THRESHOLD_FLOOR) ? -14'sd4096 : margin_difference[13:0];

  for (genvar j = 0; j < 16; j++) begin : g_mark
    assign marks[j] = candidate[j] >= threshold;
  end

  // WEIGHT CONVERSION
  // The accumulator holds S - R - 1, so a negative value is the complement of R - S.
  // Bit 8 + i of x makes u reach 256 when i >= shift.
  for (genvar i = 0; i < 14; i++) begin : g_overflow_mask
    assign overflow_mask[i] = shift <= 5'(i);
  end

  for (genvar c = 0; c < 4; c++) begin : g_convert
    assign converted[c]      = scores[24*(4*c + int'(convert_group)) +: 24];
    assign distance[c]         = converted[c][23] ? ~converted[c][21:0] : 22'd0;
    assign distance_shifted[c] = distance[c] >> shift;

    always_ff @(posedge convert_clk) begin
      exponent[c] <= distance_shifted[c][7:0];
      overflow[c] <= |(distance[c][21:8] & overflow_mask);
    end

    assign weights[8*c +: 8] = (overflow[c] | exponent[c][7]) ? 8'd0 : (TABLE[exponent[c][3:0]] >> exponent[c][6:4]);
  end

endmodule
