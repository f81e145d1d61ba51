// Reset synchronizer that asserts asynchronously and releases on the second clock edge.
module attn_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic release_stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      release_stage <= 1'b0;
      reset_n_out   <= 1'b0;
    end else begin
      release_stage <= 1'b1;
      reset_n_out   <= release_stage;
    end
  end

endmodule
