// Mid-array stage between tiles 7 and 8: bus and lane registers, stall, reset and block parameters.
module attn_mid_stage #(
  parameter int Q_BITS    = 128,      // Q lanes of the pairs east of the stage
  parameter int LANE_BITS = 384       // result lanes of the tiles east of the stage
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 stall_port,
  input  logic                 scan_en,
  input  logic [12:0]          margin_block,
  input  logic [4:0]           shift_block,
  input  logic                 lane_capture_early,

  // WEST SIDE
  input  logic                 bus_in_valid,
  input  logic                 bus_in_ahead,
  input  logic [1:0]           bus_in_kind,
  input  logic [Q_BITS-1:0]    bus_in_q,
  input  logic [511:0]         bus_in_kv,
  output logic [LANE_BITS-1:0] res_out,

  // EAST SIDE
  output logic                 bus_out_valid,
  output logic                 bus_out_ahead,
  output logic [1:0]           bus_out_kind,
  output logic [255:0]         bus_out_q,
  output logic [511:0]         bus_out_kv,
  input  logic [LANE_BITS-1:0] res_in,

  // TILES EAST OF THE STAGE
  output logic                 tile_reset,
  output logic                 tile_stall,
  output logic [12:0]          tile_margin,
  output logic [4:0]           tile_shift
);

  logic              stall_q;
  logic              lane_capture_q;
  logic [Q_BITS-1:0] q_q;
  logic              data_load;
  logic              lane_load;
  logic              data_clk;
  logic              lane_clk;

  // RESET, STALL AND PARAMETER STAGE
  always_ff @(posedge clk) begin
    tile_reset  <= reset;
    tile_stall  <= stall_port;
    stall_q     <= tile_stall;
    tile_margin <= margin_block;
    tile_shift  <= shift_block;
  end

  // BUS CONTROL
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      bus_out_valid  <= 1'b0;
      bus_out_ahead  <= 1'b0;
      bus_out_kind   <= 2'd0;
      lane_capture_q <= 1'b0;
    end else if (!stall_q) begin
      bus_out_valid  <= bus_in_valid;
      bus_out_ahead  <= bus_in_ahead;
      bus_out_kind   <= bus_in_kind;
      lane_capture_q <= lane_capture_early;
    end
  end

  // BUS DATA
  // The look-ahead flop gives the gate enable, so the long bus wires feed only data pins.
  // Value beats arrive with the Q lanes that the ingress held, so loading them changes nothing.
  assign data_load = bus_out_ahead & !stall_q;

  attn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    q_q        <= bus_in_q;
    bus_out_kv <= bus_in_kv;
  end

  assign bus_out_q = {{(256 - Q_BITS){1'b0}}, q_q};

  // RESULT LANES
  assign lane_load = lane_capture_q & !stall_q;

  attn_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    res_out <= res_in;
  end

endmodule
