// Scan shift testbench of the top netlist, flat through the tile netlists.
module scan_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real SHIFT_HALF = 5.0;               // 100 MHz on both clocks

  logic         clk = 1'b0;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         op_valid;
  logic         op_ready;
  logic [1:0]   op_seg;
  logic [767:0] op_data;
  logic         res_valid;
  logic         res_ready;
  logic [767:0] res_data;
  logic         res_last;
  logic         res_final;
  logic         csr_req;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;
  logic         start = 1'b0;

  bastia_attn dut (.*);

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

  // Both clocks run at the shift rate and in phase, so one checker serves the chains of both domains.
  always #(SHIFT_HALF) clk = !clk;
  assign cfg_clk = clk;

  // RESET, THEN SHIFT
  // Both resets low together with the clocks running, then eight cycles for the synchronizers and their stages
  initial begin
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    op_valid  = 1'b0;
    op_data   = '0;
    res_ready = 1'b1;
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = '0;
    csr_wdata = '0;
    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    start = 1'b1;
  end

endmodule
