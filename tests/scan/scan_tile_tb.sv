// Scan shift testbench of the tile netlist.
module scan_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real SHIFT_HALF = 5.0;               // 100 MHz

  logic         clk = 1'b0;
  logic         reset;
  logic         stall;
  logic [12:0]  margin;
  logic [4:0]   shift;
  logic         scan_en;
  logic         test_mode;
  logic         bus_in_valid;
  logic         bus_in_ahead;
  logic [1:0]   bus_in_kind;
  logic [255:0] bus_in_q;
  logic [511:0] bus_in_kv;
  logic [767:0] res_out;
  logic [15:0]  scan_in;
  logic         bus_out_valid;
  logic         bus_out_ahead;
  logic [1:0]   bus_out_kind;
  logic [255:0] bus_out_q;
  logic [511:0] bus_out_kv;
  logic [767:0] res_in;
  logic [15:0]  scan_out;
  logic         start = 1'b0;

  attn_tile dut (.*);

  scan_check #(
    .CHAINS  (CHAINS),
    .LENGTH  (CHAIN_LENGTH),
    .INVERTS (CHAIN_INVERTS)
  ) u_check (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(SHIFT_HALF) clk = !clk;

  // RESET, THEN SHIFT
  // The tile's reset is synchronous and comes registered from the top, so it is held for eight cycles.
  initial begin
    reset        = 1'b1;
    stall        = 1'b0;
    margin       = '0;
    shift        = '0;
    scan_en      = 1'b1;
    test_mode    = 1'b1;
    bus_in_valid = 1'b0;
    bus_in_ahead = 1'b0;
    bus_in_kind  = '0;
    bus_in_q     = '0;
    bus_in_kv    = '0;
    res_in       = '0;
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(posedge clk);
    start = 1'b1;
  end

endmodule
