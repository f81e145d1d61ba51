// Four-state reset check: no control output of bastia_attn is unknown once its domain is out of reset.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF   = 0.4444;
  localparam real CONFIG_HALF = 2.0;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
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

  int errors = 0;
  int core_reset_cycles;
  int config_reset_cycles;
  logic [31:0] identifier;             // ID of the release under test
  bit core_checked = 1'b0;
  bit config_checked = 1'b0;

  bastia_attn dut (.*);

  always #(CORE_HALF) clk = !clk;
  always #(CONFIG_HALF) cfg_clk = !cfg_clk;

  // CHECKS
  // Sampled just before each rising edge, where a neighbour samples them.
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown({op_ready, op_seg, res_valid})) begin
        errors++;
        $display("ERROR %0t: core control unknown: op_ready=%b op_seg=%b res_valid=%b", $realtime, op_ready, op_seg,
                 res_valid);
      end
      if (res_valid === 1'b1 && $isunknown({res_last, res_final, res_data})) begin
        errors++;
        $display("ERROR %0t: result beat unknown: res_last=%b res_final=%b", $realtime, res_last, res_final);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (config_checked) begin
      if ($isunknown(csr_ack)) begin
        errors++;
        $display("ERROR %0t: csr_ack unknown", $realtime);
      end
      if (csr_ack === 1'b1 && $isunknown(csr_rdata)) begin
        errors++;
        $display("ERROR %0t: csr_rdata unknown at csr_ack", $realtime);
      end
    end
  end

  // REGISTER READ
  task automatic read_register(input logic [15:0] address, input logic [31:0] expected);
    @(posedge cfg_clk);
    csr_addr  <= address;
    csr_write <= 1'b0;
    csr_req   <= 1'b1;
    fork
      wait (csr_ack === 1'b1);
      begin
        repeat (200) @(posedge cfg_clk);
        errors++;
        $display("ERROR %0t: no csr_ack for address 0x%04h", $realtime, address);
      end
    join_any
    disable fork;
    if (csr_rdata !== expected) begin
      errors++;
      $display("ERROR %0t: address 0x%04h read 0x%08h, reset value 0x%08h", $realtime, address, csr_rdata, expected);
    end
    @(posedge cfg_clk);
    csr_req <= 1'b0;
    wait (csr_ack === 1'b0);
  endtask

  // SEQUENCE
  // Every flop starts unknown, and the data inputs stay unknown throughout, so only the resets can bring
  // the control outputs to known values. Each reset is held for the given number of its own clock's edges,
  // by default the shortest power-up reset that the interface allows (16 ns of both).
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = 18;
    if (!$value$plusargs("config_reset_cycles=%d", config_reset_cycles))
      config_reset_cycles = 4;
    if (!$value$plusargs("identifier=%h", identifier))
      identifier = 32'h4154_0002;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    op_valid  = 1'b0;
    op_data   = 'x;
    res_ready = 1'b1;
    csr_req   = 1'b0;
    csr_write = 1'b0;
    csr_addr  = 'x;
    csr_wdata = 'x;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = 'x;

    fork
      begin
        repeat (config_reset_cycles) @(posedge cfg_clk);
        #(CONFIG_HALF / 2);
        cfg_rst_n = 1'b1;
      end
      begin
        // Inside reset, once the synchronizer and its two registered stages have taken it
        repeat (core_reset_cycles) @(posedge clk);
        #(CORE_HALF / 2);
        core_checked = 1'b1;
        if (core_reset_cycles >= 3 && (op_ready !== 1'b0 || res_valid !== 1'b0 || op_seg !== 2'd3)) begin
          errors++;
          $display("ERROR %0t: in reset op_ready=%b res_valid=%b op_seg=%b, expected 0, 0 and 3", $realtime,
                   op_ready, res_valid, op_seg);
        end
        rst_n = 1'b1;
      end
    join
    config_checked = 1'b1;

    // Out of reset: the restart, its abort beat and idle
    fork
      wait (op_seg === 2'd0);
      begin
        repeat (200) @(posedge clk);
        errors++;
        $display("ERROR %0t: op_seg did not reach 0 after reset", $realtime);
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk);

    read_register(16'h0000, identifier);
    read_register(16'h0004, 32'h0000_0000);
    read_register(16'h0008, 32'h0000_0100);
    read_register(16'h000C, 32'h0000_000C);
    read_register(16'h0010, 32'h0000_0000);
    read_register(16'h0018, 32'h0000_0000);
    repeat (20) @(posedge clk);

    if (errors != 0)
      $fatal(1, "RESET CHECK FAIL: %0d errors", errors);
    $display("RESET CHECK PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $fatal(1, "RESET CHECK FAIL: watchdog at %0t", $realtime);
  end

endmodule
