// Record of tile 0's ports over one bench run, for replay into the tile netlist.
module power_dump;
  timeunit 1ns;
  timeprecision 1ps;

  bastia_attn_tb bench ();

  // TILE 0 PORTS
  // In the order of tests/power/tile_replay.sv. The scan outputs are left out, because the RTL ties them to 0.
  wire         clk = bench.dut.g_tile[0].u_tile.clk;
  wire [1577:0] tile_inputs = {
    bench.dut.g_tile[0].u_tile.reset, bench.dut.g_tile[0].u_tile.stall, bench.dut.g_tile[0].u_tile.margin,
    bench.dut.g_tile[0].u_tile.shift, bench.dut.g_tile[0].u_tile.scan_en, bench.dut.g_tile[0].u_tile.test_mode,
    bench.dut.g_tile[0].u_tile.bus_in_valid, bench.dut.g_tile[0].u_tile.bus_in_ahead,
    bench.dut.g_tile[0].u_tile.bus_in_kind, bench.dut.g_tile[0].u_tile.bus_in_q,
    bench.dut.g_tile[0].u_tile.bus_in_kv, bench.dut.g_tile[0].u_tile.scan_in, bench.dut.g_tile[0].u_tile.res_in};
  wire [1539:0] tile_outputs = {
    bench.dut.g_tile[0].u_tile.res_out, bench.dut.g_tile[0].u_tile.bus_out_valid,
    bench.dut.g_tile[0].u_tile.bus_out_ahead, bench.dut.g_tile[0].u_tile.bus_out_kind,
    bench.dut.g_tile[0].u_tile.bus_out_q, bench.dut.g_tile[0].u_tile.bus_out_kv};

  // RECORD
  // A line a rising clock edge: its time in ps, then the inputs and outputs as they stand before the edge.
  string record_file;
  int    record;

  initial begin
    if ($value$plusargs("record=%s", record_file)) begin
      record = $fopen(record_file, "w");
      if (record == 0)
        $fatal(1, "power_dump: cannot write %s", record_file);
    end
  end

  always @(posedge clk) begin
    if (record != 0)
      $fwrite(record, "%0d %h %h\n", longint'($realtime * 1000.0), tile_inputs, tile_outputs);
  end

  final begin
    if (record != 0)
      $fclose(record);
  end

endmodule
