// Result deskew, result token delay line and the egress output stage.
module attn_egress
  import attn_pkg::*;
#(
  parameter int LOW_BITS  = 384,      // lanes of tiles 0 to 7
  parameter int HIGH_BITS = 384       // lanes of tiles 8 to 15, two cycles later
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          reset_ahead,
  input  logic                          stall,
  input  logic                          scan_en,

  // TOKEN AND LANES
  input  logic                          token_valid,
  input  logic                          token_last,
  input  logic                          token_final,
  input  logic                          mask_lane_early,
  input  logic [LOW_BITS+HIGH_BITS-1:0] lanes,
  output logic                          lane_capture_early,   // to the mid-array result register

  // RESULT PORT
  output logic                          res_valid,
  output logic                          res_last,
  output logic                          res_final,
  output logic [LOW_BITS+HIGH_BITS-1:0] res_data,

  // EVENTS
  output logic                          final_event,
  output logic                          abort_sent
);

  // A token enters in the bus cycle of its beat and reaches the output stage with the aligned lanes.
  localparam int FIRST = TILE_SUM_LATENCY;
  localparam int DEPTH = TILE_SUM_LATENCY + 2;

  logic                          stall_q;
  logic                          delay_enable;
  logic                          delay_clk;
  logic [DEPTH:1]                delay_valid;
  logic [DEPTH:1]                delay_last;
  logic [DEPTH:1]                delay_final;
  logic                          first_load;
  logic                          second_load;
  logic                          output_load;
  logic                          first_clk;
  logic                          second_clk;
  logic                          output_clk;
  logic [LOW_BITS-1:0]           deskew_first;
  logic [LOW_BITS-1:0]           deskew_second;
  logic                          abort;
  logic [LOW_BITS+HIGH_BITS-1:0] aligned;

  always_ff @(posedge clk) begin
    stall_q <= stall;
  end

  // TOKEN DELAY LINE
  assign delay_enable = !stall_q | reset;

  attn_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (reset) begin
      delay_valid        <= '0;
      delay_last         <= '0;
      delay_final        <= '0;
      lane_capture_early <= 1'b0;
    end else begin
      delay_valid        <= {delay_valid[DEPTH-1:1], token_valid};
      delay_last         <= {delay_last[DEPTH-1:1], token_last};
      delay_final        <= {delay_final[DEPTH-1:1], token_final};
      lane_capture_early <= delay_valid[FIRST-1] | mask_lane_early;
    end
  end

  // DESKEW
  assign first_load  = delay_valid[FIRST] & !stall_q;
  assign second_load = delay_valid[FIRST+1] & !stall_q;

  attn_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  attn_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    deskew_first <= lanes[LOW_BITS-1:0];
  end

  always_ff @(posedge second_clk) begin
    deskew_second <= deskew_first;
  end

  // OUTPUT STAGE
  // The output stage never holds. Under stall it takes an empty beat while the stages behind it hold.
  assign abort       = delay_final[DEPTH] & !delay_last[DEPTH];
  assign aligned     = {lanes[LOW_BITS+HIGH_BITS-1:LOW_BITS], deskew_second} & {(LOW_BITS+HIGH_BITS){!abort}};
  assign output_load = delay_valid[DEPTH] & !stall_q;

  attn_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= aligned;
  end

  // The port flops take the reset one cycle early, so that no beat is sent while the core is in reset.
  always_ff @(posedge clk) begin
    if (reset_ahead) begin
      res_valid <= 1'b0;
      res_last  <= 1'b0;
      res_final <= 1'b0;
    end else begin
      res_valid <= delay_valid[DEPTH] & !stall_q;
      res_last  <= delay_last[DEPTH] & !stall_q;
      res_final <= delay_final[DEPTH] & !stall_q;
    end
  end

  assign final_event = res_valid & res_last & res_final;
  assign abort_sent  = res_valid & res_final & !res_last;

endmodule
