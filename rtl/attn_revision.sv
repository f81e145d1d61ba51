// Revision number held on tie cells, so that a change of metal alone can set a new one.
module attn_revision #(
  parameter logic [15:0] REVISION = 16'h0002
) (
  output logic [15:0] revision
);

  // One tie of each value for every bit. The bit reads the tie of its value, and the other stands unconnected
  // beside it, so that a new revision is one short wire per changed bit.
  for (genvar index = 0; index < 16; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[index] = REVISION[index] ? high : low;
  end

endmodule
