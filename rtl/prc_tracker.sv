// Constant-gain tracker for 64 aircraft. The states live in the 64x256 SRAM
// and the valid bits in flops beside it. A measurement seeds an invalid track
// or updates a valid one through one shared, two-stage multiplier. After a
// slot tick the unit finishes the measurement in hand, propagates every valid
// track and predicts the angle and Doppler step of each mapped beam, with
// meas_ready low until the predictions are out.
module prc_tracker
  import prc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         meas_valid,
  input  logic [63:0]  meas_data,
  output logic         meas_ready,
  input  logic [31:0]  cfg_gain_angle,
  input  logic [31:0]  cfg_gain_doppler,
  input  logic [63:0]  cfg_beam_map,
  input  logic         clear_valid,
  input  logic [63:0]  clear_mask,
  input  logic         slot_tick,
  output logic         pred_valid,
  output logic [2:0]   pred_beam,
  output logic         pred_enable,
  output logic [15:0]  pred_psi,
  output logic [15:0]  pred_step,
  output logic         pred_done,
  output logic [63:0]  track_valid,
  output logic [31:0]  meas_count
);

  typedef enum logic [3:0] {
    IDLE,
    SEED,
    UPDATE_READ,
    UPDATE_CAPTURE,
    UPDATE_MULTIPLY,
    UPDATE_WRITE,
    SWEEP_READ,
    SWEEP_CAPTURE,
    SWEEP_ADD,
    SWEEP_WRITE,
    PREDICT_READ,
    PREDICT_CAPTURE,
    PREDICT_OUTPUT,
    PREDICT_DONE
  } state_t;

  logic datapath_clk;
  logic clock_enable;
  logic capture_clk;
  logic capture_enable;

  state_t state;
  state_t state_next;
  logic [5:0] index;
  logic [2:0] term;

  logic        transfer;
  // The count lags a transfer by a cycle, to keep meas_valid off the adder.
  logic        counted;
  logic        held;
  logic        held_next;
  logic [15:0] meas_angle;
  logic [15:0] meas_doppler;
  logic [5:0]  meas_track;
  logic [3:0][15:0] gain;

  logic        tick_pending;
  logic        tick_next;
  logic        clear_pending;
  logic        clear_next;
  logic        apply_clear;
  logic [63:0] clear_pending_mask;

  logic [BEAMS-1:0] map_enable;
  logic [BEAMS-1:0][5:0] map_track;
  logic             predict_hit;

  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_rdata;

  logic [3:0][31:0] word;
  logic [1:0][15:0] innovation;
  logic        partial_valid;
  logic [1:0]  partial_term;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic        term_sum_valid;
  logic [1:0]  term_sum_index;
  logic [31:0] term_sum;
  logic [31:0] angle_sum;
  logic [31:0] doppler_sum;

  // meas_ready is low whenever work is pending, so the clock runs for all of
  // it. A transfer itself needs only the handshake flops, which run on the
  // free clock, and the measurement registers.
  assign clock_enable = !rst_n || !meas_ready || slot_tick || clear_valid || pred_done;

  prc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // The measurement registers have a small gate of their own, because
  // meas_valid arrives late in the cycle. Behind the datapath gate it missed
  // setup by 190 ps, since that gate sits high in a deep clock tree.
  assign capture_enable = !rst_n || meas_valid || (state == UPDATE_MULTIPLY);

  prc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  assign transfer = meas_valid && meas_ready;
  assign apply_clear = (state == IDLE) && clear_pending;
  assign predict_hit = map_enable[index[2:0]] && track_valid[map_track[index[2:0]]];

  // sequencing and SRAM port
  always_comb begin
    state_next = state;
    sram_ce = 1'b0;
    sram_we = 1'b0;
    sram_addr = meas_track;
    case (state)
      IDLE: begin
        if (clear_pending) begin
          state_next = IDLE;
        end else if (tick_pending) begin
          state_next = SWEEP_READ;
        end else if (held) begin
          if (track_valid[meas_track]) begin
            state_next = UPDATE_READ;
          end else begin
            state_next = SEED;
          end
        end
      end
      SEED: begin
        sram_ce = 1'b1;
        sram_we = 1'b1;
        state_next = IDLE;
      end
      UPDATE_READ: begin
        sram_ce = 1'b1;
        state_next = UPDATE_CAPTURE;
      end
      UPDATE_CAPTURE: begin
        state_next = UPDATE_MULTIPLY;
      end
      UPDATE_MULTIPLY: begin
        if (term == 3'd5) begin
          state_next = UPDATE_WRITE;
        end
      end
      UPDATE_WRITE: begin
        sram_ce = 1'b1;
        sram_we = 1'b1;
        state_next = IDLE;
      end
      SWEEP_READ: begin
        sram_ce = track_valid[index];
        sram_addr = index;
        if (track_valid[index]) begin
          state_next = SWEEP_CAPTURE;
        end else if (index == 6'd63) begin
          state_next = PREDICT_READ;
        end
      end
      SWEEP_CAPTURE: begin
        state_next = SWEEP_ADD;
      end
      SWEEP_ADD: begin
        state_next = SWEEP_WRITE;
      end
      SWEEP_WRITE: begin
        sram_ce = 1'b1;
        sram_we = 1'b1;
        sram_addr = index;
        if (index == 6'd63) begin
          state_next = PREDICT_READ;
        end else begin
          state_next = SWEEP_READ;
        end
      end
      PREDICT_READ: begin
        sram_ce = predict_hit;
        sram_addr = map_track[index[2:0]];
        if (predict_hit) begin
          state_next = PREDICT_CAPTURE;
        end else if (index[2:0] == 3'd7) begin
          state_next = PREDICT_DONE;
        end
      end
      PREDICT_CAPTURE: begin
        state_next = PREDICT_OUTPUT;
      end
      PREDICT_OUTPUT: begin
        if (index[2:0] == 3'd7) begin
          state_next = PREDICT_DONE;
        end else begin
          state_next = PREDICT_READ;
        end
      end
      PREDICT_DONE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      index <= '0;
      term <= '0;
    end else begin
      state <= state_next;
      case (state)
        IDLE: begin
          index <= '0;
        end
        SWEEP_READ: begin
          if (!track_valid[index]) begin
            index <= index + 6'd1;
          end
        end
        SWEEP_WRITE: begin
          index <= index + 6'd1;
        end
        PREDICT_READ: begin
          if (!predict_hit) begin
            index <= index + 6'd1;
          end
        end
        PREDICT_OUTPUT: begin
          index <= index + 6'd1;
        end
        default: begin
        end
      endcase
      term <= (state == UPDATE_MULTIPLY) ? term + 3'd1 : 3'd0;
    end
  end

  // pending work and meas_ready
  // A measurement that transfers with the tick is held until the predictions
  // are out, since it came after the tick edge.
  assign held_next = transfer || (held && (state != SEED) && (state != UPDATE_WRITE));
  assign tick_next = slot_tick || (tick_pending && (state != PREDICT_DONE));
  assign clear_next = clear_valid || (clear_pending && !apply_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      meas_ready <= 1'b0;
      counted <= 1'b0;
    end else begin
      held <= held_next;
      meas_ready <= (state_next == IDLE) && !held_next && !tick_next && !clear_next;
      counted <= transfer;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      tick_pending <= 1'b0;
      clear_pending <= 1'b0;
      meas_count <= '0;
    end else begin
      tick_pending <= tick_next;
      clear_pending <= clear_next;
      if (counted) begin
        meas_count <= meas_count + 32'd1;
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    if (transfer) begin
      meas_angle <= meas_data[15:0];
      meas_doppler <= meas_data[31:16];
      meas_track <= meas_data[37:32];
      gain[0] <= cfg_gain_angle[15:0];
      gain[1] <= cfg_gain_angle[31:16];
      gain[2] <= cfg_gain_doppler[15:0];
      gain[3] <= cfg_gain_doppler[31:16];
    end else if (state == UPDATE_MULTIPLY) begin
      gain[0] <= gain[1];
      gain[1] <= gain[2];
      gain[2] <= gain[3];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (clear_valid) begin
      clear_pending_mask <= (clear_pending && !apply_clear) ? (clear_pending_mask | clear_mask) : clear_mask;
    end
  end

  // beam map of the tick
  always_ff @(posedge datapath_clk) begin
    if (slot_tick) begin
      for (int b = 0; b < BEAMS; b++) begin
        map_enable[b] <= cfg_beam_map[8*b+7];
        map_track[b] <= cfg_beam_map[8*b +: 6];
      end
    end
  end

  // valid bits
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else if (apply_clear) begin
      track_valid <= track_valid & ~clear_pending_mask;
    end else if (state == SEED) begin
      track_valid[meas_track] <= 1'b1;
    end
  end

  // track store
  prc_sram_64x256 u_sram (
    .clk(datapath_clk),
    .ce(sram_ce),
    .we(sram_we),
    .addr(sram_addr),
    .wdata({128'd0, (state == SEED) ? {32'd0, meas_doppler, 16'd0, 32'd0, meas_angle, 16'd0} : {word[3], word[2], word[1], word[0]}}),
    .rdata(sram_rdata)
  );

  // state word: a, ar, d, dr
  assign angle_sum = word[0] + word[1];
  assign doppler_sum = word[2] + word[3];

  always_ff @(posedge datapath_clk) begin
    case (state)
      UPDATE_CAPTURE, SWEEP_CAPTURE, PREDICT_CAPTURE: begin
        for (int f = 0; f < 4; f++) begin
          word[f] <= sram_rdata[32*f +: 32];
        end
      end
      SWEEP_ADD: begin
        word[0] <= angle_sum;
        word[2] <= doppler_sum;
      end
      default: begin
        for (int f = 0; f < 4; f++) begin
          if (term_sum_valid && term_sum_index == 2'(f)) begin
            word[f] <= word[f] + term_sum;
          end
        end
      end
    endcase
  end

  // innovations and the shared multiplier
  // The gains and innovations move down one place per term, so that the
  // multiplier takes its operands straight from flops.
  always_ff @(posedge datapath_clk) begin
    if (state == UPDATE_CAPTURE) begin
      innovation[0] <= meas_angle - sram_rdata[31:16];
      innovation[1] <= meas_doppler - sram_rdata[95:80];
    end else if (state == UPDATE_MULTIPLY && term == 3'd1) begin
      innovation[0] <= innovation[1];
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= (state == UPDATE_MULTIPLY) && (term < 3'd4);
    end
  end

  // partial products, reduced to carry-save form
  // Row j holds the innovation where gain bit j is set, with its sign bit
  // inverted in place of the sign extension. Each inversion adds 2^15 at
  // its row, and the constant row takes the sum of them back modulo 2^32.
  localparam logic [31:0] PRODUCT_CONSTANT = 32'h80008000;

  typedef logic [31:0] row_t;

  function automatic row_t [1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t [1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic row_t [1:0] reduce(input row_t [16:0] rows);
    row_t [1:0] level_1 [5];
    row_t [1:0] level_2 [4];
    row_t [1:0] level_3 [2];
    row_t [1:0] level_4 [2];
    row_t [1:0] level_5;
    level_1[0] = compress(rows[0], rows[1], rows[2]);
    level_1[1] = compress(rows[3], rows[4], rows[5]);
    level_1[2] = compress(rows[6], rows[7], rows[8]);
    level_1[3] = compress(rows[9], rows[10], rows[11]);
    level_1[4] = compress(rows[12], rows[13], rows[14]);

    level_2[0] = compress(level_1[0][0], level_1[0][1], level_1[1][0]);
    level_2[1] = compress(level_1[1][1], level_1[2][0], level_1[2][1]);
    level_2[2] = compress(level_1[3][0], level_1[3][1], level_1[4][0]);
    level_2[3] = compress(level_1[4][1], rows[15], rows[16]);

    level_3[0] = compress(level_2[0][0], level_2[0][1], level_2[1][0]);
    level_3[1] = compress(level_2[1][1], level_2[2][0], level_2[2][1]);

    level_4[0] = compress(level_3[0][0], level_3[0][1], level_3[1][0]);
    level_4[1] = compress(level_3[1][1], level_2[3][0], level_2[3][1]);

    level_5 = compress(level_4[0][0], level_4[0][1], level_4[1][0]);

    return compress(level_5[0], level_5[1], level_4[1][1]);
  endfunction

  row_t [16:0] rows;
  row_t [1:0]  reduced;

  for (genvar j = 0; j < 16; j++) begin : g_row
    assign rows[j] = row_t'({~(gain[0][j] & innovation[0][15]), innovation[0][14:0] & {15{gain[0][j]}}}) << j;
  end

  assign rows[16] = PRODUCT_CONSTANT;
  assign reduced = reduce(rows);

  always_ff @(posedge datapath_clk) begin
    if (state == UPDATE_MULTIPLY) begin
      partial_term <= term[1:0];
      partial_sum <= reduced[0];
      partial_carry <= reduced[1];
    end
  end

  // The carry-save pair of a term is added here, a cycle ahead of the state
  // word, to keep a three-input 32-bit add out of one stage.
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      term_sum_valid <= 1'b0;
    end else begin
      term_sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge datapath_clk) begin
    term_sum_index <= partial_term;
    term_sum <= partial_sum + partial_carry;
  end

  // predictions
  always_ff @(posedge datapath_clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_beam <= '0;
      pred_enable <= 1'b0;
      pred_psi <= '0;
      pred_step <= '0;
      pred_done <= 1'b0;
    end else begin
      pred_valid <= ((state == PREDICT_READ) && !predict_hit) || (state == PREDICT_OUTPUT);
      pred_done <= (state == PREDICT_DONE);
      if (state == PREDICT_READ && !predict_hit) begin
        pred_beam <= index[2:0];
        pred_enable <= 1'b0;
      end
      if (state == PREDICT_OUTPUT) begin
        pred_beam <= index[2:0];
        pred_enable <= 1'b1;
        pred_psi <= angle_sum[31:16] + {15'd0, angle_sum[15]};
        pred_step <= doppler_sum[31:16] + {15'd0, doppler_sum[15]};
      end
    end
  end

endmodule
