diff -ru a/tb/attn_tb_pkg.sv b/tb/attn_tb_pkg.sv
--- a/tb/attn_tb_pkg.sv
+++ b/tb/attn_tb_pkg.sv
@@ -23,7 +23,10 @@
   localparam logic [15:0] ADDR_BLOCKS = 16'h0018;
   localparam logic [15:0] ADDR_PASSES = 16'h001C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4154_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4154_0003;       // release 1.3, revision 3: STATUS.HELD
+  localparam logic [31:0] STATUS_BUSY = 32'h1;
+  localparam logic [31:0] STATUS_STOPPED = 32'h2;
+  localparam logic [31:0] STATUS_HELD = 32'h4;
   localparam int MARGIN_RESET = 'h100;
   localparam int SHIFT_RESET = 12;
 
diff -ru a/tb/bastia_attn_tb.sv b/tb/bastia_attn_tb.sv
--- a/tb/bastia_attn_tb.sv
+++ b/tb/bastia_attn_tb.sv
@@ -109,6 +109,9 @@
     logic [31:0] expect_value;
     logic [31:0] other_value;                // also allowed with CHECK_EITHER
     bit lock;
+    bit keep;                                // csr_req stays high through a register port reset
+    int hold_edge;                           // the array holds at this clk edge after the take alone (0: none)
+    bit in_core_reset;                       // presented while rst_n held the core in reset
   } csr_command_t;
 
   typedef struct {
@@ -740,9 +743,23 @@
     end
   endfunction
 
+  // A stall of one cycle at a planned clk edge, which a register access with a hold edge sets when it is presented
+  realtime timed_stall_at = -1.0;
+
   function automatic void sink_step();
     bit ready_next;
+    realtime next_edge;
     ready_next = sink_decide();
+    if (timed_stall_at >= 0.0) begin
+      next_edge = clk_rise_time + clk_high + clk_low;
+      if (next_edge > timed_stall_at - 0.0005 && next_edge < timed_stall_at + 0.0005) begin
+        ready_next = 1'b0;
+        timed_stall_at = -1.0;
+      end else if (next_edge > timed_stall_at) begin
+        fail($sformatf("bench: the stall planned for the clk edge at %0t was missed", timed_stall_at));
+        timed_stall_at = -1.0;
+      end
+    end
     res_ready = ready_next;
     if (!ready_next)
       last_ready_low_cycle = cycle;
@@ -813,6 +830,8 @@
   int csr_issued;
   int csr_completed;
   int csr_dropped;
+  int csr_kept;
+  bit csr_caught;
   int csr_gap;
   int csr_present_after;
   longint csr_started;
@@ -826,6 +845,234 @@
   realtime csr_ack_time;
   logic [31:0] csr_read_value;
 
+  // HELD MODEL
+  // STATUS.STOPPED and HELD as the interface gives them, edge by edge of clk. STOPPED read at an edge is res_ready
+  // low three edges earlier, and the array holds exactly at the edges at which it reads 1. HELD is set at every such
+  // edge, cleared at the edge at which a write of STATUS with data bit 2 set is carried out unless the array holds
+  // there, and cleared by a core reset; a register port reset leaves it. The bench does not know at which clk edge
+  // between the take and csr_ack the core carries out an access, nor at which of the edges that the interface allows
+  // a core reset takes hold and ends, so the model keeps the set of values that HELD may have (bit v set where HELD
+  // may be v), and a read of STATUS may return any {HELD, STOPPED} that one of the edges at which it may run gives.
+  localparam logic [1:0] HELD_NONE = 2'b00;
+  localparam logic [1:0] HELD_ZERO = 2'b01;
+  localparam logic [1:0] HELD_ONE = 2'b10;
+  localparam logic [1:0] HELD_EITHER = 2'b11;
+
+  localparam int EDGE_RUNS = 0;              // the core is out of reset at the edge
+  localparam int EDGE_MAYBE = 1;             // the interface leaves open whether it is
+  localparam int EDGE_RESET = 2;             // the core is in reset
+
+  logic [1:0] held_now = HELD_EITHER;        // HELD after the last edge; with a clear in flight, where it has not run
+  logic [1:0] held_done = HELD_NONE;         // with a clear in flight, HELD where it has run
+  bit held_clear_flight = 1'b0;              // a write of STATUS with bit 2 set, from its presentation to its csr_ack
+  bit held_clear_orphan = 1'b0;              // one that a register port reset dropped; whether it ran is left open
+  bit held_read_flight = 1'b0;               // a read of STATUS, from its presentation to its csr_ack
+  logic [3:0] held_read_pairs = '0;          // bit 2*HELD+STOPPED set for a value that the read in flight may return
+  bit held_port_merge = 1'b0;                // a request held through a register port reset is taken again after it
+  logic [2:0] ready_history = 3'b111;        // res_ready at the last three clk edges, bit 0 the latest
+  bit model_fall_seen = 1'b0;
+  bit model_pin_high = 1'b1;
+  bit model_coincident = 1'b0;               // the last rst_n edge fell on a clk edge, so counts may be one off
+  int model_fall_edges = 1000000;            // clk edges since rst_n last fell, and since it last rose
+  int model_rise_edges = 1000000;
+  realtime core_rise_time = 0;
+  int held_reads [4];                        // reads of STATUS by 2*HELD+STOPPED
+  int held_reads_open;                       // reads for which the model allowed both values of HELD
+  int held_clears;
+
+  function automatic bit clk_edge_now();
+    realtime phase;
+    phase = $realtime - clk_rise_time;
+    return phase < 0.0015 || (phase > clk_high + clk_low - 0.0015 && phase < clk_high + clk_low + 0.0015);
+  endfunction
+
+  always @(negedge rst_n) begin
+    model_fall_seen = 1'b1;
+    model_pin_high = 1'b0;
+    model_fall_edges = 0;
+    model_coincident = clk_edge_now();
+  end
+
+  always @(posedge rst_n)
+    if (model_fall_seen) begin
+      model_pin_high = 1'b1;
+      model_rise_edges = 0;
+      core_rise_time = $realtime;
+      model_coincident = model_coincident || clk_edge_now();
+    end
+
+  // The core enters reset two to three edges after rst_n falls and leaves it four to five after it rises. Whether
+  // a register shows its reset value from the edge at which the domain enters reset or from the next is not given,
+  // so the model leaves open the second and third edge after the fall and the fourth and fifth after the rise, and
+  // one more on each side when rst_n changed at a clk edge. An access may run at an open edge or not.
+  function automatic int core_edge_kind();
+    int entry;
+    int slack;
+    if (!model_fall_seen)
+      return EDGE_RUNS;
+    slack = int'(model_coincident);
+    if (model_fall_edges >= 4 + slack)
+      entry = EDGE_RESET;
+    else if (model_fall_edges >= 2 - slack)
+      entry = EDGE_MAYBE;
+    else
+      entry = EDGE_RUNS;
+    if (!model_pin_high)
+      return (entry == EDGE_RUNS && model_rise_edges <= 5 + slack) ? EDGE_MAYBE : entry;
+    if (model_rise_edges <= 3 - slack)
+      return (entry == EDGE_RUNS) ? EDGE_MAYBE : entry;
+    if (model_rise_edges <= 5 + slack)
+      return EDGE_MAYBE;
+    return EDGE_RUNS;
+  endfunction
+
+  function automatic logic [1:0] held_after(logic [1:0] held, bit stopped);
+    if (held == HELD_NONE)
+      return HELD_NONE;
+    return stopped ? HELD_ONE : held;
+  endfunction
+
+  function automatic logic [3:0] held_pairs(logic [1:0] held, bit stopped);
+    logic [3:0] pairs;
+    pairs = '0;
+    for (int v = 0; v < 2; v++)
+      if (held[v])
+        pairs[2*v + int'(stopped)] = 1'b1;
+    return pairs;
+  endfunction
+
+  function automatic string held_text(logic [1:0] held);
+    case (held)
+      HELD_ZERO: return "0";
+      HELD_ONE: return "1";
+      HELD_EITHER: return "0 or 1";
+      default: return "none";
+    endcase
+  endfunction
+
+  function automatic string pairs_text(logic [3:0] pairs);
+    string text;
+    text = "";
+    for (int p = 0; p < 4; p++)
+      if (pairs[p])
+        text = {text, (text == "") ? "" : ", ", $sformatf("HELD %0d STOPPED %0d", p / 2, p % 2)};
+    return (text == "") ? "none" : text;
+  endfunction
+
+  always @(posedge clk) begin
+    int kind;
+    bit stopped;
+    bit may_run;
+    logic [1:0] run_now;
+    logic [1:0] run_done;
+    logic [1:0] reset_now;
+    logic [1:0] reset_done;
+    if (model_fall_edges < 1000000)
+      model_fall_edges++;
+    if (model_rise_edges < 1000000)
+      model_rise_edges++;
+    stopped = !ready_history[2];
+    ready_history = {ready_history[1:0], res_ready === 1'b1};
+    kind = core_edge_kind();
+    // an access in flight may be carried out at any edge out of reset until its csr_ack is high
+    may_run = kind != EDGE_RESET && csr_ack !== 1'b1;
+    if (held_read_flight && may_run)
+      held_read_pairs |= held_pairs(held_now, stopped);
+    run_now = held_after(held_now, stopped);
+    run_done = held_after(held_done, stopped);
+    if (held_clear_flight && may_run && held_now != HELD_NONE)
+      run_done |= stopped ? HELD_ONE : HELD_ZERO;
+    // a core reset clears HELD, and a clear in flight may run again after it
+    reset_now = ((held_now | held_done) != HELD_NONE) ? HELD_ZERO : HELD_NONE;
+    reset_done = (held_done != HELD_NONE) ? HELD_ZERO : HELD_NONE;
+    case (kind)
+      EDGE_RESET: begin
+        held_now = reset_now;
+        held_done = reset_done;
+      end
+      EDGE_MAYBE: begin
+        held_now = run_now | reset_now;
+        held_done = run_done | reset_done;
+      end
+      default: begin
+        held_now = run_now;
+        held_done = run_done;
+      end
+    endcase
+  end
+
+  function automatic bit is_status(logic [15:0] address);
+    return (address & 16'hFFFC) == ADDR_STATUS;
+  endfunction
+
+  function automatic void held_presented(csr_command_t command);
+    if (!is_status(command.address))
+      return;
+    if (held_clear_flight) begin
+      // a clear that a register port reset dropped, still open
+      held_now |= held_done;
+      held_done = HELD_NONE;
+      held_clear_flight = 0;
+      held_clear_orphan = 0;
+    end
+    if (!command.write) begin
+      held_read_flight = 1;
+      held_read_pairs = '0;
+    end else if (command.data[2]) begin
+      held_clear_flight = 1;
+      held_done = HELD_NONE;
+    end
+  endfunction
+
+  function automatic void held_clear_acknowledged();
+    if (held_done == HELD_NONE) begin
+      fail("a write of STATUS with bit 2 set was acknowledged, but no clk edge of its access could carry it out");
+      held_now = HELD_EITHER;
+    end else
+      held_now = held_done;
+    held_done = HELD_NONE;
+    held_clear_flight = 0;
+    held_clears++;
+  endfunction
+
+  // Every read of STATUS: HELD and STOPPED together as at one edge at which the read may run
+  function automatic void held_check_read(logic [31:0] data);
+    int pair;
+    pair = 2 * int'(data[2]) + int'(data[1]);
+    held_read_flight = 0;
+    if (held_read_pairs == '0) begin
+      fail($sformatf("read of STATUS returned %08h, but no clk edge of its access could carry it out", data));
+      return;
+    end
+    if (!held_read_pairs[pair])
+      fail($sformatf("read of STATUS returned %08h, HELD %0d STOPPED %0d; the edges at which it may run give %s",
+                     data, data[2], data[1], pairs_text(held_read_pairs)));
+    held_reads[pair]++;
+    if (held_read_pairs[1:0] != 0 && held_read_pairs[3:2] != 0)
+      held_reads_open++;
+  endfunction
+
+  // The register port leaves reset at the fourth or fifth cfg_clk edge after cfg_rst_n rises, and the core has long
+  // seen the request that it dropped. A clear that it dropped has run or not; one that the requester holds is taken
+  // again and runs a second time, and a read held so returns the value of its second run.
+  function automatic void held_port_leaves_reset();
+    if (held_clear_orphan) begin
+      held_now |= held_done;
+      held_done = HELD_NONE;
+      held_clear_flight = 0;
+      held_clear_orphan = 0;
+    end
+    if (held_port_merge) begin
+      if (held_clear_flight) begin
+        held_now |= held_done;
+        held_done = HELD_NONE;
+      end
+      if (held_read_flight)
+        held_read_pairs = '0;
+      held_port_merge = 0;
+    end
+  endfunction
+
   function automatic void csr_finish(bit dropped, logic [31:0] data);
     last_progress_cycle = cycle;
     csr_completed++;
@@ -833,6 +1080,10 @@
       parameter_lock = LOCK_FREE;
     if (dropped) begin
       csr_dropped++;
+      if (is_status(csr_current.address)) begin
+        held_read_flight = 0;
+        held_clear_orphan = held_clear_flight;
+      end
       return;
     end
     // csr_ack rises at the edge before the one at which the interface counts it high
@@ -843,9 +1094,16 @@
       csr_latency_most = int'(cfg_cycle - csr_started);
     if ($isunknown(data))
       fail($sformatf("csr_rdata %h unknown at csr_ack", data));
+    // a request presented while rst_n held the core in reset is carried out after the core leaves reset, at the
+    // fourth edge after the rise at the earliest, and csr_ack follows that
+    if (csr_current.in_core_reset && !(rst_n && cfg_rise_time > core_rise_time + 3.0 * (clk_high + clk_low)))
+      fail($sformatf("csr_ack at %0t of a %s of %s presented during rst_n, before the core left reset", cfg_rise_time,
+                     csr_current.write ? "write" : "read", register_name(csr_current.address)));
     if (csr_current.write) begin
       if (data !== 32'h0)
         fail($sformatf("csr_rdata %h on the ack of a write to %s", data, register_name(csr_current.address)));
+      if (is_status(csr_current.address) && csr_current.data[2])
+        held_clear_acknowledged();
       case (csr_current.address & 16'hFFFC)
         ADDR_CTRL: begin
           shadow_ctrl = int'(csr_current.data[0]);
@@ -858,6 +1116,16 @@
       endcase
       return;
     end
+    // HELD and STOPPED of every read of STATUS against the model, the other bits as the check gives them
+    if (is_status(csr_current.address)) begin
+      held_check_read(data);
+      if (csr_current.check == CHECK_VALUE && (data & ~STATUS_HELD) !== (csr_current.expect_value & ~STATUS_HELD))
+        fail($sformatf("read of STATUS (%04h) returned %08h, expected %08h with HELD %0d from the model", csr_current.address,
+                       data, csr_current.expect_value & ~STATUS_HELD, data[2]));
+      else if (csr_current.check != CHECK_VALUE && csr_current.check != CHECK_NONE)
+        fail($sformatf("bench: a read of STATUS with check %0d", csr_current.check));
+      return;
+    end
     case (csr_current.check)
       CHECK_SHADOW:
         if (data !== shadow_value(csr_current.address))
@@ -892,13 +1160,19 @@
       return;
     end
     command = csr_queue[0];
+    // a planned hold waits for a take at least 0.2 ns after a clk edge and 0.19 ns before the next
+    if (command.hold_edge > 0 && !plan_timed_hold(command.hold_edge))
+      return;
     if (command.lock) begin
       if (parameter_lock != LOCK_FREE)
         return;
       parameter_lock = LOCK_REGISTERS;
     end
     void'(csr_queue.pop_front());
+    command.in_core_reset = core_held_in_reset();
+    held_presented(command);
     csr_current = command;
+    csr_caught = 0;
     csr_req = 1'b1;
     csr_write = command.write;
     csr_addr = command.address;
@@ -912,6 +1186,30 @@
     csr_gap = random_percent(csr_gap_percent) ? random_range(1, 6) : 0;
   endfunction
 
+  // The port takes a request presented at this falling edge of cfg_clk at the next rising edge, when it is at rest.
+  // The array is made to hold at the given clk edge after that take alone: res_ready is low at the edge three before.
+  realtime timed_take;
+  realtime timed_phase;                      // from the take to the first clk edge after it
+
+  function automatic bit plan_timed_hold(int hold_edge);
+    realtime period;
+    realtime first;
+    int edges;
+    period = clk_high + clk_low;
+    timed_take = $realtime + cfg_low;
+    edges = int'($floor((timed_take - clk_rise_time) / period + 1.0e-6)) + 1;
+    first = clk_rise_time + real'(edges) * period;
+    timed_phase = first - timed_take;
+    if (timed_phase < 0.2 || timed_phase > period - 0.19)
+      return 0;
+    if (hold_edge < 3) begin
+      fail("bench: a hold planned before the third clk edge after a take");
+      return 0;
+    end
+    timed_stall_at = first + real'(hold_edge - 4) * period;
+    return 1;
+  endfunction
+
   function automatic void csr_idle_lines();
     csr_req = 1'b0;
     csr_write = random_percent(50);
@@ -943,6 +1241,13 @@
           if (ack_now) begin
             csr_finish(0, csr_rdata);
             csr_state = CSR_ACKED;
+          end else if (cfg_held_in_reset() && csr_current.keep) begin
+            // the requester holds csr_req, and the port takes it again once it leaves reset
+            if (!csr_caught) begin
+              csr_caught = 1;
+              csr_kept++;
+              held_port_merge = is_status(csr_current.address);
+            end
           end else if (cfg_held_in_reset()) begin
             csr_finish(1, 32'h0);
             csr_state = CSR_IDLE;
@@ -955,6 +1260,8 @@
           end
         default: ;
       endcase
+      if (cfg_rst_n && cfg_edges_since_rise >= 3 && cfg_edges_since_rise < 1000000)
+        held_port_leaves_reset();
       if (csr_state == CSR_IDLE)
         csr_present();
       csr_ack_before = ack_now;
@@ -964,7 +1271,7 @@
   // REGISTER ACCESS TASKS
   // A free write takes no parameter lock, so a block can start while it runs.
   function automatic int csr_post(bit write, logic [15:0] address, logic [31:0] data, int check, logic [31:0] expect_value,
-                                  logic [31:0] other_value = 0, bit free = 0);
+                                  logic [31:0] other_value = 0, bit free = 0, bit keep = 0, int hold_edge = 0);
     csr_command_t command;
     command.id = csr_issued++;
     command.write = write;
@@ -974,6 +1281,9 @@
     command.expect_value = expect_value;
     command.other_value = other_value;
     command.lock = !free && write && ((address & 16'hFFFC) == ADDR_MARGIN || (address & 16'hFFFC) == ADDR_SHIFT);
+    command.keep = keep;
+    command.hold_edge = hold_edge;
+    command.in_core_reset = 0;
     csr_queue.push_back(command);
     return command.id;
   endfunction
@@ -1012,6 +1322,184 @@
     register_expect(ADDR_LAST_PASSES, last_passes);
   endtask
 
+  // HELD HELPERS
+  task automatic wait_csr_idle();
+    while (csr_state != CSR_IDLE || csr_queue.size() > 0)
+      @(negedge cfg_clk);
+  endtask
+
+  // res_ready high with no stall to come, and the last hold past
+  task automatic wait_holds_done();
+    while (!(res_ready === 1'b1 && ready_history == 3'b111 && sink_low_left == 0 && sink_low_request == 0 && !sink_hold
+             && timed_stall_at < 0.0))
+      @(negedge clk);
+    wait_cycles(1);
+  endtask
+
+  // res_ready low for the given cycles, and the holds that it gives past
+  task automatic stall_cycles(int cycles);
+    request_stall(cycles);
+    wait_cycles(2);
+    wait_holds_done();
+  endtask
+
+  // The bench's own check that a case stands as planned
+  function automatic void expect_held_model(bit value, string where);
+    if (held_clear_flight || held_now !== (value ? HELD_ONE : HELD_ZERO))
+      fail($sformatf("bench: %s the model should know HELD as %0d, it has %s", where, value, held_text(held_now)));
+  endfunction
+
+  // A read of STATUS with BUSY and STOPPED as given and HELD as planned, which the model must know
+  task automatic expect_status(logic [31:0] low_bits, bit held, string where);
+    wait_csr_idle();
+    expect_held_model(held, where);
+    register_expect(ADDR_STATUS, low_bits | (held ? STATUS_HELD : 32'h0));
+    if (csr_read_value[2] !== held)
+      fail($sformatf("%s read of STATUS returned %08h, HELD %0d where it must be %0d", where, csr_read_value, csr_read_value[2],
+                     held));
+  endtask
+
+  // A read of STATUS while blocks stream, so that BUSY is not known: HELD as planned
+  task automatic expect_held(bit held, string where);
+    wait_csr_idle();
+    expect_held_model(held, where);
+    csr_wait(csr_post(0, ADDR_STATUS, 0, CHECK_NONE, 0));
+    if (csr_read_value[2] !== held)
+      fail($sformatf("%s read of STATUS returned %08h, HELD %0d where it must be %0d", where, csr_read_value, csr_read_value[2],
+                     held));
+  endtask
+
+  // Reads and clears of STATUS in the background, chosen by round rather than drawn
+  bit poller_stop;
+  bit poller_done;
+
+  task automatic status_poller(int every);
+    int round;
+    poller_done = 0;
+    round = 0;
+    while (!poller_stop) begin
+      wait_cycles(every + 6 * (round % 5));
+      if (poller_stop)
+        break;
+      case (round % 6)
+        2: register_write(ADDR_STATUS, STATUS_HELD);
+        4: register_write(ADDR_STATUS, ~STATUS_HELD);
+        5: register_write(ADDR_STATUS, 32'hFFFF_FFFF);
+        default: csr_wait(csr_post(0, ADDR_STATUS, 0, CHECK_NONE, 0));
+      endcase
+      round++;
+    end
+    poller_done = 1;
+  endtask
+
+  // REGISTERS: HELD
+  int held_edge_found;
+
+  task automatic test_held_registers();
+    source_hold = 1;
+    sink_mode = SINK_READY;
+    drain();
+    wait_holds_done();
+    wait_csr_idle();
+    register_write(ADDR_STATUS, STATUS_HELD);
+    expect_status(0, 0, "registers: after a clear with no hold,");
+
+    // one hold sets HELD, which stays until a clear, and writes that clear nothing leave it
+    stall_cycles(1);
+    expect_status(0, 1, "registers: after a hold of one cycle,");
+    wait_cycles(60);
+    expect_status(0, 1, "registers: 60 cycles after the hold,");
+    register_write(ADDR_STATUS, ~STATUS_HELD);
+    expect_status(0, 1, "registers: after a write of STATUS with bit 2 clear,");
+    register_write(16'h8010, STATUS_HELD);
+    register_write(16'h0030, 32'hFFFF_FFFF);
+    register_write(ADDR_BLOCKS, STATUS_HELD);
+    register_write(ADDR_CTRL, STATUS_HELD);
+    expect_status(0, 1, "registers: after writes of bit 2 to unmapped aliases of STATUS, to BLOCKS and to CTRL,");
+    register_check(ADDR_CTRL);
+    register_write(ADDR_STATUS + 16'd3, 32'hFFFF_FFFF);
+    expect_status(0, 0, "registers: after a clear at byte offset 3 of STATUS,");
+    expect_status(0, 0, "registers: at a second read after the clear,");
+
+    // two holds apart, then one clear
+    stall_cycles(3);
+    wait_cycles(20);
+    stall_cycles(2);
+    expect_status(0, 1, "registers: after two holds,");
+    register_write(ADDR_STATUS, STATUS_HELD);
+    expect_status(0, 0, "registers: after one clear of two holds,");
+
+    // reads and a clear while the array holds
+    sink_hold = 1;
+    wait_cycles(8);
+    expect_status(STATUS_STOPPED, 1, "registers: while the array holds,");
+    register_write(ADDR_STATUS, STATUS_HELD);
+    expect_status(STATUS_STOPPED, 1, "registers: after a clear while the array holds,");
+    sink_hold = 0;
+    wait_holds_done();
+    expect_status(0, 1, "registers: after the hold that met a clear,");
+    register_write(ADDR_STATUS, STATUS_HELD);
+    expect_status(0, 0, "registers: after the clear that followed it,");
+
+    held_edge_cases();
+  endtask
+
+  // A read of STATUS at the edge at which the array holds, with HELD 0 before it, returns HELD 0 and STOPPED 1, and
+  // the next read HELD 1. The edge at which the core carries out a read is not given, so a hold of one edge is
+  // planned at the third edge after the take, then the fourth and so on, until a read returns STOPPED 1.
+  task automatic held_edge_cases();
+    string phases;
+    held_edge_found = 0;
+    phases = "";
+    for (int k = 3; k <= 24 && held_edge_found == 0; k++) begin
+      int id;
+      wait_holds_done();
+      register_write(ADDR_STATUS, STATUS_HELD);
+      wait_port_at_rest();
+      expect_held_model(0, "registers: before a read planned at the edge of a hold,");
+      id = csr_post(0, ADDR_STATUS, 0, CHECK_NONE, 0, 0, 0, 0, k);
+      csr_wait(id);
+      if (csr_read_value[1]) begin
+        held_edge_found = k;
+        phases = $sformatf("%.3f", timed_phase);
+        if (csr_read_value[2])
+          fail("registers: a read of STATUS at the edge at which a hold began returned HELD 1, with HELD 0 before it");
+        wait_holds_done();
+        expect_status(0, 1, "registers: at the read after one at the edge at which a hold began,");
+      end else if (!csr_read_value[2])
+        break;                           // the read ran before the planned edge: no later plan can meet it
+    end
+    if (held_edge_found == 0) begin
+      fail("registers: no read of STATUS ran at the edge of a hold planned 3 to 24 clk edges after its take");
+      return;
+    end
+
+    // A CLEAR AT THE EDGE OF A HOLD
+    // The interface gives one timing for every access, with the fourth or fifth edge only where a synchronizer
+    // resolves late, which a simulation without delays does not do. The bench takes that to mean that the core
+    // carries out a write taken at a like phase of clk at the edge at which the reads above ran, and plans a hold of
+    // one edge there: the hold wins, and HELD reads 1 after the clear, whether it was 0 or 1 before it.
+    for (int t = 0; t < 2; t++) begin
+      int id;
+      wait_holds_done();
+      register_write(ADDR_STATUS, STATUS_HELD);
+      if (t == 1)
+        stall_cycles(1);
+      wait_port_at_rest();
+      expect_held_model(t == 1, "registers: before a clear planned at the edge of a hold,");
+      id = csr_post(1, ADDR_STATUS, STATUS_HELD, CHECK_NONE, 0, 0, 0, 0, held_edge_found);
+      csr_wait(id);
+      phases = {phases, $sformatf(", %.3f", timed_phase)};
+      wait_holds_done();
+      register_expect(ADDR_STATUS, 0);
+      if (csr_read_value[2] !== 1'b1)
+        fail($sformatf("registers: a hold at the edge of a clear of HELD was lost, HELD read 0 (HELD %0d before); the clear was placed at clk edge %0d after its take, where reads of STATUS ran",
+                       t, held_edge_found));
+    end
+    $display("registers: reads of STATUS ran at clk edge %0d after their take, which met a hold with HELD 0 and STOPPED 1; a clear planned there kept HELD; take phases %s ns",
+             held_edge_found, phases);
+  endtask
+
   // SEQUENCE HELPERS
   task automatic wait_cycles(int count);
     repeat (count) @(negedge clk);
@@ -1173,6 +1661,10 @@
     // blocks only until their passes take the whole plan
     block_kind = KIND_SWEEP;
     forced_passes = 0;
+    poller_stop = 0;
+    fork
+      status_poller(40);
+    join_none
     first = blocks_completed;
     passes_offered = 0;
     source_hold = 0;
@@ -1194,6 +1686,9 @@
     sink_mode = SINK_TOGGLE;
     run_blocks(1);
     sink_mode = SINK_READY;
+    poller_stop = 1;
+    while (!poller_done)
+      @(negedge clk);
     $display("backpressure: %0d falls of res_ready, at most %0d beats after a fall", stall_falls, stall_most);
     if (stall_most == 0)
       fail("backpressure: no beat followed any fall of res_ready");
@@ -1201,6 +1696,7 @@
 
   bit writer_stop;
   bit writer_done;
+  int writer_rounds = 0;
 
   task automatic parameter_writer();
     writer_done = 0;
@@ -1221,6 +1717,10 @@
       shift = random_percent(75) ? random_range(8, 14) : random_range(0, 31);
       register_write(ADDR_MARGIN, margin);
       register_write(ADDR_SHIFT, shift);
+      // STATUS between holds of the random sink, read each round and cleared every other
+      csr_wait(csr_post(0, ADDR_STATUS, 0, CHECK_NONE, 0));
+      if (writer_rounds++ % 2 == 1)
+        register_write(ADDR_STATUS, (writer_rounds % 4 == 0) ? 32'hFFFF_FFFF : STATUS_HELD);
       if (random_percent(50))
         register_check(random_percent(50) ? ADDR_MARGIN : ADDR_ID);
       else
@@ -1305,24 +1805,61 @@
 
   int shift_written;
 
-  task automatic core_reset_once(int width, int index, bit write_during);
+  // HELD around a core reset
+  localparam int HELD_PLAN_NONE = 0;
+  localparam int HELD_PLAN_CLEARED = 1;          // a hold before the reset and none after it: HELD reads 0
+  localparam int HELD_PLAN_SET_AFTER = 2;        // res_ready low from the fall to after the reset: HELD sets again
+  localparam int HELD_PLAN_CLEAR_HOLD = 3;       // a clear presented during the reset, the array holding when it runs
+  localparam int HELD_PLAN_CLEAR_READY = 4;      // a clear presented during the reset, and no hold
+
+  task automatic core_reset_once(int width, int index, bit write_during, int held_plan = HELD_PLAN_NONE);
     int aborts_before;
     int after;
+    int clear_id;
+    string where;
     aborts_before = aborts_seen;
     source_hold = 1;
     sink_mode = SINK_READY;
+    clear_id = -1;
+    where = $sformatf("core reset %0d:", index);
+    if (held_plan != HELD_PLAN_NONE) begin
+      wait_holds_done();
+      wait_csr_idle();
+      stall_cycles(2);
+      expect_held_model(1, {where, " before the reset,"});
+    end
     fork
       core_reset_pulse(width, random_phase());
     join_none
     while (rst_n)
       @(negedge clk);
+    if (held_plan == HELD_PLAN_SET_AFTER || held_plan == HELD_PLAN_CLEAR_HOLD)
+      sink_hold = 1;
     if (write_during) begin
       wait_cycles(3);
       shift_written = random_range(8, 13);
       void'(csr_post(1, ADDR_SHIFT, shift_written, CHECK_NONE, 0));
     end
+    if (held_plan == HELD_PLAN_CLEAR_HOLD || held_plan == HELD_PLAN_CLEAR_READY) begin
+      wait_cycles(3);
+      csr_gap = 0;
+      clear_id = csr_post(1, ADDR_STATUS, STATUS_HELD, CHECK_NONE, 0);
+      while (!(csr_state == CSR_BUSY && csr_current.id == clear_id))
+        @(negedge clk);
+      if (!csr_current.in_core_reset)
+        fail($sformatf("%s the clear of HELD was presented after the core left reset", where));
+    end
     while (!rst_n)
       @(negedge clk);
+    if (held_plan == HELD_PLAN_SET_AFTER) begin
+      wait_cycles(12);
+      sink_hold = 0;
+    end
+    if (held_plan == HELD_PLAN_CLEAR_HOLD || held_plan == HELD_PLAN_CLEAR_READY) begin
+      csr_wait(clear_id);
+      wait_cycles(2);
+      sink_hold = 0;
+    end
 
     // an access right after the reset ends
     wait_cycles(random_range(0, 8));
@@ -1342,6 +1879,92 @@
       if (shadow_shift != shift_written)
         fail($sformatf("core reset %0d: SHIFT written during the reset reads %0d, not %0d", index, shadow_shift, shift_written));
     end
+    if (held_plan != HELD_PLAN_NONE) begin
+      wait_holds_done();
+      case (held_plan)
+        HELD_PLAN_CLEARED: expect_status(0, 0, {where, " after a reset with a hold before it alone,"});
+        HELD_PLAN_SET_AFTER: expect_status(0, 1, {where, " after a reset with res_ready low at its end,"});
+        HELD_PLAN_CLEAR_HOLD: expect_status(0, 1, {where, " after a clear presented during the reset and run while the array held,"});
+        default: expect_status(0, 0, {where, " after a clear presented during the reset,"});
+      endcase
+      held_core_resets++;
+    end
+  endtask
+
+  int held_core_resets;
+
+  // rst_n inside a clear of HELD. The clear may run before the reset, after it or both, and a run after the reset
+  // also clears a hold since the reset ended. Plans: 0 no hold after the reset, 1 a hold of three cycles from about
+  // the end of the reset, 2 holds from the rise of rst_n to after csr_ack.
+  task automatic reset_meets_clear(real offset, int plan);
+    int id;
+    int acks_before;
+    int aborts_before;
+    realtime take_time;
+    realtime fall_time;
+    logic [1:0] allowed;
+    string plan_text;
+    source_hold = 1;
+    sink_mode = SINK_READY;
+    drain();
+    wait_holds_done();
+    wait_port_at_rest();
+    stall_cycles(2);
+    wait_port_at_rest();
+    aborts_before = aborts_seen;
+    acks_before = csr_acks;
+    id = csr_post(1, ADDR_STATUS, STATUS_HELD, CHECK_NONE, 0);
+    while (!(csr_state == CSR_BUSY && csr_current.id == id))
+      @(negedge cfg_clk);
+    take_time = csr_present_time + cfg_low;
+    while ($realtime < take_time + offset)
+      @(negedge clk);
+    fall_time = $realtime;
+    rst_n = 1'b0;
+    core_edges_since_fall = 0;
+    core_reset_seen = 1;
+    repeat (2)
+      @(negedge clk);
+    rst_n = 1'b1;
+    core_edges_since_rise = 0;
+    if (plan == 1) begin
+      wait_cycles(1);
+      request_stall(3);
+    end
+    if (plan == 2)
+      sink_hold = 1;
+    csr_wait(id);
+    if (plan == 2) begin
+      wait_cycles(2);
+      sink_hold = 0;
+    end
+    if (fall_time > take_time && fall_time < csr_ack_time)
+      resets_in_access++;
+    else
+      fail($sformatf("core_reset: rst_n fell at %0t, outside the clear of HELD taken at %0t with csr_ack at %0t", fall_time,
+                     take_time, csr_ack_time));
+    wait_abort();
+    wait_port_at_rest();
+    if (csr_acks != acks_before + 1)
+      fail($sformatf("core_reset: %0d csr_ack pulses for one clear of HELD met by rst_n", csr_acks - acks_before));
+    if (aborts_seen != aborts_before + 1)
+      fail($sformatf("core_reset: %0d abort beats after a reset inside a clear of HELD, expected one", aborts_seen - aborts_before));
+    wait_holds_done();
+    allowed = held_now;
+    case (plan)
+      0: begin
+        plan_text = "no hold";
+        expect_held_model(0, "core_reset: after a clear of HELD met by rst_n, with no hold after the reset,");
+      end
+      1: plan_text = "a hold of three cycles";
+      default: begin
+        plan_text = "holds to csr_ack";
+        expect_held_model(1, "core_reset: after a clear of HELD met by rst_n, with holds after the reset,");
+      end
+    endcase
+    register_expect(ADDR_STATUS, 0);
+    reset_outcomes = {reset_outcomes, $sformatf("; clear of HELD at %.1f ns with %s after the reset reads HELD %0d, %s allowed",
+                                                offset, plan_text, csr_read_value[2], held_text(allowed))};
   endtask
 
   int resets_in_access;
@@ -1466,12 +2089,24 @@
     end
     auto_blocks_left = 0;
 
+    // HELD around core resets with no block: cleared by the reset, set at its end, and a clear presented during it
+    held_core_resets = 0;
+    core_reset_once(4, 10, 0, HELD_PLAN_CLEARED);
+    core_reset_once(6, 11, 0, HELD_PLAN_SET_AFTER);
+    core_reset_once(30, 12, 0, HELD_PLAN_CLEAR_HOLD);
+    core_reset_once(30, 13, 0, HELD_PLAN_CLEAR_READY);
+
     // rst_n inside a register access, early and late in it
     resets_in_access = 0;
     reset_outcomes = "";
     for (int i = 0; i < 4; i++)
       reset_meets_access(i < 2, i == 0 || i == 3, (i % 2 == 0) ? 0.5 + 2.0 * random_phase() : 5.0 + 5.0 * random_phase());
+    reset_meets_clear(1.0, 1);
+    reset_meets_clear(7.0, 1);
+    reset_meets_clear(7.0, 0);
+    reset_meets_clear(1.5, 2);
     $display("core_reset: rst_n met a register access %0d times%s", resets_in_access, reset_outcomes);
+    $display("core_reset: HELD judged after %0d core resets with no block", held_core_resets);
   endtask
 
   task automatic test_cfg_reset();
@@ -1508,11 +2143,72 @@
       wait_cycles(random_range(10, 60));
     end
     csr_present_after = 6;
+
+    // HELD across register port resets, while blocks stream
+    sink_mode = SINK_READY;
+    cfg_reset_leaves_held(1);
+    cfg_reset_leaves_held(0);
+    cfg_reset_meets_clear(1);
+    cfg_reset_meets_clear(0);
+    sink_mode = SINK_RANDOM;
     auto_blocks_left = 0;
     if (csr_dropped == 0)
       fail("cfg_reset: no request was caught by a register port reset");
   endtask
 
+  // cfg_rst_n alone leaves HELD, at 1 and at 0
+  task automatic cfg_reset_leaves_held(bit held);
+    wait_holds_done();
+    wait_port_at_rest();
+    register_write(ADDR_STATUS, STATUS_HELD);
+    if (held)
+      stall_cycles(2);
+    wait_port_at_rest();
+    cfg_reset_pulse(2, 0.5);
+    expect_held(held, $sformatf("cfg_reset: after a register port reset with HELD %0d,", held));
+  endtask
+
+  // A clear whose request the requester holds through a register port reset runs a second time once the port
+  // leaves reset, and that run also clears a hold since the first; a hold between the two runs is planned during the
+  // port's reset, after the first run if it comes and well before the port leaves reset.
+  task automatic cfg_reset_meets_clear(bit held_before);
+    int id;
+    int acks_before;
+    int kept_before;
+    realtime fall_time;
+    wait_holds_done();
+    wait_port_at_rest();
+    if (held_before)
+      stall_cycles(2);
+    else
+      register_write(ADDR_STATUS, STATUS_HELD);
+    wait_port_at_rest();
+    acks_before = csr_acks;
+    kept_before = csr_kept;
+    id = csr_post(1, ADDR_STATUS, STATUS_HELD, CHECK_NONE, 0, 0, 0, 1);
+    while (!(csr_state == CSR_BUSY && csr_current.id == id))
+      @(negedge cfg_clk);
+    // the port takes it at the next edge, and its reset falls 1.2 ns after that, before csr_ack can rise
+    fork
+      cfg_reset_pulse(3, 0.3);
+    join_none
+    while (cfg_rst_n)
+      @(negedge clk);
+    fall_time = $realtime;
+    while ($realtime < fall_time + 6.0)
+      @(negedge clk);
+    request_stall(3);
+    csr_wait(id);
+    if (csr_kept != kept_before + 1)
+      fail("cfg_reset: a clear of HELD held through a register port reset was not caught by it");
+    if (csr_acks != acks_before + 1)
+      fail($sformatf("cfg_reset: %0d csr_ack pulses for a clear of HELD held through a register port reset", csr_acks - acks_before));
+    wait_port_at_rest();
+    wait_holds_done();
+    expect_held(0, $sformatf("cfg_reset: after a clear held through a register port reset, with a hold between its runs and HELD %0d before,",
+                             held_before));
+  endtask
+
   // The port takes a request at the first cfg_clk edge after it is presented only
   // once the access before it has come to rest, which takes up to four edges after csr_ack.
   task automatic wait_port_at_rest();
@@ -1738,6 +2434,7 @@
       end
       $display("registers: a MARGIN or SHIFT write met a first predict beat %0d times%s", meetings_reached, outcome);
     end
+    test_held_registers();
     register_write(ADDR_MARGIN, target_margin());
   endtask
 
@@ -1969,6 +2666,17 @@
     csr_issued = 0;
     csr_completed = 0;
     csr_dropped = 0;
+    csr_kept = 0;
+    csr_caught = 0;
+    for (int p = 0; p < 4; p++)
+      held_reads[p] = 0;
+    held_reads_open = 0;
+    held_clears = 0;
+    held_core_resets = 0;
+    held_edge_found = 0;
+    writer_rounds = 0;
+    poller_stop = 0;
+    poller_done = 0;
     csr_gap = 0;
     csr_present_after = 6;
     csr_started = 0;
@@ -2049,6 +2757,9 @@
     wait_cycles(20);
     register_expect(ADDR_STATUS, 0);
     expect_counters();
+    wait_holds_done();
+    register_write(ADDR_STATUS, STATUS_HELD);
+    expect_status(0, 0, {test_name, ": at the end of the run, after a clear,"});
     if (expected_aborts != 0)
       fail($sformatf("%0d core resets without their abort beat", expected_aborts));
     $display("%s: %0d blocks started, %0d completed, %0d dropped by core resets, %0d abort beats, %0d result beats checked",
@@ -2057,6 +2768,9 @@
              pass_histogram[1], pass_histogram[2], pass_histogram[3], pass_histogram[4], stall_most, cycle);
     $display("%s: %0d register accesses, %0d dropped by a register port reset, longest %0d cfg_clk cycles", test_name,
              csr_completed, csr_dropped, csr_latency_most);
+    $display("%s: STATUS read with HELD 0 %0d times (%0d of them with STOPPED 1) and with HELD 1 %0d times, %0d where the model allowed either; %0d clears of HELD; %0d requests held through a register port reset",
+             test_name, held_reads[0] + held_reads[1], held_reads[1], held_reads[2] + held_reads[3], held_reads_open, held_clears,
+             csr_kept);
     if (errors == 0)
       $display("BENCH PASS");
     else
