// Register file in the core clock domain and the core side of the register crossing.
module attn_csr_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // CROSSING
  input  logic        request_level,
  input  logic        request_write,
  input  logic [13:0] request_address,    // byte address bits 15:2
  input  logic [31:0] request_data,
  output logic        acknowledge_level,
  output logic [31:0] read_data,

  // ARRAY
  input  logic        block_start,
  input  logic        final_event,
  input  logic        stopped,
  input  logic [2:0]  passes,
  output logic        enable_next,        // CTRL.ENABLE after this edge, outside reset
  output logic [12:0] margin,
  output logic [4:0]  shift
);

  localparam logic [15:0] BLOCK_IDENTIFIER = 16'h4154;

  localparam logic [2:0] INDEX_ID          = 3'd0;
  localparam logic [2:0] INDEX_CTRL        = 3'd1;
  localparam logic [2:0] INDEX_MARGIN      = 3'd2;
  localparam logic [2:0] INDEX_SHIFT       = 3'd3;
  localparam logic [2:0] INDEX_STATUS      = 3'd4;
  localparam logic [2:0] INDEX_LAST_PASSES = 3'd5;
  localparam logic [2:0] INDEX_BLOCKS      = 3'd6;
  localparam logic [2:0] INDEX_PASSES      = 3'd7;

  logic        request_seen;
  logic        enable;
  logic        access;
  logic        mapped;
  logic [2:0]  index;
  logic        write_access;
  logic        control_load;
  logic        control_clk;
  logic        count_load;
  logic        count_clk;
  logic        read_clk;
  logic [31:0] read_value;
  logic [1:0]  started;              // blocks started and finished, both modulo 4
  logic [1:0]  finished;
  logic [2:0]  last_passes;
  logic [31:0] blocks;
  logic [31:0] passes_sent;
  logic [15:0] revision;

  attn_revision u_revision (
    .revision (revision)
  );

  attn_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // HANDSHAKE
  // An access runs once per rise of the request, and not while the core is in reset.
  assign access = request_seen & !acknowledge_level & !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_level <= 1'b0;
    end else if (access) begin
      acknowledge_level <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // DECODE
  assign mapped       = request_address[13:3] == 11'd0;
  assign index        = request_address[2:0];
  assign write_access = access & request_write & mapped;

  // CONTROL REGISTERS
  assign control_load = write_access | reset;
  assign enable_next  = (write_access & (index == INDEX_CTRL)) ? request_data[0] : enable;

  attn_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      enable <= 1'b0;
      margin <= 13'h0100;
      shift  <= 5'd12;
    end else begin
      enable <= enable_next;
      if (index == INDEX_MARGIN) begin
        margin <= request_data[12:0];
      end
      if (index == INDEX_SHIFT) begin
        shift <= request_data[4:0];
      end
    end
  end

  // STATUS AND COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      started  <= 2'd0;
      finished <= 2'd0;
    end else begin
      if (block_start) begin
        started <= started + 2'd1;
      end
      if (final_event) begin
        finished <= finished + 2'd1;
      end
    end
  end

  assign count_load = final_event | reset;

  attn_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      last_passes <= 3'd0;
      blocks      <= 32'd0;
      passes_sent <= 32'd0;
    end else begin
      last_passes <= passes;
      blocks      <= blocks + 32'd1;
      passes_sent <= passes_sent + {29'd0, passes};
    end
  end

  // READ DATA
  always_comb begin
    case (index)
      INDEX_ID: begin
        read_value = {BLOCK_IDENTIFIER, revision};
      end
      INDEX_CTRL: begin
        read_value = {31'd0, enable};
      end
      INDEX_MARGIN: begin
        read_value = {19'd0, margin};
      end
      INDEX_SHIFT: begin
        read_value = {27'd0, shift};
      end
      INDEX_STATUS: begin
        read_value = {30'd0, stopped, started != finished};
      end
      INDEX_LAST_PASSES: begin
        read_value = {29'd0, last_passes};
      end
      INDEX_BLOCKS: begin
        read_value = blocks;
      end
      INDEX_PASSES: begin
        read_value = passes_sent;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  attn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= mapped ? read_value : 32'd0;
  end

endmodule
