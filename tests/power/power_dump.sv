// Activity dump of one bench run over a chosen window, for power analysis.
module power_dump;
  timeunit 1ns;
  timeprecision 1ps;

  bastia_attn_tb bench ();

  string vcd_file;
  real from_ns;
  real to_ns;

  // DUMP WINDOW
  // The simulator ignores $dumpoff, so a window with an end stops the run there. The bench's own checks
  // then run in a separate run without +vcd, which repeats this one cycle for cycle.
  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns))
        from_ns = 0.0;
      if (!$value$plusargs("to_ns=%f", to_ns))
        to_ns = 0.0;
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars;
      if (to_ns > from_ns) begin
        #(to_ns - from_ns);
        $dumpflush;
        $display("power_dump: %s holds %0.3f ns to %0.3f ns", vcd_file, from_ns, to_ns);
        $finish;
      end
    end
  end

endmodule
