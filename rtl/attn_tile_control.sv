// Tile control: beat counters, pass index, stage flags and the drain sequences after predict and exact.
module attn_tile_control
  import attn_pkg::*;
(
  input  logic        clk,              // tile clock
  input  logic        reset,
  input  logic        scan_en,

  // ENTRY STAGE
  input  logic        entry_valid,
  input  logic [1:0]  entry_kind,
  input  logic [12:0] margin,
  input  logic [4:0]  shift,
  output logic        load_predict,
  output logic        load_exact,
  output logic        load_value,
  output logic        load_weight_sum,
  output logic        config_low,
  output logic        config_high,
  output logic [1:0]  pass_next,
  output logic [12:0] margin_block,
  output logic [4:0]  shift_block,

  // OPERAND STAGE
  output logic        operand_first,

  // ROW UNITS
  output logic        max_load,
  output logic [1:0]  read_select,
  output logic        max_update,
  output logic        max_first,
  output logic [3:0]  mark_load,        // bit s: marks of sub-row s
  output logic        convert_read,
  output logic [1:0]  convert_group,
  output logic [3:0]  weight_write,     // bit g: PEs 4c + g take their weight

  // MERGE
  output logic        select_load,
  output logic        group_load,
  output logic        weight_load,
  output logic        lane_sum,
  output logic        lane_weight,
  output logic [2:0]  lane_mask,

  output logic        busy
);

  logic        parameter_clk;
  logic        load_parameters;

  logic        load_config;
  logic        load_data;
  logic [5:0]  beat;
  logic        beat_first;
  logic        beat_last;
  logic [1:0]  pass;
  logic        config_second;

  // OPERAND STAGE
  logic        operand_predict;
  logic        operand_exact;
  logic        operand_value;
  logic        operand_weight_sum;
  logic        operand_last;

  // PRODUCT STAGE
  logic        product_predict;
  logic        product_exact;
  logic        product_value;
  logic        product_weight_sum;
  logic        product_last;

  // ACCUMULATE STAGE
  logic        result_value;
  logic        result_weight_sum;
  logic        result_last;

  // MERGE STAGE
  logic        merge_value;
  logic        merge_last;
  logic        merge_weight_sum;
  logic        weight_beat;

  // DRAIN SEQUENCES
  logic [9:0]  predict_drain;       // bit i: cycle c63 + 4 + i
  logic [4:0]  exact_drain;         // bit i: cycle e63 + 4 + i

  // ENTRY STAGE
  assign load_predict = entry_valid & (entry_kind == KIND_PREDICT);
  assign load_config  = entry_valid & (entry_kind == KIND_CONFIG);
  assign load_exact   = entry_valid & (entry_kind == KIND_EXACT);
  assign load_value   = entry_valid & (entry_kind == KIND_VALUE);
  assign load_data    = load_predict | load_exact | load_value;
  assign beat_first   = beat == 6'd0;
  assign beat_last    = beat == 6'd63;
  assign config_low   = load_config & ~config_second;
  assign config_high  = load_config & config_second;

  always_comb begin
    if (load_predict & beat_first) begin
      pass_next = 2'd0;
    end else if (load_value & beat_last) begin
      pass_next = pass + 2'd1;
    end else begin
      pass_next = pass;
    end
  end

  // Segments hold exactly 64 beats, so one counter wraps from segment to segment.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat          <= 6'd0;
      pass          <= 2'd0;
      config_second <= 1'b0;
    end else begin
      if (load_data) begin
        beat <= beat + 6'd1;
      end
      pass <= pass_next;
      if (load_predict) begin
        config_second <= 1'b0;
      end else if (load_config) begin
        config_second <= ~config_second;
      end
    end
  end

  // BLOCK PARAMETERS
  assign load_parameters = load_predict & beat_first;

  attn_clock_gate u_gate_parameter (
    .clk         (clk),
    .enable      (load_parameters),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    margin_block <= margin;
    shift_block  <= shift;
  end

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_predict    <= 1'b0;
      operand_exact      <= 1'b0;
      operand_value      <= 1'b0;
      operand_weight_sum <= 1'b0;
      operand_first      <= 1'b0;
      operand_last       <= 1'b0;
      product_predict    <= 1'b0;
      product_exact      <= 1'b0;
      product_value      <= 1'b0;
      product_weight_sum <= 1'b0;
      product_last       <= 1'b0;
      result_value       <= 1'b0;
      result_weight_sum  <= 1'b0;
      result_last        <= 1'b0;
      merge_value        <= 1'b0;
      merge_last         <= 1'b0;
      merge_weight_sum   <= 1'b0;
      weight_beat        <= 1'b0;
    end else begin
      operand_predict    <= load_predict;
      operand_exact      <= load_exact;
      operand_value      <= load_value;
      operand_weight_sum <= load_weight_sum;
      operand_first      <= load_data & beat_first;
      operand_last       <= load_data & beat_last;
      product_predict    <= operand_predict;
      product_exact      <= operand_exact;
      product_value      <= operand_value;
      product_weight_sum <= operand_weight_sum;
      product_last       <= operand_last;
      result_value       <= product_value;
      result_weight_sum  <= product_weight_sum;
      result_last        <= product_value & product_last;
      merge_value        <= result_value;
      merge_last         <= result_last;
      merge_weight_sum   <= result_weight_sum;
      weight_beat        <= merge_last;
    end
  end

  // DRAIN SEQUENCES
  // After predict beat 63 the accumulators are read four times for the maximum and four
  // times against the threshold, and the mask beats start with the third mark read.
  // After exact beat 63 the converters read four times, each weight is written a cycle
  // later, and the weight-sum beat then enters the PEs.
  always_ff @(posedge clk) begin
    if (reset) begin
      predict_drain <= 10'd0;
      exact_drain   <= 5'd0;
    end else begin
      predict_drain <= {predict_drain[8:0], product_predict & product_last};
      exact_drain   <= {exact_drain[3:0], product_exact & product_last};
    end
  end

  assign max_load        = |predict_drain[3:0];
  assign read_select[1]  = predict_drain[2] | predict_drain[3] | predict_drain[7] | predict_drain[8];
  assign read_select[0]  = predict_drain[1] | predict_drain[3] | predict_drain[6] | predict_drain[8];
  assign max_update      = |predict_drain[4:1];
  assign max_first       = predict_drain[1];
  assign mark_load       = predict_drain[8:5];
  assign lane_mask       = predict_drain[9:7];

  assign convert_read    = |exact_drain[3:0];
  assign convert_group   = {exact_drain[2] | exact_drain[3], exact_drain[1] | exact_drain[3]};
  assign weight_write    = exact_drain[4:1];
  assign load_weight_sum = exact_drain[4];

  // MERGE
  assign select_load = load_weight_sum;
  assign group_load  = result_value | result_weight_sum;
  assign weight_load = merge_weight_sum;
  assign lane_sum    = merge_value;
  assign lane_weight = weight_beat;

  // ACTIVITY
  assign busy = entry_valid | operand_predict | operand_exact | operand_value | operand_weight_sum | product_predict | product_exact | product_value | product_weight_sum | result_value | result_weight_sum | merge_value | merge_weight_sum | weight_beat | (|predict_drain) | (|exact_drain);

endmodule
