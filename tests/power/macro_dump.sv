// Record of the macro's ports over one bench run, with a dump of the design over one window.
module macro_dump;
  timeunit 1ns;
  timeprecision 1ps;

  bastia_attn_tb bench ();

  // MACRO PORTS
  // The scan outputs are left out, because the RTL ties them to 0 and the layout drives them from the chains.
  wire clk = bench.clk;
  wire cfg_clk = bench.cfg_clk;
  wire [844:0] macro_inputs = {bench.rst_n, bench.cfg_rst_n, bench.op_valid, bench.op_data, bench.res_ready,
    bench.csr_req, bench.csr_write, bench.csr_addr, bench.csr_wdata, bench.test_mode, bench.scan_en, bench.scan_in};
  wire [806:0] macro_outputs = {bench.op_ready, bench.op_seg, bench.res_valid, bench.res_data, bench.res_last,
    bench.res_final, bench.csr_ack, bench.csr_rdata};

  // RECORD
  // A line a rising edge of either clock: its time in ps, the clock, then the inputs and outputs 1 ps after
  // the edge. The bench drives its inputs on falling edges, and an output of the netlist settles at the edge
  // itself, so the sample lies clear of both.
  string record_file;
  int    record;

  initial begin
    if ($value$plusargs("record=%s", record_file)) begin
      record = $fopen(record_file, "w");
      if (record == 0)
        $fatal(1, "macro_dump: cannot write %s", record_file);
    end
  end

  task automatic sample(string clock);
    longint edge_ps;
    edge_ps = longint'($realtime * 1000.0);
    #0.001;
    if (record != 0)
      $fwrite(record, "%0d %s %b %b\n", edge_ps, clock, macro_inputs, macro_outputs);
  endtask

  always @(posedge clk) sample("clk");
  always @(posedge cfg_clk) sample("cfg_clk");

  // WINDOW DUMP
  // The dump holds the top's nets and cell pins and the tiles' nets from +from_ps on, and the run stops at
  // +to_ps, where the window ends. The power analysis gives a net's activity to every pin on it.
  string vcd_file;
  longint from_ps;
  longint to_ps;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("from_ps=%d", from_ps) || !$value$plusargs("to_ps=%d", to_ps) || to_ps <= from_ps)
        $fatal(1, "macro_dump: a dump needs +from_ps and +to_ps, the first before the second");
      #(from_ps * 1ps);
      $dumpfile(vcd_file);
      $dumpvars(2, bench.dut);
      #((to_ps - from_ps) * 1ps);
      $dumpflush;
      if (record != 0)
        $fclose(record);
      record = 0;
      $display("macro_dump: window from %0d to %0d ps dumped", from_ps, to_ps);
      $finish;
    end
  end

  final begin
    if (record != 0)
      $fclose(record);
  end

endmodule
