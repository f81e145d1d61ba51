// Bastia-ATTN packed sparse-attention array: top-level control and the row of tiles.
module bastia_attn #(
  parameter int ARRAY_ROWS = 32
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // OPERAND STREAM
  input  logic         op_valid,
  output logic         op_ready,
  output logic [1:0]   op_seg,
  input  logic [767:0] op_data,

  // RESULT STREAM
  output logic         res_valid,
  input  logic         res_ready,
  output logic [767:0] res_data,
  output logic         res_last,
  output logic         res_final,

  // REGISTER PORT
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  localparam int TILES     = ARRAY_ROWS / 2;
  localparam int HALF      = TILES / 2;
  localparam int LOW_BITS  = 48 * HALF;
  localparam int HIGH_BITS = 48 * (TILES - HALF);
  localparam int LANE_BITS = 48 * TILES;

  // CONTROL
  logic         reset;
  logic         reset_ahead;
  logic         stall_port;
  logic         stall;
  logic         west_reset;
  logic [12:0]  west_margin;
  logic [4:0]   west_shift;
  logic         east_reset;
  logic         east_stall;
  logic [12:0]  east_margin;
  logic [4:0]   east_shift;

  // INGRESS AND SEQUENCER
  logic         accept_open;
  logic         push;
  logic         beat_ready;
  logic         commit;
  logic         slot_valid;
  logic [1:0]   slot_kind;
  logic         slot_skid;
  logic [1:0]   slot_config;
  logic [255:0] config_q0;
  logic [255:0] config_q1;
  logic         block_start;
  logic [12:0]  margin_block;
  logic [4:0]   shift_block;
  logic [2:0]   passes_packed;
  logic [2:0]   capture_low;
  logic [2:0]   capture_high;
  logic         pack_clear_early;
  logic [7:0]   pack_step_early;
  logic         mask_lane_early;
  logic [2:0]   passes;
  logic         token_valid;
  logic         token_last;
  logic         token_final;
  logic         stopped;

  // EGRESS
  logic [LANE_BITS-1:0] west_lanes;
  logic                 lane_capture_early;
  logic [LANE_BITS-1:0] result_data;
  logic                 final_event;
  logic                 abort_sent;

  // REGISTERS
  logic         enable_next;
  logic [12:0]  margin;
  logic [4:0]   shift;
  logic         request_level;
  logic         request_write;
  logic [13:0]  request_address;
  logic [31:0]  request_data;
  logic         acknowledge_level;
  logic [31:0]  read_data;

  // OPERAND BUS AND RESULT LANES
  logic [TILES-1:0] bus_in_valid;
  logic [TILES-1:0] bus_in_ahead;
  logic [1:0]       bus_in_kind [TILES];
  logic [255:0]     bus_in_q [TILES];
  logic [511:0]     bus_in_kv [TILES];
  logic [TILES-1:0] bus_out_valid;
  logic [TILES-1:0] bus_out_ahead;
  logic [1:0]       bus_out_kind [TILES];
  logic [255:0]     bus_out_q [TILES];
  logic [511:0]     bus_out_kv [TILES];
  logic [767:0]     res_in [TILES];
  logic [767:0]     res_out [TILES];
  logic [15:0]      tile_scan_in [TILES];
  logic [15:0]      tile_scan_out [TILES];
  logic [HIGH_BITS-1:0] mid_lanes;

  // TOP REGION STAGE
  attn_top_stage u_top_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .res_ready    (res_ready),
    .margin_block (margin_block),
    .shift_block  (shift_block),
    .reset        (reset),
    .reset_ahead  (reset_ahead),
    .stall_port   (stall_port),
    .stall        (stall),
    .tile_reset   (west_reset),
    .tile_margin  (west_margin),
    .tile_shift   (west_shift)
  );

  // INGRESS
  attn_ingress u_ingress (
    .clk         (clk),
    .reset       (reset),
    .reset_ahead (reset_ahead),
    .stall       (stall),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_data     (op_data),
    .op_ready    (op_ready),
    .accept_open (accept_open),
    .push        (push),
    .beat_ready  (beat_ready),
    .slot_valid  (slot_valid),
    .slot_kind   (slot_kind),
    .slot_skid   (slot_skid),
    .commit      (commit),
    .slot_config (slot_config),
    .config_q0   (config_q0),
    .config_q1   (config_q1),
    .bus_valid   (bus_in_valid[0]),
    .bus_ahead   (bus_in_ahead[0]),
    .bus_kind    (bus_in_kind[0]),
    .bus_q       (bus_in_q[0]),
    .bus_kv      (bus_in_kv[0])
  );

  // SEQUENCER
  attn_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .reset_ahead     (reset_ahead),
    .stall           (stall),
    .scan_en         (scan_en),
    .push            (push),
    .enable_next     (enable_next),
    .margin          (margin),
    .shift           (shift),
    .abort_sent      (abort_sent),
    .op_seg          (op_seg),
    .accept_open     (accept_open),
    .block_start     (block_start),
    .margin_block    (margin_block),
    .shift_block     (shift_block),
    .beat_ready      (beat_ready),
    .commit          (commit),
    .slot_valid      (slot_valid),
    .slot_kind       (slot_kind),
    .slot_skid       (slot_skid),
    .slot_config     (slot_config),
    .passes_packed   (passes_packed),
    .capture_low     (capture_low),
    .capture_high    (capture_high),
    .pack_clear_early (pack_clear_early),
    .pack_step_early  (pack_step_early),
    .mask_lane_early (mask_lane_early),
    .passes          (passes),
    .token_valid     (token_valid),
    .token_last      (token_last),
    .token_final     (token_final),
    .stopped         (stopped)
  );

  // PACKER
  attn_packer #(
    .TILES (TILES)
  ) u_packer (
    .clk           (clk),
    .reset         (reset),
    .stall         (stall),
    .scan_en       (scan_en),
    .lanes         (west_lanes),
    .capture_low   (capture_low),
    .capture_high  (capture_high),
    .pack_clear_early (pack_clear_early),
    .pack_step_early  (pack_step_early),
    .config_q0     (config_q0),
    .config_q1     (config_q1),
    .passes_packed (passes_packed)
  );

  // TILES
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    if (t == HALF) begin : g_from_mid
      assign tile_scan_in[t] = tile_scan_out[t-1];
    end else if (t > 0) begin : g_from_west
      assign bus_in_valid[t] = bus_out_valid[t-1];
      assign bus_in_ahead[t] = bus_out_ahead[t-1];
      assign bus_in_kind[t]  = bus_out_kind[t-1];
      assign bus_in_q[t]     = bus_out_q[t-1];
      assign bus_in_kv[t]    = bus_out_kv[t-1];
      assign tile_scan_in[t] = tile_scan_out[t-1];
    end else begin : g_first
      assign tile_scan_in[t] = scan_in[15:0];
    end

    if (t == TILES - 1) begin : g_last
      assign res_in[t] = '0;
    end else if (t == HALF - 1) begin : g_to_mid
      assign res_in[t] = {{(768 - HIGH_BITS){1'b0}}, mid_lanes};
    end else begin : g_from_east
      assign res_in[t] = res_out[t+1];
    end

    attn_tile u_tile (
      .clk           (clk),
      .reset         ((t < HALF) ? west_reset : east_reset),
      .stall         ((t < HALF) ? stall : east_stall),
      .margin        ((t < HALF) ? west_margin : east_margin),
      .shift         ((t < HALF) ? west_shift : east_shift),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .bus_in_valid  (bus_in_valid[t]),
      .bus_in_ahead  (bus_in_ahead[t]),
      .bus_in_kind   (bus_in_kind[t]),
      .bus_in_q      (bus_in_q[t]),
      .bus_in_kv     (bus_in_kv[t]),
      .res_out       (res_out[t]),
      .scan_in       (tile_scan_in[t]),
      .bus_out_valid (bus_out_valid[t]),
      .bus_out_ahead (bus_out_ahead[t]),
      .bus_out_kind  (bus_out_kind[t]),
      .bus_out_q     (bus_out_q[t]),
      .bus_out_kv    (bus_out_kv[t]),
      .res_in        (res_in[t]),
      .scan_out      (tile_scan_out[t])
    );
  end

  assign west_lanes = res_out[0][LANE_BITS-1:0];

  // MID-ARRAY STAGE
  attn_mid_stage #(
    .Q_BITS    (16 * (TILES - HALF)),
    .LANE_BITS (HIGH_BITS)
  ) u_mid (
    .clk                (clk),
    .reset              (reset),
    .stall_port         (stall_port),
    .scan_en            (scan_en),
    .margin_block       (margin_block),
    .shift_block        (shift_block),
    .lane_capture_early (lane_capture_early),
    .bus_in_valid       (bus_out_valid[HALF-1]),
    .bus_in_ahead       (bus_out_ahead[HALF-1]),
    .bus_in_kind        (bus_out_kind[HALF-1]),
    .bus_in_q           (bus_out_q[HALF-1][16*(TILES-HALF)-1:0]),
    .bus_in_kv          (bus_out_kv[HALF-1]),
    .res_out            (mid_lanes),
    .bus_out_valid      (bus_in_valid[HALF]),
    .bus_out_ahead      (bus_in_ahead[HALF]),
    .bus_out_kind       (bus_in_kind[HALF]),
    .bus_out_q          (bus_in_q[HALF]),
    .bus_out_kv         (bus_in_kv[HALF]),
    .res_in             (res_out[HALF][HIGH_BITS-1:0]),
    .tile_reset         (east_reset),
    .tile_stall         (east_stall),
    .tile_margin        (east_margin),
    .tile_shift         (east_shift)
  );

  // EGRESS
  attn_egress #(
    .LOW_BITS  (LOW_BITS),
    .HIGH_BITS (HIGH_BITS)
  ) u_egress (
    .clk                (clk),
    .reset              (reset),
    .reset_ahead        (reset_ahead),
    .stall              (stall),
    .scan_en            (scan_en),
    .token_valid        (token_valid),
    .token_last         (token_last),
    .token_final        (token_final),
    .mask_lane_early    (mask_lane_early),
    .lanes              (west_lanes),
    .lane_capture_early (lane_capture_early),
    .res_valid          (res_valid),
    .res_last           (res_last),
    .res_final          (res_final),
    .res_data           (result_data),
    .final_event        (final_event),
    .abort_sent         (abort_sent)
  );

  if (LANE_BITS < 768) begin : g_unused_lanes
    assign res_data = {{(768 - LANE_BITS){1'b0}}, result_data};
  end else begin : g_all_lanes
    assign res_data = result_data;
  end

  // REGISTER FILE AND CROSSING
  attn_csr_cfg u_csr_cfg (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (scan_en),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data)
  );

  attn_csr_core u_csr_core (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .block_start       (block_start),
    .final_event       (final_event),
    .stopped           (stopped),
    .passes            (passes),
    .enable_next       (enable_next),
    .margin            (margin),
    .shift             (shift)
  );

  // SCAN
  // The chains of the top's own flops are stitched after synthesis, so their outputs are tied here.
  assign scan_out[15:0]  = tile_scan_out[TILES-1];
  assign scan_out[20:16] = 5'd0;

endmodule
