// Core reset, stall and block-parameter stage of the top region.
module attn_top_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_ready,
  input  logic [12:0] margin_block,
  input  logic [4:0]  shift_block,
  output logic        reset,          // registered core reset of the top logic
  output logic        reset_ahead,    // the same one cycle early, for the port flops
  output logic        stall_port,     // res_ready port flop, feeds both stall stages
  output logic        stall,          // stall stage of the top logic and tiles 0 to 7
  output logic        tile_reset,
  output logic [12:0] tile_margin,
  output logic [4:0]  tile_shift
);

  logic reset_n_sync;

  attn_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (reset_n_sync)
  );

  // REGISTERED RESET
  always_ff @(posedge clk) begin
    reset_ahead <= !reset_n_sync;
    reset       <= reset_ahead;
    tile_reset  <= reset;
  end

  // STALL
  always_ff @(posedge clk) begin
    stall_port <= !res_ready;
    stall      <= stall_port;
  end

  // BLOCK PARAMETERS FOR TILES 0 TO 7
  always_ff @(posedge clk) begin
    tile_margin <= margin_block;
    tile_shift  <= shift_block;
  end

endmodule
