// Replay of tile 0's recorded ports into the tile netlist, with a dump of its nets over one window.
module tile_replay;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int INPUTS  = 1578;
  localparam int OUTPUTS = 1540;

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

  attn_tile dut (.*);

  logic [INPUTS-1:0]  inputs;
  logic [OUTPUTS-1:0] expected;
  logic [OUTPUTS-1:0] outputs;

  assign {reset, stall, margin, shift, scan_en, test_mode, bus_in_valid, bus_in_ahead, bus_in_kind, bus_in_q,
          bus_in_kv, scan_in, res_in} = inputs;
  // The scan outputs are left out, because the RTL ties them to 0 and the layout drives them from the last flop
  // of each chain.
  assign outputs = {res_out, bus_out_valid, bus_out_ahead, bus_out_kind, bus_out_q, bus_out_kv};

  // SETTINGS
  string record_file;
  string vcd_file;
  int    from_edge;
  int    to_edge;
  int    period_ps;

  // REPLAY
  // Edge n of the record rises half a period into cycle n. Its inputs are applied at the start of the cycle,
  // and the outputs are compared a quarter period later with those of the bench before the same edge.
  initial begin
    int      record;
    longint  time_ps;
    int      edge_index;
    int      mismatched_edges;
    int      last_mismatch;
    int      mismatched_bits;
    int      unknown_bits;
    realtime settle;
    realtime low;
    realtime high;

    if (!$value$plusargs("record=%s", record_file))
      $fatal(1, "tile_replay: no +record given");
    if (!$value$plusargs("from=%d", from_edge) || !$value$plusargs("to=%d", to_edge))
      $fatal(1, "tile_replay: no +from and +to edges given");
    if (!$value$plusargs("period_ps=%d", period_ps))
      $fatal(1, "tile_replay: no +period_ps given");
    settle = (period_ps / 4) / 1000.0;
    low = (period_ps / 2 - period_ps / 4) / 1000.0;
    high = (period_ps - period_ps / 2) / 1000.0;

    record = $fopen(record_file, "r");
    if (record == 0)
      $fatal(1, "tile_replay: cannot read %s", record_file);

    edge_index = 0;
    mismatched_edges = 0;
    last_mismatch = -1;
    mismatched_bits = 0;
    unknown_bits = 0;
    while (edge_index < to_edge) begin
      if ($fscanf(record, "%d %h %h\n", time_ps, inputs, expected) != 3)
        $fatal(1, "tile_replay: the record ends at edge %0d, before edge %0d", edge_index, to_edge);
      // Two levels hold the nets and the pins of every cell, which the power analysis reads by pin name
      if (edge_index == from_edge && $value$plusargs("vcd=%s", vcd_file)) begin
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
      end

      #(settle);
      if (outputs !== expected) begin
        mismatched_edges++;
        last_mismatch = edge_index;
        for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
          if (outputs[bit_index] !== expected[bit_index]) begin
            mismatched_bits++;
            if ($isunknown(outputs[bit_index]))
              unknown_bits++;
          end
        end
        if (mismatched_edges <= 3)
          $display("tile_replay: edge %0d (%0d ps in the bench) outputs %h, expected %h", edge_index, time_ps,
            outputs, expected);
      end

      #(low);
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      edge_index++;
    end
    $dumpflush;

    $display("tile_replay: edges 0 to %0d compared, %0d differ in %0d output bits (%0d unknown)", to_edge - 1,
      mismatched_edges, mismatched_bits, unknown_bits);
    if (mismatched_edges > 0)
      $error("tile_replay: the netlist's outputs differ from the bench's, the last time at edge %0d", last_mismatch);
    else
      $display("tile_replay: the netlist's outputs match the bench's");
    $finish;
  end

endmodule
