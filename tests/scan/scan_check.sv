// Drives every scan chain and compares its output with its input delayed by the chain's length.
module scan_check #(
  parameter int CHAINS = 1,
  parameter int LENGTH [CHAINS] = '{default: 1},
  parameter bit [CHAINS-1:0] INVERTS = '0,
  parameter int MARGIN = 64,
  parameter int REPORTS = 20
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // PATTERN
  // Cycles 0 to FLUSH-1 shift zeros, so every chain holds known values and shows its polarity at scan_out.
  // Chain c then takes a single one at FLUSH + c, which comes out after exactly its length. The offset tells
  // chains of equal length apart if their ports were crossed. An alternating sequence 0011 and a random
  // sequence of its own for each chain follow, each longer than the longest chain.
  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  localparam int SPAN = longest() + MARGIN;
  localparam int FLUSH = SPAN;
  localparam int ALTERNATE = FLUSH + CHAINS;
  localparam int RANDOM = ALTERNATE + SPAN;
  localparam int CYCLES = RANDOM + SPAN + longest() + 1;

  logic [CHAINS-1:0] stimulus [CYCLES];

  initial begin
    int unsigned state [CHAINS];
    foreach (state[chain]) state[chain] = 32'h1357_9bdf ^ (32'h9e37_79b9 * (chain + 1));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < ALTERNATE) begin
          stimulus[cycle][chain] = (cycle == FLUSH + chain);
        end else if (cycle < RANDOM) begin
          stimulus[cycle][chain] = ((cycle - ALTERNATE) / 2) % 2;
        end else if (cycle < RANDOM + SPAN) begin
          state[chain] ^= state[chain] << 13;
          state[chain] ^= state[chain] >> 17;
          state[chain] ^= state[chain] << 5;
          stimulus[cycle][chain] = state[chain][0];
        end else begin
          stimulus[cycle][chain] = 1'b0;
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // scan_out is sampled and scan_in changed at the falling edge, half a shift cycle away from the capturing edge.
  int errors = 0;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int measured_length [CHAINS];
  logic measured_inverts [CHAINS];

  // Only the first mismatches are shown, but every verdict on a chain's length or polarity is.
  task automatic report(input string text, input bit verdict = 1'b0);
    errors++;
    if (verdict || errors <= REPORTS) $display("ERROR: %s", text);
  endtask

  initial begin
    logic [CHAINS-1:0] observed;
    logic expected;
    scan_in = '0;
    foreach (measured_length[chain]) begin
      measured_length[chain] = -1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    wait (start === 1'b1);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      observed = scan_out;

      for (int chain = 0; chain < CHAINS; chain++) begin
        // Polarity, from the flushed chain
        if (cycle == FLUSH) measured_inverts[chain] = observed[chain];

        // Length, from the single one
        if (cycle > FLUSH + chain && measured_length[chain] < 0 && !$isunknown(measured_inverts[chain])
            && observed[chain] !== measured_inverts[chain])
          measured_length[chain] = cycle - FLUSH - chain;

        if (cycle >= LENGTH[chain]) begin
          expected = stimulus[cycle - LENGTH[chain]][chain] ^ INVERTS[chain];
          if ($isunknown(observed[chain])) begin
            unknowns[chain]++;
            report($sformatf("chain %0d: scan_out is %b at cycle %0d", chain, observed[chain], cycle));
          end else if (observed[chain] !== expected) begin
            mismatches[chain]++;
            report($sformatf("chain %0d: scan_out is %b at cycle %0d, expected %b", chain, observed[chain], cycle,
                             expected));
          end
        end
      end

      scan_in <= stimulus[cycle];
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured_length[chain] != LENGTH[chain])
        report($sformatf("chain %0d: the one came out after %0d cycles, the netlist gives %0d flops", chain,
                         measured_length[chain], LENGTH[chain]), 1'b1);
      if (measured_inverts[chain] !== INVERTS[chain])
        report($sformatf("chain %0d: polarity %b after the flush, the netlist gives %b", chain,
                         measured_inverts[chain], INVERTS[chain]), 1'b1);
      $display("chain %2d: length %5d measured %5d, inverts %b measured %b, %0d mismatches, %0d unknown",
               chain, LENGTH[chain], measured_length[chain], INVERTS[chain], measured_inverts[chain],
               mismatches[chain], unknowns[chain]);
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %0d errors in %0d chains over %0d shift cycles", errors, CHAINS, CYCLES);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
