// Two-flop synchronizer for level signals entering the clock domain of its instance.
module attn_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;   // first stage, may go metastable

  always_ff @(posedge clk) begin
    capture  <= data_in;
    data_out <= capture;
  end

endmodule
