// Register side of the register port: request holding and the four-phase handshake to the core.
module attn_csr_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,

  // REGISTER PORT
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // CROSSING
  output logic        request_level,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_DONE = 2'd2;

  logic       reset_n_sync;
  logic       reset_delay;
  logic       reset;
  logic       acknowledge_seen;
  logic [1:0] state_q;
  logic       start;
  logic       finish;
  logic       ack_q;
  logic       hold_clk;
  logic       read_clk;

  attn_reset_sync u_reset_sync (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .reset_n_out (reset_n_sync)
  );

  // REGISTERED RESET
  always_ff @(posedge cfg_clk) begin
    reset_delay <= !reset_n_sync;
    reset       <= reset_delay;
  end

  attn_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_seen)
  );

  // HANDSHAKE
  // A new request starts only while the acknowledge is seen low, also right after a reset of this side.
  assign start  = (state_q == STATE_IDLE) & csr_req & !acknowledge_seen & !reset;
  assign finish = (state_q == STATE_WAIT) & acknowledge_seen & !reset;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      state_q       <= STATE_IDLE;
      request_level <= 1'b0;
      ack_q         <= 1'b0;
    end else begin
      ack_q <= finish;
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q       <= STATE_WAIT;
            request_level <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (finish) begin
            state_q       <= STATE_DONE;
            request_level <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  assign csr_ack = ack_q & !reset;

  // HOLDING REGISTERS
  attn_clock_gate u_hold_gate (
    .clk         (cfg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write   <= csr_write;
    request_address <= csr_addr[15:2];
    request_data    <= csr_wdata;
  end

  attn_clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    csr_rdata <= request_write ? 32'd0 : read_data;
  end

endmodule
