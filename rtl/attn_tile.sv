// Tile of two PE rows serving one query pair, with the feedthroughs of the operand bus and result lanes.
module attn_tile (
  // SOUTH EDGE
  input  logic         clk,
  input  logic         reset,
  input  logic         stall,
  input  logic [12:0]  margin,
  input  logic [4:0]   shift,
  input  logic         scan_en,
  input  logic         test_mode,
  // WEST EDGE
  input  logic         bus_in_valid,
  input  logic         bus_in_ahead,
  input  logic [1:0]   bus_in_kind,
  input  logic [255:0] bus_in_q,
  input  logic [511:0] bus_in_kv,
  output logic [767:0] res_out,
  input  logic [15:0]  scan_in,
  // EAST EDGE
  output logic         bus_out_valid,
  output logic         bus_out_ahead,
  output logic [1:0]   bus_out_kind,
  output logic [255:0] bus_out_q,
  output logic [511:0] bus_out_kv,
  input  logic [767:0] res_in,
  output logic [15:0]  scan_out
);

  logic          stall_q;
  logic          ahead_q;
  logic          tile_enable;
  logic          tile_clk;
  logic          entry_clk;

  // ENTRY REGISTER
  logic          entry_valid;
  logic [1:0]    entry_kind;
  logic [15:0]   entry_q;
  logic [511:0]  entry_kv;

  // CONTROL
  logic          load_predict;
  logic          load_exact;
  logic          load_value;
  logic          load_weight_sum;
  logic          config_low;
  logic          config_high;
  logic [1:0]    pass_next;
  logic [12:0]   margin_block;
  logic [4:0]    shift_block;
  logic          operand_first;
  logic          max_load;
  logic [1:0]    read_select;
  logic          max_update;
  logic          max_first;
  logic [3:0]    mark_load;
  logic          convert_read;
  logic [1:0]    convert_group;
  logic [3:0]    weight_write;
  logic          select_load;
  logic          group_load;
  logic          weight_load;
  logic          lane_sum;
  logic          lane_weight;
  logic [2:0]    lane_mask;
  logic          busy;

  // DECODE AND MASKS
  logic [31:0]   serve;
  logic [31:0]   query;
  logic [63:0]   subrow;
  logic [95:0]   mask_lane;

  // ROW UNITS
  logic [223:0]  scores_read [2];
  logic [383:0]  scores [2];
  logic [13:0]   maximum [2];
  logic [15:0]   marks [2];
  logic [31:0]   weights [2];
  logic [511:0]  products;
  logic [47:0]   lane;

  // FEEDTHROUGHS
  assign bus_out_valid   = bus_in_valid;
  assign bus_out_ahead   = bus_in_ahead;
  assign bus_out_kind    = bus_in_kind;
  assign bus_out_q       = {16'd0, bus_in_q[255:16]};
  assign bus_out_kv      = bus_in_kv;
  assign res_out[767:48] = res_in[719:0];
  assign res_out[47:0]   = lane;
  assign scan_out        = 16'd0;

  // STALL AND LOOK-AHEAD
  // These two flops run on the free clock: the look-ahead opens the tile gate,
  // and the stall flop closes it, which holds every register of the tile.
  always_ff @(posedge clk) begin
    stall_q <= stall;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_q <= 1'b0;
    end else if (!stall_q) begin
      ahead_q <= bus_in_ahead;
    end
  end

  // TILE CLOCK GATE
  assign tile_enable = reset | (~stall_q & (ahead_q | busy));

  attn_clock_gate u_gate_tile (
    .clk         (clk),
    .enable      (tile_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // ENTRY REGISTER
  attn_clock_gate u_gate_entry (
    .clk         (tile_clk),
    .enable      (ahead_q),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_kind <= bus_in_kind;
    entry_q    <= bus_in_q[15:0];
    entry_kv   <= bus_in_kv;
  end

  always_ff @(posedge tile_clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= bus_in_valid & ahead_q;
    end
  end

  // CONTROL
  attn_tile_control u_control (
    .clk             (tile_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_kind      (entry_kind),
    .margin          (margin),
    .shift           (shift),
    .load_predict    (load_predict),
    .load_exact      (load_exact),
    .load_value      (load_value),
    .load_weight_sum (load_weight_sum),
    .config_low      (config_low),
    .config_high     (config_high),
    .pass_next       (pass_next),
    .margin_block    (margin_block),
    .shift_block     (shift_block),
    .operand_first   (operand_first),
    .max_load        (max_load),
    .read_select     (read_select),
    .max_update      (max_update),
    .max_first       (max_first),
    .mark_load       (mark_load),
    .convert_read    (convert_read),
    .convert_group   (convert_group),
    .weight_write    (weight_write),
    .select_load     (select_load),
    .group_load      (group_load),
    .weight_load     (weight_load),
    .lane_sum        (lane_sum),
    .lane_weight     (lane_weight),
    .lane_mask       (lane_mask),
    .busy            (busy)
  );

  // MASK STORE AND DECODE
  attn_tile_assign u_assign (
    .clk         (tile_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .mark_load   (mark_load),
    .marks_0     (marks[0]),
    .marks_1     (marks[1]),
    .mask_lane   (mask_lane),
    .entry_q     (entry_q),
    .config_low  (config_low),
    .config_high (config_high),
    .pass_next   (pass_next),
    .serve       (serve),
    .query       (query),
    .subrow      (subrow)
  );

  // PE ARRAY
  // PE (r, j) takes the K/V bytes j, j+16, j+32 and j+48 and converter j / 4 of row unit r.
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar j = 0; j < 16; j++) begin : g_column
      attn_pe #(
        .ROW (r)
      ) u_pe (
        .clk             (tile_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .q_pair          (entry_q),
        .kv_column       ({entry_kv[8*(j+48) +: 8], entry_kv[8*(j+32) +: 8], entry_kv[8*(j+16) +: 8], entry_kv[8*j +: 8]}),
        .load_predict    (load_predict),
        .load_exact      (load_exact),
        .load_value      (load_value),
        .load_weight_sum (load_weight_sum),
        .serve           (serve[16*r + j]),
        .query           (query[16*r + j]),
        .subrow          (subrow[2*(16*r + j) +: 2]),
        .weight_write    (weight_write[j % 4]),
        .weight          (weights[r][8*(j / 4) +: 8]),
        .operand_first   (operand_first),
        .maximum_0       (maximum[0]),
        .maximum_1       (maximum[1]),
        .read_select     (read_select),
        .score_read      (scores_read[r][14*j +: 14]),
        .score           (scores[r][24*j +: 24])
      );

      assign products[16*(16*r + j) +: 16] = scores[r][24*j +: 16];
    end
  end

  // ROW UNITS
  for (genvar r = 0; r < 2; r++) begin : g_row_unit
    attn_row_unit u_row_unit (
      .clk           (tile_clk),
      .scan_en       (scan_en),
      .scores_read   (scores_read[r]),
      .max_load      (max_load),
      .max_update    (max_update),
      .max_first     (max_first),
      .margin        (margin_block),
      .maximum       (maximum[r]),
      .marks         (marks[r]),
      .scores        (scores[r]),
      .convert_read  (convert_read),
      .convert_group (convert_group),
      .shift         (shift_block),
      .weights       (weights[r])
    );
  end

  // MERGE AND LANE REGISTER
  attn_merge u_merge (
    .clk         (tile_clk),
    .scan_en     (scan_en),
    .select_load (select_load),
    .serve       (serve),
    .query       (query),
    .products    (products),
    .group_load  (group_load),
    .weight_load (weight_load),
    .lane_sum    (lane_sum),
    .lane_weight (lane_weight),
    .lane_mask   (lane_mask),
    .marks_0     (marks[0]),
    .mask_lane   (mask_lane),
    .lane        (lane)
  );

endmodule
