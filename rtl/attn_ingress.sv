// Operand ingress: a two-entry skid behind the registered op_ready, and the operand bus register.
module attn_ingress
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_ahead,
  input  logic         stall,
  input  logic         scan_en,

  // OPERAND PORT
  input  logic         op_valid,
  input  logic [767:0] op_data,
  output logic         op_ready,
  input  logic         accept_open,     // the segment state lets the port take a beat after this edge
  output logic         push,
  output logic         beat_ready,      // the skid holds a beat that no slot has taken yet

  // SLOT
  input  logic         slot_valid,
  input  logic [1:0]   slot_kind,
  input  logic         slot_skid,
  input  logic         commit,          // the sequencer gives the next slot to a skid beat
  input  logic [1:0]   slot_config,
  input  logic [255:0] config_q0,
  input  logic [255:0] config_q1,

  // OPERAND BUS
  output logic         bus_valid,
  output logic         bus_ahead,
  output logic [1:0]   bus_kind,
  output logic [255:0] bus_q,
  output logic [511:0] bus_kv
);

  logic         stall_q;
  logic         ready_next;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         write_select_q;
  logic         read_select_q;
  logic         pop;
  logic         pop_next;
  logic         entry0_load;
  logic         entry1_load;
  logic         entry0_clk;
  logic         entry1_clk;
  logic [767:0] entry0;
  logic [767:0] entry1;
  logic [767:0] head;
  logic         q_load;
  logic         kv_load;
  logic         q_clk;
  logic         kv_clk;
  logic [255:0] q_next;

  always_ff @(posedge clk) begin
    stall_q <= stall;
  end

  // SKID CONTROL
  // A beat taken at an edge can win a slot at the next edge, so the port never waits on the sequencer.
  assign push       = op_valid & op_ready;
  assign pop        = slot_skid & !stall_q;
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};
  assign beat_ready = (count_q == 2'd2) | ((count_q == 2'd1) & !slot_skid);
  assign pop_next   = (stall_q ? slot_skid : commit) & !stall;
  assign ready_next = (count_next != 2'd2) | pop_next;

  // op_ready is a port flop that rises only where a beat taken at the next edge finds a free entry.
  // It takes the reset one cycle early, so it is low exactly while the core is in reset.
  always_ff @(posedge clk) begin
    if (reset_ahead) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= ready_next & accept_open;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q        <= 2'd0;
      write_select_q <= 1'b0;
      read_select_q  <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push) begin
        write_select_q <= !write_select_q;
      end
      if (pop) begin
        read_select_q <= !read_select_q;
      end
    end
  end

  // SKID ENTRIES
  assign entry0_load = push & !write_select_q;
  assign entry1_load = push & write_select_q;

  attn_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry0_load),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  attn_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry1_load),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= op_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= op_data;
  end

  assign head = read_select_q ? entry1 : entry0;

  // BUS CONTROL
  assign bus_ahead = slot_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_valid <= 1'b0;
      bus_kind  <= KIND_PREDICT;
    end else if (!stall_q) begin
      bus_valid <= slot_valid;
      bus_kind  <= slot_kind;
    end
  end

  // BUS DATA
  // The Q lanes hold through value beats and the K/V lanes through config beats.
  assign q_load  = slot_valid & (slot_kind != KIND_VALUE) & !stall_q;
  assign kv_load = slot_skid & !stall_q;

  always_comb begin
    if (slot_config[0]) begin
      q_next = config_q0;
    end else if (slot_config[1]) begin
      q_next = config_q1;
    end else begin
      q_next = head[255:0];
    end
  end

  attn_clock_gate u_q_gate (
    .clk         (clk),
    .enable      (q_load),
    .test_enable (scan_en),
    .gated_clk   (q_clk)
  );

  attn_clock_gate u_kv_gate (
    .clk         (clk),
    .enable      (kv_load),
    .test_enable (scan_en),
    .gated_clk   (kv_clk)
  );

  always_ff @(posedge q_clk) begin
    bus_q <= q_next;
  end

  always_ff @(posedge kv_clk) begin
    bus_kv <= head[767:256];
  end

endmodule
