// Mask capture and packing of every query pair, and the contents of the two config beats.
module attn_packer #(
  parameter int TILES = 16
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                stall,
  input  logic                scan_en,
  input  logic [TILES*48-1:0] lanes,          // result lanes at the west end
  input  logic [2:0]          capture_low,    // mask beats of tiles 0 to 7
  input  logic [2:0]          capture_high,   // mask beats of tiles 8 to 15, two cycles later
  input  logic                pack_clear_early,
  input  logic [7:0]          pack_step_early,
  output logic [255:0]        config_q0,
  output logic [255:0]        config_q1,
  output logic [2:0]          passes_packed
);

  localparam int HALF   = TILES / 2;
  localparam int GROUP  = 4;                        // pairs that share one copy of the step taps
  localparam int GROUPS = (TILES + GROUP - 1) / GROUP;

  logic               stall_q;
  logic               pack_clear [GROUPS];
  logic [7:0]         pack_step [GROUPS];
  logic [23:0]        assignment [TILES];
  logic [TILES-1:0]   pass1_used;
  logic [TILES-1:0]   pass2_used;
  logic [TILES-1:0]   pass3_used;

  always_ff @(posedge clk) begin
    stall_q <= stall;
  end

  // STEP TAPS
  // Each group of pairs takes its own copy of the taps, because one flop cannot drive every sub-row select.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (reset) begin
        pack_clear[g] <= 1'b0;
        pack_step[g]  <= 8'd0;
      end else if (!stall_q) begin
        pack_clear[g] <= pack_clear_early;
        pack_step[g]  <= pack_step_early;
      end
    end
  end

  // PAIRS
  for (genvar t = 0; t < TILES; t++) begin : g_pair
    attn_pair_packer u_pair (
      .clk        (clk),
      .stall      (stall_q),
      .scan_en    (scan_en),
      .lane       (lanes[48*t +: 48]),
      .capture    ((t < HALF) ? capture_low : capture_high),
      .clear      (pack_clear[t / GROUP]),
      .step       (pack_step[t / GROUP]),
      .assignment (assignment[t]),
      .pass_used  ({pass3_used[t], pass2_used[t], pass1_used[t]})
    );

    assign config_q0[16*t +: 16] = assignment[t][15:0];
    assign config_q1[16*t +: 16] = {8'd0, assignment[t][23:16]};
  end

  if (TILES < 16) begin : g_unused_pairs
    assign config_q0[255:16*TILES] = '0;
    assign config_q1[255:16*TILES] = '0;
  end

  // PASSES
  always_comb begin
    if (|pass3_used) begin
      passes_packed = 3'd4;
    end else if (|pass2_used) begin
      passes_packed = 3'd3;
    end else if (|pass1_used) begin
      passes_packed = 3'd2;
    end else begin
      passes_packed = 3'd1;
    end
  end

endmodule
