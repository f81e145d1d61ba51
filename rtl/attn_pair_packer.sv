// First-fit packer of the eight sub-rows of one query pair into bins of four.
module attn_pair_packer (
  input  logic        clk,
  input  logic        stall,          // unit stall flop of the packer
  input  logic        scan_en,
  input  logic [47:0] lane,
  input  logic [2:0]  capture,        // mask beat i is on the lane
  input  logic        clear,
  input  logic [7:0]  step,           // sub-row n is packed in this cycle
  output logic [23:0] assignment,
  output logic [3:1]  pass_used
);

  localparam int BINS = 8;

  logic [47:0] beat0;
  logic [47:0] beat1;
  logic [31:0] beat2;
  logic [2:0]  beat_clk;
  logic [2:0]  beat_load;
  logic [15:0] sub_row [8];
  logic [15:0] marks;
  logic        active;
  logic [15:0] occupied [BINS];
  logic [3:0]  fill [BINS];          // thermometer count of sub-rows in the bin
  logic [BINS-1:0] fit;
  logic [BINS-1:0] select;
  logic        taken;
  logic [BINS-1:0] bin_load;
  logic [BINS-1:0] bin_clk;
  logic [2:0]  bin;
  logic        assignment_load;
  logic        assignment_clk;

  // MASK STORE
  // Beat 0 holds sub-rows 0 to 2, beat 1 sub-rows 3 to 5 and beat 2 sub-rows 6 and 7.
  for (genvar i = 0; i < 3; i++) begin : g_beat
    assign beat_load[i] = capture[i] & !stall;

    attn_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_load[i]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk[i])
    );
  end

  always_ff @(posedge beat_clk[0]) begin
    beat0 <= lane;
  end

  always_ff @(posedge beat_clk[1]) begin
    beat1 <= lane;
  end

  always_ff @(posedge beat_clk[2]) begin
    beat2 <= lane[31:0];
  end

  assign sub_row[0] = beat0[15:0];
  assign sub_row[1] = beat0[31:16];
  assign sub_row[2] = beat0[47:32];
  assign sub_row[3] = beat1[15:0];
  assign sub_row[4] = beat1[31:16];
  assign sub_row[5] = beat1[47:32];
  assign sub_row[6] = beat2[15:0];
  assign sub_row[7] = beat2[31:16];

  always_comb begin
    marks = 16'd0;
    for (int n = 0; n < 8; n++) begin
      marks = marks | (sub_row[n] & {16{step[n]}});
    end
  end

  // FIRST FIT
  // An empty sub-row is given bin 0 and changes no bin.
  assign active = (|step) & (|marks);

  // The columns of an empty bin are stale, so a bin is cleared through its count alone.
  for (genvar b = 0; b < BINS; b++) begin : g_fit
    assign fit[b] = !fill[b][3] & !(fill[b][0] & (|(occupied[b] & marks)));
  end

  always_comb begin
    taken = 1'b0;
    for (int b = 0; b < BINS; b++) begin
      select[b] = active & fit[b] & !taken;
      taken     = taken | fit[b];
    end
  end

  always_comb begin
    bin = 3'd0;
    for (int b = 0; b < BINS; b++) begin
      if (select[b]) begin
        bin = 3'(b);
      end
    end
  end

  // BINS
  for (genvar b = 0; b < BINS; b++) begin : g_bin
    logic [15:0] occupied_q;
    logic [3:0]  fill_q;

    assign bin_load[b] = (select[b] | clear) & !stall;

    attn_clock_gate u_gate (
      .clk         (clk),
      .enable      (bin_load[b]),
      .test_enable (scan_en),
      .gated_clk   (bin_clk[b])
    );

    always_ff @(posedge bin_clk[b]) begin
      occupied_q <= (occupied_q & {16{fill_q[0]}}) | marks;
      if (clear) begin
        fill_q <= 4'd0;
      end else begin
        fill_q <= {fill_q[2:0], 1'b1};
      end
    end

    assign occupied[b] = occupied_q;
    assign fill[b]     = fill_q;
  end

  // ASSIGNMENT
  // Eight steps shift in the bins of sub-rows 0 to 7, so the bin of sub-row n ends at bits 3n+2:3n.
  assign assignment_load = (|step) & !stall;

  attn_clock_gate u_assignment_gate (
    .clk         (clk),
    .enable      (assignment_load),
    .test_enable (scan_en),
    .gated_clk   (assignment_clk)
  );

  always_ff @(posedge assignment_clk) begin
    assignment <= {bin, assignment[23:3]};
  end

  // Bins fill from the lowest, so pass p is used exactly when bin 2p is not empty.
  assign pass_used = {fill[6][0], fill[4][0], fill[2][0]};

endmodule
