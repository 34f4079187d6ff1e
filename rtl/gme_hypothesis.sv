// Hypothesis generator

module gme_hypothesis
  import gme_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        start,
  input  logic        parity,
  input  logic [7:0]  candidate_count,
  input  logic [63:0] peak_model,

  output logic        candidate_read,
  output logic        candidate_parity,
  output logic [7:0]  candidate_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] candidate_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        model_request,
  input  logic        model_grant,
  output logic [7:0]  model_address,
  output logic [63:0] model_data,

  output logic [7:0]  slots_written,
  output logic        done,
  output logic        few_candidates,
  output logic        redraw_limit
);

  localparam logic [7:0] LAST_SLOT = 8'(GENERATED_SLOTS - 1);
  localparam logic [3:0] LAST_PAIR = 4'(REDRAW_LIMIT - 1);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    DRAW,
    FLUSH,
    VECTOR,
    SOLVE
  } state_t;

  // Slot control
  state_t      state_q;
  logic [7:0]  slots_written_q;
  logic        done_q;
  logic        few_candidates_q;
  logic        redraw_limit_q;
  logic        copy_q;
  logic        parity_q;
  logic [7:0]  count_q;
  logic [63:0] peak_q;

  // Draws and candidate reads
  logic [15:0] committed_lfsr_q;
  logic [15:0] draw_lfsr_q;
  logic [6:0]  index_q;
  logic        index_valid_q;
  logic        index_vector_q;
  logic [3:1]  track_valid_q;
  logic [3:1]  track_vector_q;
  logic [22:0] arrival_q;
  logic        arrival_valid_q;
  logic        arrival_vector_q;
  logic        second_q;
  logic [3:0]  pairs_q;
  logic [1:0]  vector_draws_q;

  // Pair and solve
  logic [11:0]        position_i_q;
  logic signed [6:0]  dx_q;
  logic signed [6:0]  dy_q;
  logic [12:0]        distance_q;
  logic [22:0]        vector_i_q;
  logic [22:0]        vector_j_q;
  logic [3:0]         solve_step_q;
  logic signed [22:0] product_q;
  logic signed [24:0] accumulator_q;
  logic signed [15:0] tx_q;
  logic signed [15:0] ty_q;

  logic               few;
  logic               drawing;
  logic [15:0]        draw_stepped;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]        draw_scaled;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               position_arrival;
  logic               vector_arrival;
  logic               verdict;
  logic [5:0]         x_i;
  logic [5:0]         y_i;
  logic [5:0]         x_j;
  logic [5:0]         y_j;
  logic signed [6:0]  dx;
  logic signed [6:0]  dy;
  logic [12:0]        distance;
  logic               near_x;
  logic               near_y;
  logic               corner;
  logic               close;
  logic               reads_idle;
  logic signed [11:0] u_i;
  logic signed [10:0] v_i;
  logic signed [11:0] u_j;
  logic signed [10:0] v_j;
  logic signed [12:0] du;
  logic signed [11:0] dv;
  logic               divide_a;
  logic               divide_b;
  logic               dividers_idle;
  logic               divider_a_busy;
  logic               divider_b_busy;
  logic signed [31:0] dividend;
  logic signed [15:0] slope_a;
  logic signed [15:0] slope_b;
  logic signed [15:0] factor_wide;
  logic signed [6:0]  factor_narrow;
  logic signed [22:0] product;
  logic               solve_wait;
  logic               solve_finish;

  // Clamp a shifted offset sum to 16 bits
  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -17'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign few = count_q < 8'd2;

  // Draw one candidate index a cycle
  assign drawing = (state_q == DRAW) || ((state_q == VECTOR) && !vector_draws_q[1]);
  assign draw_stepped = lfsr_step(draw_lfsr_q);
  assign draw_scaled = 14'(draw_stepped[6:0]) * 14'(count_q);

  // Sort the returning words
  assign position_arrival = arrival_valid_q && !arrival_vector_q && (state_q == DRAW);
  assign vector_arrival = arrival_valid_q && arrival_vector_q && (state_q == VECTOR);
  assign verdict = position_arrival && second_q;

  // Measure the pair
  assign x_i = position_i_q[5:0];
  assign y_i = position_i_q[11:6];
  assign x_j = arrival_q[5:0];
  assign y_j = arrival_q[11:6];
  assign dx = 7'(x_j) - 7'(x_i);
  assign dy = 7'(y_j) - 7'(y_i);
  assign distance = 13'(dx * dx) + 13'(dy * dy);

  // Reject a close pair without the squares
  // dx^2 + dy^2 < 16 holds exactly when |dx| and |dy| are at most 3 and not both 3, which keeps the
  // multipliers off the path from the verdict to the draw restart.
  assign near_x = (dx >= -7'sd3) && (dx <= 7'sd3);
  assign near_y = (dy >= -7'sd3) && (dy <= 7'sd3);
  assign corner = ((dx == 7'sd3) || (dx == -7'sd3)) && ((dy == 7'sd3) || (dy == -7'sd3));
  assign close = near_x && near_y && !corner;

  assign reads_idle = !index_valid_q && (track_valid_q == '0) && !arrival_valid_q;

  // Take the pair differences
  assign u_i = vector_i_q[11:0];
  assign v_i = vector_i_q[22:12];
  assign u_j = vector_j_q[11:0];
  assign v_j = vector_j_q[22:12];
  assign du = 13'(u_j) - 13'(u_i);
  assign dv = 12'(v_j) - 12'(v_i);

  // Share one multiplier across the solve
  always_comb begin
    factor_wide = 16'(du);
    factor_narrow = dx_q;
    case (solve_step_q)
      4'd0: begin
        factor_wide = 16'(du);
        factor_narrow = dx_q;
      end
      4'd1: begin
        factor_wide = 16'(dv);
        factor_narrow = dy_q;
      end
      4'd2: begin
        factor_wide = 16'(dv);
        factor_narrow = dx_q;
      end
      4'd3: begin
        factor_wide = 16'(du);
        factor_narrow = dy_q;
      end
      4'd6: begin
        factor_wide = slope_a;
        factor_narrow = 7'(x_i);
      end
      4'd7: begin
        factor_wide = slope_b;
        factor_narrow = 7'(y_i);
      end
      4'd8: begin
        factor_wide = slope_b;
        factor_narrow = 7'(x_i);
      end
      4'd9: begin
        factor_wide = slope_a;
        factor_narrow = 7'(y_i);
      end
      default: begin
        factor_wide = 16'(du);
        factor_narrow = dx_q;
      end
    endcase
  end

  assign product = 23'(factor_wide) * 23'(factor_narrow);

  // Divide both slopes by the squared distance
  assign divide_a = (state_q == SOLVE) && (solve_step_q == 4'd3);
  assign divide_b = (state_q == SOLVE) && (solve_step_q == 4'd5);
  assign dividend = {accumulator_q[19:0], 12'd0};
  assign dividers_idle = !divider_a_busy && !divider_b_busy;
  assign solve_wait = (solve_step_q == 4'd6) && !dividers_idle;
  assign solve_finish = (state_q == SOLVE) && (solve_step_q == 4'd11);

  // The busy flags are enough to pace the solve, so the done pulses are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  gme_divider #(
    .DIVIDEND_BITS (32),
    .DIVISOR_BITS  (13),
    .QUOTIENT_BITS (16)
  ) u_divider_a (
    .clock    (clock),
    .reset_n  (reset_n),
    .start    (divide_a),
    .dividend (dividend),
    .divisor  (distance_q),
    .busy     (divider_a_busy),
    .done     (),
    .quotient (slope_a)
  );

  gme_divider #(
    .DIVIDEND_BITS (32),
    .DIVISOR_BITS  (13),
    .QUOTIENT_BITS (16)
  ) u_divider_b (
    .clock    (clock),
    .reset_n  (reset_n),
    .start    (divide_b),
    .dividend (dividend),
    .divisor  (distance_q),
    .busy     (divider_b_busy),
    .done     (),
    .quotient (slope_b)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Slot sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      slots_written_q <= '0;
      done_q <= 1'b0;
      few_candidates_q <= 1'b0;
      redraw_limit_q <= 1'b0;
      copy_q <= 1'b0;
      parity_q <= 1'b0;
      count_q <= '0;
      committed_lfsr_q <= GENERATOR_LFSR_SEED;
      draw_lfsr_q <= GENERATOR_LFSR_SEED;
      second_q <= 1'b0;
      pairs_q <= '0;
      vector_draws_q <= '0;
      solve_step_q <= '0;
    end else if (start) begin
      state_q <= WRITE;
      slots_written_q <= '0;
      done_q <= 1'b0;
      few_candidates_q <= candidate_count < 8'd2;
      redraw_limit_q <= 1'b0;
      copy_q <= 1'b1;
      parity_q <= parity;
      count_q <= candidate_count;
    end else begin
      if (drawing) begin
        draw_lfsr_q <= draw_stepped;
      end

      case (state_q)
        WRITE: begin
          if (model_grant) begin
            slots_written_q <= slots_written_q + 1'b1;
            second_q <= 1'b0;
            pairs_q <= '0;
            draw_lfsr_q <= committed_lfsr_q;
            copy_q <= few;
            if (slots_written_q == LAST_SLOT) begin
              state_q <= IDLE;
              done_q <= 1'b1;
            end else if (!few) begin
              state_q <= DRAW;
            end
          end
        end

        // Reject close pairs and restart the draws behind an accepted one
        DRAW: begin
          if (position_arrival) begin
            second_q <= !second_q;
          end
          if (verdict) begin
            committed_lfsr_q <= lfsr_step(lfsr_step(committed_lfsr_q));
            if (!close) begin
              state_q <= VECTOR;
              draw_lfsr_q <= committed_lfsr_q;
              vector_draws_q <= '0;
            end else if (pairs_q == LAST_PAIR) begin
              state_q <= FLUSH;
              copy_q <= 1'b1;
              redraw_limit_q <= 1'b1;
            end else begin
              pairs_q <= pairs_q + 1'b1;
            end
          end
        end

        FLUSH: begin
          if (reads_idle) begin
            state_q <= WRITE;
          end
        end

        VECTOR: begin
          if (drawing) begin
            vector_draws_q <= vector_draws_q + 1'b1;
          end
          if (vector_arrival) begin
            second_q <= !second_q;
            if (second_q) begin
              state_q <= SOLVE;
              solve_step_q <= '0;
            end
          end
        end

        SOLVE: begin
          if (!solve_wait) begin
            solve_step_q <= solve_step_q + 1'b1;
          end
          if (solve_finish) begin
            state_q <= WRITE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Candidate index and read tracking
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      index_q <= '0;
      index_valid_q <= 1'b0;
      index_vector_q <= 1'b0;
      track_valid_q <= '0;
      track_vector_q <= '0;
      arrival_valid_q <= 1'b0;
      arrival_vector_q <= 1'b0;
    end else begin
      index_valid_q <= drawing;
      index_vector_q <= state_q == VECTOR;
      if (drawing) begin
        index_q <= draw_scaled[13:7];
      end
      track_valid_q <= {track_valid_q[2:1], index_valid_q};
      track_vector_q <= {track_vector_q[2:1], index_vector_q};
      arrival_valid_q <= track_valid_q[3];
      arrival_vector_q <= track_vector_q[3];
    end
  end

  // Register the candidate word on arrival
  always_ff @(posedge clock) begin
    if (track_valid_q[3]) begin
      arrival_q <= candidate_data[22:0];
    end
  end

  // Keep the first position and the measured pair
  always_ff @(posedge clock) begin
    if (position_arrival && !second_q) begin
      position_i_q <= arrival_q[11:0];
    end
    if (verdict) begin
      dx_q <= dx;
      dy_q <= dy;
      distance_q <= distance;
    end
  end

  // Keep the two vectors of the accepted pair
  always_ff @(posedge clock) begin
    if (vector_arrival && !second_q) begin
      vector_i_q <= arrival_q;
    end
    if (vector_arrival && second_q) begin
      vector_j_q <= arrival_q;
    end
  end

  // Keep the peak model for the copies
  always_ff @(posedge clock) begin
    if (start) begin
      peak_q <= peak_model;
    end
  end

  // Solve the pair
  // Steps 0 to 4 form both numerators, step 6 waits for the dividers, and steps 6 to 11 form the offsets.
  always_ff @(posedge clock) begin
    if (state_q == SOLVE && !solve_wait) begin
      product_q <= product;
      case (solve_step_q)
        4'd1: accumulator_q <= 25'(product_q);
        4'd2: accumulator_q <= accumulator_q + 25'(product_q);
        4'd3: accumulator_q <= 25'(product_q);
        4'd4: accumulator_q <= accumulator_q - 25'(product_q);
        4'd6: accumulator_q <= 25'(u_i) <<< 12;
        4'd7: accumulator_q <= accumulator_q - 25'(product_q);
        4'd8: accumulator_q <= accumulator_q + 25'(product_q);
        4'd9: accumulator_q <= (25'(v_i) <<< 12) - 25'(product_q);
        4'd10: accumulator_q <= accumulator_q - 25'(product_q);
        default: accumulator_q <= accumulator_q;
      endcase
      if (solve_step_q == 4'd9) begin
        tx_q <= saturate(accumulator_q[24:8]);
      end
      if (solve_step_q == 4'd11) begin
        ty_q <= saturate(accumulator_q[24:8]);
      end
    end
  end

  // Candidate port
  assign candidate_read = index_valid_q;
  assign candidate_parity = parity_q;
  assign candidate_address = {index_q, !index_vector_q};

  // Model port
  assign model_request = state_q == WRITE;
  assign model_address = slots_written_q;
  assign model_data = copy_q ? peak_q : {slope_b, slope_a, ty_q, tx_q};

  // Status
  assign slots_written = slots_written_q;
  assign done = done_q;
  assign few_candidates = few_candidates_q;
  assign redraw_limit = redraw_limit_q;

  // Request checks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clock) disable iff (!reset_n) !start || (state_q == IDLE));
  /* verilator lint_on SYNCASYNCNET */

endmodule
