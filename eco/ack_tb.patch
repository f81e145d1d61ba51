diff -ru a/tb/attn_gating_checks.sv b/tb/attn_gating_checks.sv
--- a/tb/attn_gating_checks.sv
+++ b/tb/attn_gating_checks.sv
@@ -408,6 +408,9 @@
     if (attn_gating_pkg::checks::gates_watched != 2864 || attn_gating_pkg::checks::gates_counted != 2855)
       $error("gating checks: found %0d tile clock gates and %0d gates under the load rule, expected 2864 and 2855",
              attn_gating_pkg::checks::gates_watched, attn_gating_pkg::checks::gates_counted);
+    if (attn_tb_pkg::read_hold::monitors + attn_tb_pkg::read_hold::withdrawn != 1)
+      $error("read data check: bound %0d times, expected once in bastia_attn",
+             attn_tb_pkg::read_hold::monitors + attn_tb_pkg::read_hold::withdrawn);
     if ($test$plusargs("gating_pe_rule") &&
         (attn_gating_pkg::checks::pe_monitors != 16 || attn_gating_pkg::checks::pe_gates_judged() != 2560))
       $error("gating checks: the PE rule found %0d tiles and %0d PE gates, expected 16 and 2560",
@@ -639,6 +642,97 @@
 endmodule
 
 
+// READ DATA HOLD
+// The core's read data must not change from the cfg_clk edge at which the register side's acknowledge synchronizer
+// first takes the acknowledge up to the edge at which csr_rdata is loaded from it, the one at which csr_ack rises.
+// The first of these is the first edge with both handshake levels high, because the register side keeps its request
+// level high exactly while it waits. The check reads the crossing's wires of the top, which a design flattened
+// around its gate cells keeps under the same names. A change at the same time step as either edge counts.
+// A netlist with anonymous nets leaves these wires unconnected, and the bind then reads implicit nets that
+// never rise. A csr_ack with no request seen high since the port reset therefore withdraws the check, which
+// then counts as not bound, so that read_reset still fails on it unless it runs with +ports_only.
+module attn_read_hold_check (
+  input logic        cfg_clk,
+  input logic        cfg_rst_n,
+  input logic        rst_n,
+  input logic        request_level,
+  input logic        acknowledge_level,
+  input logic [31:0] read_data,
+  input logic        csr_ack
+);
+
+  bit          armed = 1'b0;                // the register port has been held in reset
+  int          reset_edges = 0;
+  bit          open = 1'b0;
+  bit          taken = 1'b0;                // the window of the request that is up has opened
+  bit          reset_fell = 1'b0;
+  bit          request_seen = 1'b0;         // request_level high at an edge since the check armed
+  bit          withdrawn = 1'b0;
+  logic [31:0] value;
+  realtime     start = 0;
+  realtime     closed = -1.0;
+
+  initial
+    attn_tb_pkg::read_hold::monitors++;
+
+  always @(posedge cfg_clk) begin
+    reset_edges = (cfg_rst_n === 1'b0) ? reset_edges + 1 : 0;
+    if (reset_edges >= 4)
+      armed = 1'b1;
+    if (armed && request_level === 1'b1)
+      request_seen = 1'b1;
+    if (withdrawn || request_level !== 1'b1) begin
+      // a register port reset drops the request with no csr_ack, and the window with it
+      open = 1'b0;
+      taken = 1'b0;
+    end else if (!taken && acknowledge_level === 1'b1) begin
+      open = 1'b1;
+      taken = 1'b1;
+      reset_fell = 1'b0;
+      value = read_data;
+      start = $realtime;
+    end
+  end
+
+  always @(negedge rst_n)
+    if (open)
+      reset_fell = 1'b1;
+
+  always @(posedge csr_ack)
+    if (armed && !withdrawn && !request_seen) begin
+      withdrawn = 1'b1;
+      open = 1'b0;
+      attn_tb_pkg::read_hold::monitors--;
+      attn_tb_pkg::read_hold::withdrawn++;
+      $display("read data check: withdrawn at %0t, csr_ack rose with request_level never high since the register port reset, so the design has no crossing wires to read and read_data is not judged",
+               $realtime);
+    end else if (armed && !withdrawn) begin
+      if (!open)
+        $error("read data check: csr_ack rose at %0t with no window open, so the check has lost step with the register port",
+               $realtime);
+      open = 1'b0;
+      closed = $realtime;
+      attn_tb_pkg::read_hold::windows++;
+      attn_tb_pkg::read_hold::reset_windows += int'(reset_fell);
+      attn_tb_pkg::read_hold::window_start = start;
+      attn_tb_pkg::read_hold::window_end = closed;
+    end
+
+  always @(read_data)
+    if (open || $realtime == closed) begin
+      attn_tb_pkg::read_hold::changes++;
+      $error("read data check: read_data changed from %08h to %08h at %0t, after the register side took the acknowledge at %0t and %s csr_rdata was loaded%s",
+             value, read_data, $realtime, start, open ? "before" : "as", reset_fell ? ", with rst_n fallen in between" : "");
+    end
+
+  final
+    if (!withdrawn)
+      $display("read data check: %0d windows judged, %0d with a fall of rst_n inside, %0d changes of read_data inside",
+             attn_tb_pkg::read_hold::windows, attn_tb_pkg::read_hold::reset_windows, attn_tb_pkg::read_hold::changes);
+
+endmodule
+
+
 // BINDING
 // The sign-off's bench takes no bind, so these checks run in a bench of their own: the same top and files with
 // this file added. A bind to a module that a flattened design no longer has is left out by the simulator, and
@@ -658,6 +752,16 @@
   .csr_ack   (csr_ack)
 );
 
+bind bastia_attn attn_read_hold_check u_read_hold_check (
+  .cfg_clk           (cfg_clk),
+  .cfg_rst_n         (cfg_rst_n),
+  .rst_n             (rst_n),
+  .request_level     (request_level),
+  .acknowledge_level (acknowledge_level),
+  .read_data         (read_data),
+  .csr_ack           (csr_ack)
+);
+
 bind attn_tile attn_tile_serve_monitor u_serve_monitor (
   .clk          (clk),
   .reset        (reset),
diff -ru a/tb/attn_tb_pkg.sv b/tb/attn_tb_pkg.sv
--- a/tb/attn_tb_pkg.sv
+++ b/tb/attn_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [15:0] ADDR_BLOCKS = 16'h0018;
   localparam logic [15:0] ADDR_PASSES = 16'h001C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4154_0003;       // release 1.3, revision 3: STATUS.HELD
+  localparam logic [31:0] ID_VALUE = 32'h4154_0004;       // release 1.4, revision 4: an access met by rst_n runs once
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_STOPPED = 32'h2;
   localparam logic [31:0] STATUS_HELD = 32'h4;
@@ -49,6 +49,18 @@
     endcase
   endfunction
 
+  // READ DATA HOLD
+  // Set by the read data check when it is bound into the design, so that a test can see the windows it judged
+  class read_hold;
+    static int monitors = 0;
+    static int withdrawn = 0;                              // bound, but found no crossing to read
+    static int windows = 0;
+    static int reset_windows = 0;                          // windows inside which rst_n fell
+    static int changes = 0;
+    static real window_start = 0.0;                        // of the last window, in ns
+    static real window_end = 0.0;
+  endclass
+
   function automatic int weight_table(int index);
     case (index)
       0: return 255;
diff -ru a/tb/bastia_attn_tb.sv b/tb/bastia_attn_tb.sv
--- a/tb/bastia_attn_tb.sv
+++ b/tb/bastia_attn_tb.sv
@@ -257,6 +257,52 @@
     cfg_edges_since_rise = 0;
   endtask
 
+  // EARLIEST CSR_ACK AFTER A CORE RESET
+  // The core acts again at the fifth clk edge after rst_n rises at the earliest, and csr_ack of an access carried out
+  // there is counted high at the fourth cfg_clk edge after it. A rise at a clk edge counts that edge too, because the
+  // synchronizer may take the new level there.
+  realtime exit_rise_time = -1.0;
+  realtime exit_run_time;
+  realtime exit_ack_time;
+  int exit_clk_edges;
+  int exit_cfg_edges;
+  int runs_after_reset;                      // accesses judged to have run after a core reset
+
+  always @(posedge rst_n) begin
+    exit_rise_time = $realtime;
+    exit_clk_edges = int'(clk_edge_now());
+    exit_cfg_edges = 0;
+    exit_run_time = 0;
+    exit_ack_time = 0;
+  end
+
+  always @(posedge clk)
+    if (exit_rise_time >= 0.0 && $realtime > exit_rise_time && exit_clk_edges < 5) begin
+      exit_clk_edges++;
+      if (exit_clk_edges == 5)
+        exit_run_time = $realtime;
+    end
+
+  always @(posedge cfg_clk)
+    if (exit_clk_edges == 5 && $realtime > exit_run_time && exit_cfg_edges < 4) begin
+      exit_cfg_edges++;
+      if (exit_cfg_edges == 4)
+        exit_ack_time = $realtime;
+    end
+
+  // An access that ran after the last core reset. Right after csr_ack the edge at which it is counted high is still
+  // to come, so a bound edge not yet reached passes only as that next edge.
+  function automatic void expect_run_after_reset(string what, realtime ack_time);
+    if (exit_cfg_edges < 4 && !(exit_cfg_edges == 3 && ack_time > $realtime))
+      fail($sformatf("%s, so it ran after the reset, but csr_ack came at %0t, before the fourth cfg_clk edge after the fifth clk edge after the rise of rst_n at %0t",
+                     what, ack_time, exit_rise_time));
+    else if (exit_cfg_edges == 4 && ack_time < exit_ack_time)
+      fail($sformatf("%s, so it ran after the reset, but csr_ack came at %0t; rst_n rose at %0t, the core can carry it out from %0t and csr_ack can come from %0t",
+                     what, ack_time, exit_rise_time, exit_run_time, exit_ack_time));
+    else
+      runs_after_reset++;
+  endfunction
+
   function automatic bit core_held_in_reset();
     return core_reset_seen && core_edges_since_fall >= 3 && (!rst_n || core_edges_since_rise <= 3);
   endfunction
@@ -982,7 +1028,7 @@
     run_done = held_after(held_done, stopped);
     if (held_clear_flight && may_run && held_now != HELD_NONE)
       run_done |= stopped ? HELD_ONE : HELD_ZERO;
-    // a core reset clears HELD, and a clear in flight may run again after it
+    // a core reset clears HELD, and a clear in flight that has not run yet may still run after it
     reset_now = ((held_now | held_done) != HELD_NONE) ? HELD_ZERO : HELD_NONE;
     reset_done = (held_done != HELD_NONE) ? HELD_ZERO : HELD_NONE;
     case (kind)
@@ -1099,6 +1145,9 @@
     if (csr_current.in_core_reset && !(rst_n && cfg_rise_time > core_rise_time + 3.0 * (clk_high + clk_low)))
       fail($sformatf("csr_ack at %0t of a %s of %s presented during rst_n, before the core left reset", cfg_rise_time,
                      csr_current.write ? "write" : "read", register_name(csr_current.address)));
+    else if (csr_current.in_core_reset)
+      expect_run_after_reset($sformatf("%s of %s presented during rst_n", csr_current.write ? "write" : "read",
+                                       register_name(csr_current.address)), csr_ack_time);
     if (csr_current.write) begin
       if (data !== 32'h0)
         fail($sformatf("csr_rdata %h on the ack of a write to %s", data, register_name(csr_current.address)));
@@ -1893,7 +1942,7 @@
 
   int held_core_resets;
 
-  // rst_n inside a clear of HELD. The clear may run before the reset, after it or both, and a run after the reset
+  // rst_n inside a clear of HELD. The clear runs once, before the reset or after it, and a run after the reset
   // also clears a hold since the reset ended. Plans: 0 no hold after the reset, 1 a hold of three cycles from about
   // the end of the reset, 2 holds from the rise of rst_n to after csr_ack.
   task automatic reset_meets_clear(real offset, int plan);
@@ -1971,8 +2020,9 @@
   string reset_outcomes;
 
   // rst_n falls at the first clk falling edge a chosen time after the port takes a MARGIN
-  // or SHIFT access, within the three cfg_clk edges before csr_ack can rise. The access may then run before the
-  // reset, after it or both, so the register may hold either the reset or the written value.
+  // or SHIFT access, within the three cfg_clk edges before csr_ack can rise. The access runs once, before the reset
+  // or after it, so the register may hold either the reset or the written value. A write that holds or a read that
+  // returns the reset value ran after the reset, and its csr_ack cannot come before the core left reset.
   // The stream is drained first, so that the reset meets the register access alone.
   task automatic reset_meets_access(bit write, bit margin_access, real offset);
     logic [15:0] address;
@@ -1984,6 +2034,8 @@
     int width;
     realtime take_time;
     realtime fall_time;
+    realtime ack_time;
+    logic [31:0] read_value;
     string access;
 
     address = margin_access ? ADDR_MARGIN : ADDR_SHIFT;
@@ -2020,6 +2072,8 @@
     rst_n = 1'b1;
     core_edges_since_rise = 0;
     csr_wait(id);
+    ack_time = csr_ack_time;
+    read_value = csr_read_value;
     if (fall_time > take_time && fall_time < csr_ack_time)
       resets_in_access++;
     else
@@ -2043,10 +2097,16 @@
         shadow_shift = int'(csr_read_value);
       reset_outcomes = {reset_outcomes, $sformatf("; write of %s %0d at %.1f ns reads %0d", register_name(address), value, offset,
                                                   csr_read_value)};
+      if (csr_read_value == value)
+        expect_run_after_reset($sformatf("core_reset: write of %0d to %s taken at %0t holds after rst_n fell at %0t",
+                                         value, register_name(address), take_time, fall_time), ack_time);
     end else begin
       reset_outcomes = {reset_outcomes, $sformatf("; read of %s %0d at %.1f ns returned %0d", register_name(address), value,
-                                                  offset, csr_read_value)};
+                                                  offset, read_value)};
       register_check(address);
+      if (read_value == reset_value)
+        expect_run_after_reset($sformatf("core_reset: read of %s taken at %0t returned the reset value %0d after rst_n fell at %0t",
+                                         register_name(address), take_time, reset_value, fall_time), ack_time);
     end
   endtask
 
@@ -2106,9 +2166,138 @@
     reset_meets_clear(7.0, 0);
     reset_meets_clear(1.5, 2);
     $display("core_reset: rst_n met a register access %0d times%s", resets_in_access, reset_outcomes);
+    $display("core_reset: %0d accesses ran after a core reset, each with csr_ack at or after the earliest edge", runs_after_reset);
     $display("core_reset: HELD judged after %0d core resets with no block", held_core_resets);
   endtask
 
+  // READ MET BY A CORE RESET
+  // A read of MARGIN, written first to a value other than its reset value, meets a fall of rst_n a chosen time after
+  // its take. The read runs once, so it returns the written or the reset value. A fall after the register side took
+  // the acknowledge comes after the core carried out the read, so that read must return the written value. A read
+  // that returns the reset value ran after the reset, and its csr_ack cannot come before the core left reset.
+  int read_trials;
+  int read_falls_in_window;
+  int read_written_values;
+  int read_reset_values;
+  real read_take_phase_low;
+  real read_take_phase_high;
+
+  task automatic read_meets_reset(int width, real offset);
+    logic [31:0] value;
+    int id;
+    int acks_before;
+    int aborts_before;
+    int windows_before;
+    int resets_before;
+    longint limit;
+    real phase;
+    realtime take_time;
+    realtime fall_time;
+    realtime ack_time;
+    logic [31:0] read_value;
+    bit in_window;
+
+    do
+      value = 32'(random_range(TARGET_MARGIN_HIGH + 1, 8191));
+    while (value == MARGIN_RESET);
+    register_write(ADDR_MARGIN, value);
+    wait_port_at_rest();
+    acks_before = csr_acks;
+    aborts_before = aborts_seen;
+    windows_before = attn_tb_pkg::read_hold::windows;
+    resets_before = attn_tb_pkg::read_hold::reset_windows;
+    id = csr_post(0, ADDR_MARGIN, 0, CHECK_EITHER, value, MARGIN_RESET);
+    while (!(csr_state == CSR_BUSY && csr_current.id == id))
+      @(negedge cfg_clk);
+    take_time = csr_present_time + cfg_low;
+    phase = take_time - clk_start - $floor((take_time - clk_start) / (clk_high + clk_low)) * (clk_high + clk_low);
+    if (phase < read_take_phase_low)
+      read_take_phase_low = phase;
+    if (phase > read_take_phase_high)
+      read_take_phase_high = phase;
+
+    // rst_n pulse
+    if (take_time + offset > $realtime)
+      #(take_time + offset - $realtime);
+    fall_time = $realtime;
+    rst_n = 1'b0;
+    core_edges_since_fall = 0;
+    core_reset_seen = 1;
+    #(real'(width) * clk_period);
+    rst_n = 1'b1;
+    core_edges_since_rise = 0;
+    csr_wait(id);
+    ack_time = csr_ack_time;
+    read_value = csr_read_value;
+    read_trials++;
+    if (!(fall_time > take_time && fall_time < csr_ack_time))
+      fail($sformatf("read_reset: rst_n fell at %0t, outside the read taken at %0t with csr_ack at %0t", fall_time, take_time,
+                     csr_ack_time));
+
+    // one abort beat and one csr_ack, counted once the handshake is at rest again
+    limit = cycle + 400;
+    while ((aborts_seen == aborts_before || expected_aborts > 0) && cycle < limit)
+      @(negedge clk);
+    wait_port_at_rest();
+    if (csr_acks != acks_before + 1)
+      fail($sformatf("read_reset: %0d csr_ack pulses for one read met by rst_n", csr_acks - acks_before));
+    if (aborts_seen != aborts_before + 1 || expected_aborts != 0)
+      fail($sformatf("read_reset: %0d abort beats after a reset of %0d cycles inside a read, expected one", aborts_seen - aborts_before,
+                     width));
+    if (csr_read_value == value)
+      read_written_values++;
+    else
+      read_reset_values++;
+
+    // the run before the reset, where the read data check saw the acknowledge taken before the fall
+    if (attn_tb_pkg::read_hold::monitors > 0) begin
+      if (attn_tb_pkg::read_hold::windows != windows_before + 1)
+        fail($sformatf("read_reset: the read data check judged %0d windows for one read", attn_tb_pkg::read_hold::windows - windows_before));
+      in_window = attn_tb_pkg::read_hold::reset_windows != resets_before;
+      read_falls_in_window += int'(in_window);
+      if (in_window && csr_read_value !== value)
+        fail($sformatf("read_reset: read of MARGIN returned %08h, but rst_n fell at %0t, after the register side took the acknowledge at %0t, so the read ran before the reset and returns the written %08h",
+                       csr_read_value, fall_time, attn_tb_pkg::read_hold::window_start, value));
+    end
+
+    // the reset value after the reset
+    register_check(ADDR_MARGIN);
+    if (read_value == MARGIN_RESET)
+      expect_run_after_reset($sformatf("read_reset: read of MARGIN taken at %0t returned the reset value %08h after rst_n fell at %0t",
+                                       take_time, read_value, fall_time), ack_time);
+  endtask
+
+  task automatic test_read_reset();
+    source_hold = 1;
+    sink_mode = SINK_READY;
+    drain();
+    read_trials = 0;
+    read_falls_in_window = 0;
+    read_written_values = 0;
+    read_reset_values = 0;
+    read_take_phase_low = clk_period;
+    read_take_phase_high = 0.0;
+
+    // falls spread from 2.5 ns after the take to 0.2 ns before csr_ack can rise, at any phase of clk
+    for (int width = 1; width <= 8; width++)
+      for (int step = 0; step < 6; step++)
+        read_meets_reset(width, 2.5 + 9.3 * (real'(step) + random_phase()) / 6.0);
+
+    $display("read_reset: %0d reads met by rst_n of 1 to 8 clk cycles, takes %.3f to %.3f ns after a clk edge; %0d returned the written value, %0d the reset value",
+             read_trials, read_take_phase_low, read_take_phase_high, read_written_values, read_reset_values);
+    $display("read_reset: %0d accesses ran after a core reset, each with csr_ack at or after the earliest edge", runs_after_reset);
+    if (attn_tb_pkg::read_hold::monitors == 0) begin
+      if ($test$plusargs("ports_only"))
+        $display("read_reset: read_data not judged, the read data check is not bound in this bench (+ports_only)");
+      else
+        fail("read_reset: the read data check is not bound, so read_data was not judged; it needs tb/attn_gating_checks.sv, or +ports_only for the ports alone");
+      return;
+    end
+    $display("read_reset: rst_n fell inside %0d windows of the read data check", read_falls_in_window);
+    if (read_falls_in_window == 0)
+      fail("read_reset: no fall of rst_n came between the take of the acknowledge and the load of csr_rdata");
+  endtask
+
   task automatic test_cfg_reset();
     configure(target_margin(), random_range(9, 12));
     block_kind = KIND_PASSES;
@@ -2741,6 +2930,8 @@
         sink_mode = SINK_RANDOM;
         sink_low_permille = 10;
       end
+      "read_reset":
+        cycle_limit = 30000;
       "registers":
         cycle_limit = 40000;
       "cases":
@@ -2792,6 +2983,7 @@
       "extremes": test_extremes();
       "core_reset": test_core_reset();
       "cfg_reset": test_cfg_reset();
+      "read_reset": test_read_reset();
       "registers": test_registers();
       "cases": test_cases();
       default: fail($sformatf("unknown test %s", test_name));
