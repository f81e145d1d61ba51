// Segment sequencer: port segments, bus slots, the packing window and the result tokens.
module attn_sequencer
  import attn_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_ahead,
  input  logic        stall,
  input  logic        scan_en,

  // PORT SIDE
  input  logic        push,
  input  logic        enable_next,        // CTRL.ENABLE after this edge
  input  logic [12:0] margin,
  input  logic [4:0]  shift,
  input  logic        abort_sent,
  output logic [1:0]  op_seg,
  output logic        accept_open,        // the port may take a beat after this edge
  output logic        block_start,        // first predict beat of a block taken at this edge
  output logic [12:0] margin_block,
  output logic [4:0]  shift_block,

  // BUS SLOT
  input  logic        beat_ready,
  output logic        commit,
  output logic        slot_valid,
  output logic [1:0]  slot_kind,
  output logic        slot_skid,
  output logic [1:0]  slot_config,

  // PACKING WINDOW
  input  logic [2:0]  passes_packed,
  output logic [2:0]  capture_low,
  output logic [2:0]  capture_high,
  output logic        pack_clear_early,   // one cycle ahead of the packing taps
  output logic [7:0]  pack_step_early,
  output logic        mask_lane_early,
  output logic [2:0]  passes,

  // RESULT TOKEN
  output logic        token_valid,
  output logic        token_last,
  output logic        token_final,
  output logic        stopped
);

  localparam logic [1:0] SEG_PREDICT = 2'd0;
  localparam logic [1:0] SEG_EXACT   = 2'd1;
  localparam logic [1:0] SEG_VALUE   = 2'd2;
  localparam logic [1:0] SEG_RESTART = 2'd3;

  localparam logic [2:0] PHASE_RESTART = 3'd0;
  localparam logic [2:0] PHASE_PREDICT = 3'd1;
  localparam logic [2:0] PHASE_PACK    = 3'd2;
  localparam logic [2:0] PHASE_EXACT   = 3'd3;
  localparam logic [2:0] PHASE_DRAIN   = 3'd4;
  localparam logic [2:0] PHASE_VALUE   = 3'd5;

  // Window taps count cycles from the one in which predict beat 63 stands in the slot.
  localparam int MASK_LOW_TAP   = TILE_MASK_LATENCY + 1;
  localparam int MASK_HIGH_TAP  = MASK_LOW_TAP + 2;
  localparam int PACK_STEP_TAP  = MASK_HIGH_TAP + 1;
  localparam int CONFIG_TAP     = PACK_STEP_TAP + 7;
  localparam int EXACT_TAP      = CONFIG_TAP + TILE_EXACT_AFTER_CONFIG;
  localparam int WINDOW         = EXACT_TAP + 1;
  localparam int DRAIN_CYCLES   = TILE_VALUE_AFTER_EXACT - 1;
  localparam int RESTART_CYCLES = 8;

  logic              stall_q;
  logic              sequence_enable;
  logic              sequence_clk;
  logic              parameter_clk;

  logic [1:0]        op_seg_q;
  logic [1:0]        op_seg_next;
  logic [5:0]        accept_q;
  logic [5:0]        accept_next;
  logic [1:0]        write_pass_q;
  logic [1:0]        write_pass_next;
  logic              write_last_pass;
  logic              first_q;            // the next beat taken starts a block
  logic              first_next;
  logic              restart_q;          // op_seg shows 3
  logic              restart_next;
  logic              block_done;

  logic [2:0]        phase_q;
  logic [2:0]        phase_next;
  logic [5:0]        beat_q;
  logic [1:0]        pass_q;
  logic [1:0]        pass_next;
  logic [2:0]        passes_q;
  logic [WINDOW-1:0] window_q;
  logic [3:0]        wait_q;
  logic [3:0]        wait_next;
  logic              want_skid;
  logic              segment_end;
  logic              last_pass;
  logic              config_slot;
  logic              abort_next;
  logic [1:0]        phase_kind;

  logic              slot_valid_q;
  logic [1:0]        slot_kind_q;
  logic              slot_skid_q;
  logic [1:0]        slot_config_q;
  logic              slot_end_q;
  logic              slot_final_q;
  logic              bus_value_q;
  logic              bus_end_q;
  logic              bus_final_q;
  logic              weight_q;
  logic              weight_final_q;
  logic              abort_q;

  always_ff @(posedge clk) begin
    stall_q <= stall;
  end

  assign stopped = stall_q;

  // PORT SIDE
  // The port side keeps counting while the array stalls, because the skid still takes beats.
  assign op_seg          = op_seg_q;
  assign block_start     = push & first_q;
  assign write_last_pass = ({1'b0, write_pass_q} + 3'd1) == passes_q;
  assign block_done      = (accept_q == 6'd63) & (op_seg_q == SEG_VALUE) & write_last_pass;
  assign first_next      = abort_sent | (push ? block_done : first_q);
  assign restart_next    = restart_q & !abort_sent;
  assign accept_open     = !restart_next & (enable_next | !first_next);

  always_comb begin
    op_seg_next     = op_seg_q;
    accept_next     = accept_q;
    write_pass_next = write_pass_q;
    if (abort_sent) begin
      op_seg_next = SEG_PREDICT;
    end else if (push) begin
      accept_next = accept_q + 6'd1;
      if (accept_q == 6'd63) begin
        case (op_seg_q)
          SEG_PREDICT: begin
            op_seg_next = SEG_EXACT;
          end
          SEG_EXACT: begin
            op_seg_next = SEG_VALUE;
          end
          default: begin
            if (write_last_pass) begin
              op_seg_next     = SEG_PREDICT;
              write_pass_next = 2'd0;
            end else begin
              op_seg_next     = SEG_EXACT;
              write_pass_next = write_pass_q + 2'd1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_q     <= 6'd0;
      write_pass_q <= 2'd0;
      first_q      <= 1'b0;
      restart_q    <= 1'b1;
    end else begin
      accept_q     <= accept_next;
      write_pass_q <= write_pass_next;
      first_q      <= first_next;
      restart_q    <= restart_next;
    end
  end

  // op_seg is a port flop and shows 3 in every cycle of the reset.
  always_ff @(posedge clk) begin
    if (reset_ahead) begin
      op_seg_q <= SEG_RESTART;
    end else begin
      op_seg_q <= op_seg_next;
    end
  end

  // BLOCK PARAMETERS
  attn_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    margin_block <= margin;
    shift_block  <= shift;
  end

  // SLOT DECISION
  assign want_skid   = (phase_q == PHASE_PREDICT) | (phase_q == PHASE_EXACT) | (phase_q == PHASE_VALUE);
  assign commit      = want_skid & beat_ready;
  assign segment_end = commit & (beat_q == 6'd63);
  assign last_pass   = ({1'b0, pass_q} + 3'd1) == passes_q;
  assign config_slot = window_q[CONFIG_TAP] | window_q[CONFIG_TAP + 1];

  always_comb begin
    case (phase_q)
      PHASE_EXACT: begin
        phase_kind = KIND_EXACT;
      end
      PHASE_VALUE: begin
        phase_kind = KIND_VALUE;
      end
      default: begin
        phase_kind = KIND_PREDICT;
      end
    endcase
  end

  // PHASES
  always_comb begin
    phase_next = phase_q;
    pass_next  = pass_q;
    wait_next  = wait_q;
    abort_next = 1'b0;
    case (phase_q)
      PHASE_RESTART: begin
        if (wait_q == 4'(RESTART_CYCLES - 1)) begin
          phase_next = PHASE_PREDICT;
          abort_next = 1'b1;
        end else begin
          wait_next = wait_q + 4'd1;
        end
      end
      PHASE_PREDICT: begin
        if (segment_end) begin
          phase_next = PHASE_PACK;
        end
      end
      PHASE_PACK: begin
        if (window_q[EXACT_TAP]) begin
          phase_next = PHASE_EXACT;
        end
      end
      PHASE_EXACT: begin
        if (segment_end) begin
          phase_next = PHASE_DRAIN;
          wait_next  = 4'd0;
        end
      end
      PHASE_DRAIN: begin
        if (wait_q == 4'(DRAIN_CYCLES - 1)) begin
          phase_next = PHASE_VALUE;
        end else begin
          wait_next = wait_q + 4'd1;
        end
      end
      default: begin
        if (segment_end & last_pass) begin
          phase_next = PHASE_PREDICT;
          pass_next  = 2'd0;
        end else if (segment_end) begin
          phase_next = PHASE_EXACT;
          pass_next  = pass_q + 2'd1;
        end
      end
    endcase
  end

  // SEQUENCER STATE
  // Every register here holds under stall, together with the bus and the tiles.
  assign sequence_enable = !stall_q | reset;

  attn_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (sequence_enable),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      phase_q        <= PHASE_RESTART;
      beat_q         <= 6'd0;
      pass_q         <= 2'd0;
      passes_q       <= 3'd1;
      window_q       <= '0;
      wait_q         <= 4'd0;
      slot_valid_q   <= 1'b0;
      slot_kind_q    <= KIND_PREDICT;
      slot_skid_q    <= 1'b0;
      slot_config_q  <= 2'b00;
      slot_end_q     <= 1'b0;
      slot_final_q   <= 1'b0;
      bus_value_q    <= 1'b0;
      bus_end_q      <= 1'b0;
      bus_final_q    <= 1'b0;
      weight_q       <= 1'b0;
      weight_final_q <= 1'b0;
      abort_q        <= 1'b0;
    end else begin
      phase_q       <= phase_next;
      pass_q        <= pass_next;
      wait_q        <= wait_next;
      window_q      <= {window_q[WINDOW-2:0], segment_end & (phase_q == PHASE_PREDICT)};
      slot_valid_q  <= commit | config_slot;
      slot_kind_q   <= config_slot ? KIND_CONFIG : phase_kind;
      slot_skid_q   <= commit;
      slot_config_q <= {window_q[CONFIG_TAP + 1], window_q[CONFIG_TAP]};
      slot_end_q    <= segment_end & (phase_q == PHASE_VALUE);
      slot_final_q  <= segment_end & (phase_q == PHASE_VALUE) & last_pass;
      if (commit) begin
        beat_q <= beat_q + 6'd1;
      end
      if (window_q[CONFIG_TAP + 1]) begin
        passes_q <= passes_packed;
      end
      bus_value_q    <= slot_valid_q & (slot_kind_q == KIND_VALUE);
      bus_end_q      <= slot_end_q;
      bus_final_q    <= slot_final_q;
      weight_q       <= bus_end_q;
      weight_final_q <= bus_final_q;
      abort_q        <= abort_next;
    end
  end

  // OUTPUTS
  assign slot_valid      = slot_valid_q;
  assign slot_kind       = slot_kind_q;
  assign slot_skid       = slot_skid_q;
  assign slot_config     = slot_config_q;
  assign passes          = passes_q;
  assign capture_low     = window_q[MASK_LOW_TAP +: 3];
  assign capture_high    = window_q[MASK_HIGH_TAP +: 3];
  assign pack_clear_early = window_q[MASK_HIGH_TAP - 1];
  assign pack_step_early  = window_q[PACK_STEP_TAP - 1 +: 8];
  assign mask_lane_early = |window_q[MASK_LOW_TAP - 1 +: 3];
  assign token_valid     = bus_value_q | weight_q | abort_q;
  assign token_last      = weight_q;
  assign token_final     = weight_final_q | abort_q;

endmodule
