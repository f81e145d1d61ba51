// Processing element with four nibble multipliers, the predict accumulators and the score accumulate.
module attn_pe #(
  parameter int ROW = 0
) (
  input  logic        clk,             // tile clock
  input  logic        reset,
  input  logic        scan_en,

  // OPERAND SELECT
  input  logic [15:0] q_pair,
  input  logic [31:0] kv_column,       // lane bytes j, j+16, j+32 and j+48
  input  logic        load_predict,
  input  logic        load_exact,
  input  logic        load_value,
  input  logic        load_weight_sum, // V is taken as 1
  input  logic        serve,
  input  logic        query,
  input  logic [1:0]  subrow,
  input  logic        weight_write,
  input  logic [7:0]  weight,

  // ACCUMULATE
  input  logic        operand_first,   // the beat in the input register is beat 0 of its segment
  input  logic [13:0] maximum_0,
  input  logic [13:0] maximum_1,

  // READ PORTS
  input  logic [1:0]  read_select,
  output logic [13:0] score_read,
  output logic [23:0] score
);

  logic        operand_a_enable;
  logic        operand_b_enable;
  logic        accumulate_high_enable;
  logic        operand_a_clk;
  logic        operand_b_clk;
  logic        product_clk;
  logic        accumulate_low_clk;
  logic        accumulate_high_clk;

  logic [3:0]  q_own_high;
  logic [7:0]  q_select;
  logic [7:0]  kv_select;
  logic [7:0]  v_byte;
  logic [7:0]  operand_a_next;
  logic [15:0] operand_b_next;

  logic [7:0]  operand_a;              // hi(Q) twice, Q, or the weight through the value pass
  logic [15:0] operand_b;              // four hi(K), or {lo, hi, lo, hi} of K or V
  logic        mode_predict;
  logic        mode_value;
  logic        query_q;
  logic        operand_valid;
  logic        product_valid;

  logic signed [4:0] factor_a_high;
  logic signed [4:0] factor_a_low;
  logic signed [4:0] factor_b [4];
  logic signed [9:0] nibble_product [4];

  logic [7:0]  product_0;
  logic [7:0]  product_1;
  logic [7:0]  product_2;
  logic [7:0]  product_3;
  logic        product_predict;
  logic        product_exact;
  logic        product_first;
  logic        sign_1;
  logic [13:0] product_extended [4];

  logic [13:0] accumulator_low [2];   // predict scores 0 and 1, or the score
  logic [13:0] accumulator_high [2];  // predict scores 2 and 3
  logic [13:0] accumulator [4];
  logic [13:0] predict_sum [4];
  logic        clear;
  logic [13:0] maximum;
  logic [23:0] score_preload;
  logic [23:0] score_base;
  logic [23:0] product_combined;
  logic [23:0] score_sum;

  // CLOCK GATES
  assign operand_a_enable       = load_predict | ((load_exact | weight_write) & serve);
  assign operand_b_enable       = load_predict | ((load_exact | load_value | load_weight_sum) & serve);
  assign accumulate_high_enable = product_valid & product_predict;

  attn_clock_gate u_gate_operand_a (
    .clk         (clk),
    .enable      (operand_a_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_a_clk)
  );

  attn_clock_gate u_gate_operand_b (
    .clk         (clk),
    .enable      (operand_b_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_b_clk)
  );

  attn_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  attn_clock_gate u_gate_accumulate_low (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_low_clk)
  );

  attn_clock_gate u_gate_accumulate_high (
    .clk         (clk),
    .enable      (accumulate_high_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_high_clk)
  );

  // BEAT OWNERSHIP
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= operand_b_enable;
      product_valid <= operand_valid;
    end
  end

  // OPERAND SELECT
  assign q_own_high = q_pair[8*ROW + 4 +: 4];
  assign q_select   = query ? q_pair[15:8] : q_pair[7:0];
  assign kv_select  = kv_column[8*subrow +: 8];
  assign v_byte     = load_weight_sum ? 8'h01 : kv_select;

  always_comb begin
    if (weight_write) begin
      operand_a_next = weight;
    end else if (load_predict) begin
      operand_a_next = {q_own_high, q_own_high};
    end else begin
      operand_a_next = q_select;
    end
  end

  always_comb begin
    if (load_predict) begin
      operand_b_next = {kv_column[31:28], kv_column[23:20], kv_column[15:12], kv_column[7:4]};
    end else begin
      operand_b_next = {v_byte[3:0], v_byte[7:4], v_byte[3:0], v_byte[7:4]};
    end
  end

  always_ff @(posedge operand_a_clk) begin
    operand_a <= operand_a_next;
  end

  always_ff @(posedge operand_b_clk) begin
    operand_b    <= operand_b_next;
    mode_predict <= load_predict;
    mode_value   <= load_value | load_weight_sum;
    query_q      <= query;
  end

  // NIBBLE MULTIPLIERS
  // Each factor carries its own sign bit, so one 5 by 5 multiplier covers the
  // signed high and unsigned low nibbles of the exact and value products.
  assign factor_a_high = {~mode_value & operand_a[7], operand_a[7:4]};
  assign factor_a_low  = {mode_predict & operand_a[3], operand_a[3:0]};
  assign factor_b[0]   = {operand_b[3], operand_b[3:0]};
  assign factor_b[1]   = {mode_predict & operand_b[7], operand_b[7:4]};
  assign factor_b[2]   = {operand_b[11], operand_b[11:8]};
  assign factor_b[3]   = {mode_predict & operand_b[15], operand_b[15:12]};

  assign nibble_product[0] = factor_a_high * factor_b[0];
  assign nibble_product[1] = factor_a_high * factor_b[1];
  assign nibble_product[2] = factor_a_low * factor_b[2];
  assign nibble_product[3] = factor_a_low * factor_b[3];

  // Every nibble product fits eight bits. Products 1 and 3 are unsigned where both
  // factors are, and signed elsewhere.
  always_ff @(posedge product_clk) begin
    product_0       <= nibble_product[0][7:0];
    product_1       <= nibble_product[1][7:0];
    product_2       <= nibble_product[2][7:0];
    product_3       <= nibble_product[3][7:0];
    product_predict <= mode_predict;
    product_exact   <= ~mode_predict & ~mode_value;
    product_first   <= operand_first;
  end

  assign sign_1 = product_exact & product_1[7];

  // PREDICT ACCUMULATORS
  assign product_extended[0] = {{6{product_0[7]}}, product_0};
  assign product_extended[1] = {{6{product_1[7]}}, product_1};
  assign product_extended[2] = {{6{product_2[7]}}, product_2};
  assign product_extended[3] = {{6{product_3[7]}}, product_3};
  assign clear               = product_first & product_predict;

  for (genvar i = 0; i < 4; i++) begin : g_predict
    assign predict_sum[i] = clear ? product_extended[i] : accumulator[i] + product_extended[i];
  end

  // SCORE ACCUMULATE
  // The exact pass starts from -256 M - 1, so the converter reads R - S as the complement.
  // Product 3 is unsigned here and fills bits 7:0 beside product 0.
  assign maximum          = query_q ? maximum_1 : maximum_0;
  assign score_preload    = {~maximum[13], ~maximum[13], ~maximum, 8'hFF};
  assign score            = {accumulator[1][9:0], accumulator[0]};
  assign score_base       = product_exact ? (product_first ? score_preload : score) : 24'd0;
  assign product_combined = {{8{product_0[7]}}, product_0, product_3} + {{12{sign_1}}, product_1, 4'd0} + {{12{product_2[7]}}, product_2, 4'd0};
  assign score_sum        = score_base + product_combined;

  // Bits 13:10 of accumulator 1 are not part of the score, so they take the predict sum
  // in every pass instead of a multiplexer.
  always_ff @(posedge accumulate_low_clk) begin
    accumulator_low[0] <= product_predict ? predict_sum[0] : score_sum[13:0];
    accumulator_low[1] <= product_predict ? predict_sum[1] : {predict_sum[1][13:10], score_sum[23:14]};
  end

  always_ff @(posedge accumulate_high_clk) begin
    accumulator_high[0] <= predict_sum[2];
    accumulator_high[1] <= predict_sum[3];
  end

  assign accumulator[0] = accumulator_low[0];
  assign accumulator[1] = accumulator_low[1];
  assign accumulator[2] = accumulator_high[0];
  assign accumulator[3] = accumulator_high[1];

  // READ PORTS
  assign score_read = accumulator[read_select];

endmodule
