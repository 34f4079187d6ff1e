// Least-squares model refit

module gme_refit
  import gme_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic        parity,
  input  logic [11:0] residual_threshold,
  input  logic [63:0] model_in,
  output logic        bank_read,
  output logic        bank_parity,
  output logic [8:0]  bank_address,
  input  logic [95:0] bank_data,
  output logic        result_valid,
  output logic [63:0] result_model,
  output logic [15:0] result_count,
  output logic        result_kept,
  input  logic        result_take,
  output logic        busy
);

  // Solve widths
  // The sums and products below are bounded by the 60 x 34 grid and the vector ranges, so a 44-bit
  // accumulator holds every numerator and 33 bits hold the determinant.
  localparam int ACCUMULATOR_BITS = 44;
  localparam int LOW_BITS = 22;
  localparam int HIGH_BITS = ACCUMULATOR_BITS - LOW_BITS;
  localparam int DETERMINANT_BITS = 33;
  localparam int DIVIDEND_BITS = ACCUMULATOR_BITS + 12;

  typedef enum logic [3:0] {
    IDLE,
    PREPARE,
    SCAN,
    DRAIN,
    MULTIPLY,
    FLUSH,
    GROUP_END,
    WAIT_B,
    WAIT_TY,
    NEXT,
    RESULT
  } state_t;

  typedef enum logic [2:0] {
    GROUP_DETERMINANT,
    GROUP_A,
    GROUP_B,
    GROUP_TX,
    GROUP_TY
  } group_t;

  typedef enum logic [1:0] {
    MULTIPLIER_N,
    MULTIPLIER_SX,
    MULTIPLIER_SY
  } multiplier_select_t;

  typedef enum logic [3:0] {
    MULTIPLICAND_SQ,
    MULTIPLICAND_SX,
    MULTIPLICAND_SY,
    MULTIPLICAND_SP,
    MULTIPLICAND_SR,
    MULTIPLICAND_SU,
    MULTIPLICAND_SV,
    MULTIPLICAND_A,
    MULTIPLICAND_B
  } multiplicand_select_t;

  typedef enum logic [1:0] {
    TARGET_A,
    TARGET_B,
    TARGET_TX,
    TARGET_TY
  } target_t;

  // Control registers
  state_t      state_q;
  group_t      group_q;
  logic [1:0]  operation_q;
  logic        last_operation_q;
  logic [1:0]  pass_q;
  logic        parity_q;
  logic [11:0] threshold_q;
  logic        kept_q;
  target_t     target_q;

  // Model registers
  logic [63:0] model_q;

  logic signed [15:0] model_tx;
  logic signed [15:0] model_ty;
  logic signed [15:0] model_a;
  logic signed [15:0] model_b;

  assign model_tx = model_q[15:0];
  assign model_ty = model_q[31:16];
  assign model_a = model_q[47:32];
  assign model_b = model_q[63:48];

  // Fetch
  logic [10:0] fetch_index_q;
  logic [2:0]  fetch_delay_q;
  logic        fetch_active;
  logic        lane_active;

  assign fetch_active = state_q == SCAN;
  assign lane_active = fetch_delay_q[2];
  assign bank_read = fetch_active && fetch_index_q[1:0] == 2'd0;
  assign bank_address = fetch_index_q[10:2];
  assign bank_parity = parity_q;

  // Select the lane of the current block
  // One read serves four blocks, and its data stays at the port until the next read completes.
  logic [1:0]  lane_q;
  logic [23:0] lane_word;

  assign lane_word = bank_data[24 * lane_q +: 24];

  // Stage 1: sample and block position
  logic               valid1_q;
  logic signed [11:0] sample_u_q;
  logic signed [10:0] sample_v_q;
  logic               confident1_q;
  logic [5:0]         column_q;
  logic [5:0]         row_q;
  logic [11:0]        column_square_q;
  logic [10:0]        row_square_q;
  logic signed [25:0] predict_u_q;
  logic signed [25:0] predict_v_q;
  logic signed [25:0] row_u_q;
  logic signed [25:0] row_v_q;

  logic signed [25:0] start_u;
  logic signed [25:0] start_v;
  logic signed [13:0] estimate_u;
  logic signed [13:0] estimate_v;
  logic               row_end;

  // Start each row from 256 t + 2048, which folds the rounding into the stepped sum.
  assign start_u = 26'(17'(model_tx) + 17'sd8) <<< 8;
  assign start_v = 26'(17'(model_ty) + 17'sd8) <<< 8;
  assign estimate_u = predict_u_q[25:12];
  assign estimate_v = predict_v_q[25:12];
  assign row_end = column_q == 6'(COLUMNS - 1);

  // Stage 2: differences
  logic               valid2_q;
  logic signed [14:0] difference_u_q;
  logic signed [14:0] difference_v_q;
  logic               confident2_q;
  logic [5:0]         column2_q;
  logic [5:0]         row2_q;
  logic signed [11:0] u2_q;
  logic signed [10:0] v2_q;
  logic [12:0]        square2_q;

  // Stage 3: distances
  logic               valid3_q;
  logic [13:0]        distance_u_q;
  logic [13:0]        distance_v_q;
  logic               confident3_q;
  logic [5:0]         column3_q;
  logic [5:0]         row3_q;
  logic signed [11:0] u3_q;
  logic signed [10:0] v3_q;
  logic [12:0]        square3_q;

  logic [13:0]        magnitude_u;
  logic [13:0]        magnitude_v;

  assign magnitude_u = difference_u_q[14] ? 14'(-difference_u_q) : difference_u_q[13:0];
  assign magnitude_v = difference_v_q[14] ? 14'(-difference_v_q) : difference_v_q[13:0];

  // Stage 4: inlier test and products
  logic               valid4_q;
  logic               inlier4_q;
  logic [5:0]         column4_q;
  logic [5:0]         row4_q;
  logic signed [11:0] u4_q;
  logic signed [10:0] v4_q;
  logic [12:0]        square4_q;
  logic signed [19:0] product_p4_q;
  logic signed [19:0] product_r4_q;

  logic [14:0]        residual;
  logic               inlier;
  logic signed [19:0] column_wide;
  logic signed [19:0] row_wide;
  logic signed [19:0] u_wide;
  logic signed [19:0] v_wide;
  logic signed [19:0] product_p;
  logic signed [19:0] product_r;

  assign residual = {1'b0, distance_u_q} + {1'b0, distance_v_q};
  assign inlier = confident3_q && residual <= {3'b000, threshold_q};
  assign column_wide = $signed(20'(column3_q));
  assign row_wide = $signed(20'(row3_q));
  assign u_wide = 20'(u3_q);
  assign v_wide = 20'(v3_q);
  assign product_p = column_wide * u_wide + row_wide * v_wide;
  assign product_r = column_wide * v_wide - row_wide * u_wide;

  // Sums over the inliers
  logic [10:0]        count_q;
  logic [15:0]        sum_x_q;
  logic [15:0]        sum_y_q;
  logic signed [22:0] sum_u_q;
  logic signed [21:0] sum_v_q;
  logic [21:0]        sum_square_q;
  logic signed [28:0] sum_p_q;
  logic signed [28:0] sum_r_q;

  logic               pipeline_empty;

  assign pipeline_empty = fetch_delay_q == 3'b000 && !valid1_q && !valid2_q && !valid3_q && !valid4_q;

  // Multiply and accumulate
  logic [LOW_BITS-1:0]         accumulator_low_q;
  logic [HIGH_BITS-1:0]        accumulator_high_q;
  logic                        carry_q;
  logic [ACCUMULATOR_BITS-1:0] multiplicand_q;
  logic [15:0]                 multiplier_q;
  logic [3:0]                  step_q;
  logic                        negate_q;

  logic [ACCUMULATOR_BITS-1:0] accumulator;
  logic [ACCUMULATOR_BITS-1:0] addend;
  logic                        addend_carry;
  logic [LOW_BITS:0]           low_sum;
  logic [HIGH_BITS-1:0]        high_sum;
  logic                        accumulate;

  assign accumulator = {accumulator_high_q, accumulator_low_q};
  assign addend = multiplier_q[0] ? (negate_q ? ~multiplicand_q : multiplicand_q) : '0;
  assign addend_carry = multiplier_q[0] && negate_q;

  // The high half takes the low half's carry one cycle late, and the flush cycle adds the last one.
  assign low_sum = {1'b0, accumulator_low_q} + {1'b0, addend[LOW_BITS-1:0]} + (LOW_BITS + 1)'(addend_carry);
  assign high_sum = accumulator_high_q + addend[ACCUMULATOR_BITS-1:LOW_BITS] + HIGH_BITS'(carry_q);
  assign accumulate = state_q == MULTIPLY || state_q == FLUSH;

  // Choose the next product
  logic                 load_group;
  logic                 load_operation;
  group_t               load_group_select;
  logic [1:0]           load_operation_index;
  multiplier_select_t   multiplier_select;
  multiplicand_select_t multiplicand_select;
  logic                 load_negate;
  logic                 load_last;
  logic [15:0]          load_multiplier;
  logic [ACCUMULATOR_BITS-1:0] load_multiplicand;
  logic [ACCUMULATOR_BITS-1:0] load_accumulator;

  always_comb begin
    multiplier_select = MULTIPLIER_SX;
    multiplicand_select = MULTIPLICAND_SX;
    load_negate = 1'b1;
    load_last = 1'b0;
    case (load_group_select)
      GROUP_DETERMINANT: begin
        case (load_operation_index)
          2'd0: begin
            multiplier_select = MULTIPLIER_N;
            multiplicand_select = MULTIPLICAND_SQ;
            load_negate = 1'b0;
          end
          2'd1: begin
            multiplicand_select = MULTIPLICAND_SX;
          end
          default: begin
            multiplier_select = MULTIPLIER_SY;
            multiplicand_select = MULTIPLICAND_SY;
            load_last = 1'b1;
          end
        endcase
      end
      GROUP_A: begin
        case (load_operation_index)
          2'd0: begin
            multiplier_select = MULTIPLIER_N;
            multiplicand_select = MULTIPLICAND_SP;
            load_negate = 1'b0;
          end
          2'd1: begin
            multiplicand_select = MULTIPLICAND_SU;
          end
          default: begin
            multiplier_select = MULTIPLIER_SY;
            multiplicand_select = MULTIPLICAND_SV;
            load_last = 1'b1;
          end
        endcase
      end
      GROUP_B: begin
        case (load_operation_index)
          2'd0: begin
            multiplier_select = MULTIPLIER_N;
            multiplicand_select = MULTIPLICAND_SR;
            load_negate = 1'b0;
          end
          2'd1: begin
            multiplicand_select = MULTIPLICAND_SV;
          end
          default: begin
            multiplier_select = MULTIPLIER_SY;
            multiplicand_select = MULTIPLICAND_SU;
            load_negate = 1'b0;
            load_last = 1'b1;
          end
        endcase
      end
      GROUP_TX: begin
        if (load_operation_index == 2'd0) begin
          multiplicand_select = MULTIPLICAND_A;
        end else begin
          multiplier_select = MULTIPLIER_SY;
          multiplicand_select = MULTIPLICAND_B;
          load_negate = 1'b0;
          load_last = 1'b1;
        end
      end
      default: begin
        if (load_operation_index == 2'd0) begin
          multiplicand_select = MULTIPLICAND_B;
        end else begin
          multiplier_select = MULTIPLIER_SY;
          multiplicand_select = MULTIPLICAND_A;
          load_last = 1'b1;
        end
      end
    endcase
  end

  always_comb begin
    case (multiplier_select)
      MULTIPLIER_N: load_multiplier = 16'(count_q);
      MULTIPLIER_SX: load_multiplier = sum_x_q;
      default: load_multiplier = sum_y_q;
    endcase
  end

  always_comb begin
    case (multiplicand_select)
      MULTIPLICAND_SQ: load_multiplicand = ACCUMULATOR_BITS'(sum_square_q);
      MULTIPLICAND_SX: load_multiplicand = ACCUMULATOR_BITS'(sum_x_q);
      MULTIPLICAND_SY: load_multiplicand = ACCUMULATOR_BITS'(sum_y_q);
      MULTIPLICAND_SP: load_multiplicand = ACCUMULATOR_BITS'(sum_p_q);
      MULTIPLICAND_SR: load_multiplicand = ACCUMULATOR_BITS'(sum_r_q);
      MULTIPLICAND_SU: load_multiplicand = ACCUMULATOR_BITS'(sum_u_q);
      MULTIPLICAND_SV: load_multiplicand = ACCUMULATOR_BITS'(sum_v_q);
      MULTIPLICAND_A: load_multiplicand = ACCUMULATOR_BITS'(model_a);
      default: load_multiplicand = ACCUMULATOR_BITS'(model_b);
    endcase
  end

  // Start tx and ty from 4096 Su and 4096 Sv
  always_comb begin
    case (load_group_select)
      GROUP_TX: load_accumulator = ACCUMULATOR_BITS'(sum_u_q) << 12;
      GROUP_TY: load_accumulator = ACCUMULATOR_BITS'(sum_v_q) << 12;
      default: load_accumulator = '0;
    endcase
  end

  // Divide
  logic                            divider_start;
  logic                            divider_busy;
  logic                            divider_done;
  logic signed [DIVIDEND_BITS-1:0] divider_dividend;
  logic [DETERMINANT_BITS-1:0]     divider_divisor;
  logic signed [15:0]              divider_quotient;
  logic [DETERMINANT_BITS-1:0]     determinant_q;
  logic                            offset_group;
  logic                            determinant_zero;

  assign offset_group = group_q == GROUP_TX || group_q == GROUP_TY;
  assign determinant_zero = accumulator == '0;
  assign divider_start = state_q == GROUP_END && group_q != GROUP_DETERMINANT;
  assign divider_dividend = offset_group ? DIVIDEND_BITS'($signed(accumulator)) : {accumulator, 12'b0};
  assign divider_divisor = offset_group ? DETERMINANT_BITS'({count_q, 8'b0}) : determinant_q;

  gme_divider #(
    .DIVIDEND_BITS(DIVIDEND_BITS),
    .DIVISOR_BITS(DETERMINANT_BITS),
    .QUOTIENT_BITS(16)
  ) u_divider (
    .clock(clock),
    .reset_n(reset_n),
    .start(divider_start),
    .dividend(divider_dividend),
    .divisor(divider_divisor),
    .busy(divider_busy),
    .done(divider_done),
    .quotient(divider_quotient)
  );

  // Sequence the passes and the solve
  always_comb begin
    load_group = 1'b0;
    load_group_select = group_q;
    case (state_q)
      DRAIN: begin
        load_group = pipeline_empty;
        load_group_select = GROUP_DETERMINANT;
      end
      GROUP_END: begin
        load_group = (group_q == GROUP_DETERMINANT && !determinant_zero) || group_q == GROUP_A || group_q == GROUP_TX;
        load_group_select = group_t'(group_q + 3'd1);
      end
      WAIT_B: begin
        load_group = divider_done;
        load_group_select = GROUP_TX;
      end
      default: begin
      end
    endcase
  end

  assign load_operation = state_q == MULTIPLY && step_q == '0 && !last_operation_q;
  assign load_operation_index = load_group ? 2'd0 : operation_q + 2'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      group_q <= GROUP_DETERMINANT;
      operation_q <= '0;
      last_operation_q <= 1'b0;
      pass_q <= '0;
      parity_q <= 1'b0;
      threshold_q <= '0;
      kept_q <= 1'b0;
      target_q <= TARGET_A;
      model_q <= '0;
    end else begin
      unique case (state_q)
        IDLE: begin
          if (start) begin
            model_q <= model_in;
            parity_q <= parity;
            threshold_q <= residual_threshold;
            pass_q <= '0;
            kept_q <= 1'b0;
            state_q <= PREPARE;
          end
        end
        PREPARE: begin
          state_q <= SCAN;
        end
        SCAN: begin
          if (fetch_index_q == 11'(BLOCKS - 1)) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state_q <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          if (step_q == '0 && last_operation_q) begin
            state_q <= FLUSH;
          end
        end
        FLUSH: begin
          state_q <= GROUP_END;
        end
        GROUP_END: begin
          case (group_q)
            GROUP_DETERMINANT: begin
              if (determinant_zero) begin
                kept_q <= 1'b1;
                state_q <= NEXT;
              end else begin
                state_q <= MULTIPLY;
              end
            end
            GROUP_A: begin
              target_q <= TARGET_A;
              state_q <= MULTIPLY;
            end
            GROUP_B: begin
              target_q <= TARGET_B;
              state_q <= WAIT_B;
            end
            GROUP_TX: begin
              target_q <= TARGET_TX;
              state_q <= MULTIPLY;
            end
            default: begin
              target_q <= TARGET_TY;
              state_q <= WAIT_TY;
            end
          endcase
        end
        WAIT_B: begin
          if (divider_done) begin
            state_q <= MULTIPLY;
          end
        end
        WAIT_TY: begin
          if (divider_done) begin
            state_q <= NEXT;
          end
        end
        NEXT: begin
          if (pass_q == 2'(REFIT_PASSES - 1)) begin
            state_q <= RESULT;
          end else begin
            pass_q <= pass_q + 2'd1;
            state_q <= PREPARE;
          end
        end
        RESULT: begin
          if (result_take) begin
            state_q <= IDLE;
          end
        end
      endcase

      // Write each quotient into the model
      // The input model is needed only until the determinant is known to be non-zero, and tx and ty use the
      // new a and b.
      if (divider_done) begin
        case (target_q)
          TARGET_A: model_q[47:32] <= divider_quotient;
          TARGET_B: model_q[63:48] <= divider_quotient;
          TARGET_TX: model_q[15:0] <= divider_quotient;
          default: model_q[31:16] <= divider_quotient;
        endcase
      end

      if (load_group) begin
        group_q <= load_group_select;
      end
      if (load_group || load_operation) begin
        operation_q <= load_operation_index;
        last_operation_q <= load_last;
      end
    end
  end

  // Step the fetch and the pipeline valid bits
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_index_q <= '0;
      fetch_delay_q <= '0;
      lane_q <= '0;
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
    end else begin
      if (state_q == PREPARE) begin
        fetch_index_q <= '0;
      end else if (fetch_active) begin
        fetch_index_q <= fetch_index_q + 11'd1;
      end
      fetch_delay_q <= {fetch_delay_q[1:0], fetch_active};
      if (state_q == PREPARE) begin
        lane_q <= '0;
      end else if (lane_active) begin
        lane_q <= lane_q + 2'd1;
      end
      valid1_q <= lane_active;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
    end
  end

  // Capture the sample
  always_ff @(posedge clock) begin
    if (lane_active) begin
      sample_u_q <= lane_word[11:0];
      sample_v_q <= lane_word[22:12];
      confident1_q <= lane_word[23];
    end
  end

  // Step the block position and its prediction
  always_ff @(posedge clock) begin
    if (state_q == PREPARE) begin
      column_q <= '0;
      row_q <= '0;
      column_square_q <= '0;
      row_square_q <= '0;
      predict_u_q <= start_u;
      predict_v_q <= start_v;
      row_u_q <= start_u;
      row_v_q <= start_v;
    end else if (valid1_q) begin
      if (row_end) begin
        column_q <= '0;
        row_q <= row_q + 6'd1;
        column_square_q <= '0;
        row_square_q <= row_square_q + 11'({row_q, 1'b1});
        predict_u_q <= row_u_q - 26'(model_b);
        predict_v_q <= row_v_q + 26'(model_a);
        row_u_q <= row_u_q - 26'(model_b);
        row_v_q <= row_v_q + 26'(model_a);
      end else begin
        column_q <= column_q + 6'd1;
        column_square_q <= column_square_q + 12'({column_q, 1'b1});
        predict_u_q <= predict_u_q + 26'(model_a);
        predict_v_q <= predict_v_q + 26'(model_b);
      end
    end
  end

  // Advance the residual pipeline
  always_ff @(posedge clock) begin
    difference_u_q <= 15'(sample_u_q) - 15'(estimate_u);
    difference_v_q <= 15'(sample_v_q) - 15'(estimate_v);
    confident2_q <= confident1_q;
    column2_q <= column_q;
    row2_q <= row_q;
    u2_q <= sample_u_q;
    v2_q <= sample_v_q;
    square2_q <= 13'(column_square_q) + 13'(row_square_q);

    distance_u_q <= magnitude_u;
    distance_v_q <= magnitude_v;
    confident3_q <= confident2_q;
    column3_q <= column2_q;
    row3_q <= row2_q;
    u3_q <= u2_q;
    v3_q <= v2_q;
    square3_q <= square2_q;

    inlier4_q <= inlier;
    column4_q <= column3_q;
    row4_q <= row3_q;
    u4_q <= u3_q;
    v4_q <= v3_q;
    square4_q <= square3_q;
    product_p4_q <= product_p;
    product_r4_q <= product_r;
  end

  // Count the inliers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_q <= '0;
    end else if (state_q == PREPARE) begin
      count_q <= '0;
    end else if (valid4_q && inlier4_q) begin
      count_q <= count_q + 11'd1;
    end
  end

  // Accumulate the inlier sums
  always_ff @(posedge clock) begin
    if (state_q == PREPARE) begin
      sum_x_q <= '0;
      sum_y_q <= '0;
      sum_u_q <= '0;
      sum_v_q <= '0;
      sum_square_q <= '0;
      sum_p_q <= '0;
      sum_r_q <= '0;
    end else if (valid4_q && inlier4_q) begin
      sum_x_q <= sum_x_q + 16'(column4_q);
      sum_y_q <= sum_y_q + 16'(row4_q);
      sum_u_q <= sum_u_q + 23'(u4_q);
      sum_v_q <= sum_v_q + 22'(v4_q);
      sum_square_q <= sum_square_q + 22'(square4_q);
      sum_p_q <= sum_p_q + 29'(product_p4_q);
      sum_r_q <= sum_r_q + 29'(product_r4_q);
    end
  end

  // Run the multiplier
  always_ff @(posedge clock) begin
    if (load_group) begin
      accumulator_low_q <= load_accumulator[LOW_BITS-1:0];
      accumulator_high_q <= load_accumulator[ACCUMULATOR_BITS-1:LOW_BITS];
      carry_q <= 1'b0;
    end else if (accumulate) begin
      accumulator_low_q <= low_sum[LOW_BITS-1:0];
      accumulator_high_q <= high_sum;
      carry_q <= low_sum[LOW_BITS];
    end

    if (load_group || load_operation) begin
      multiplicand_q <= load_multiplicand;
      multiplier_q <= load_multiplier;
      step_q <= multiplier_select == MULTIPLIER_N ? 4'd10 : 4'd15;
      negate_q <= load_negate;
    end else if (state_q == MULTIPLY) begin
      multiplicand_q <= multiplicand_q << 1;
      multiplier_q <= multiplier_q >> 1;
      step_q <= step_q - 4'd1;
    end

    if (state_q == GROUP_END && group_q == GROUP_DETERMINANT) begin
      determinant_q <= accumulator[DETERMINANT_BITS-1:0];
    end
  end

  assign result_valid = state_q == RESULT;
  assign result_model = model_q;
  assign result_count = 16'(count_q);
  assign result_kept = kept_q;
  assign busy = state_q != IDLE;

  // Request checks
  assert property (@(posedge clock) disable iff (!reset_n) !start || !busy);
  assert property (@(posedge clock) disable iff (!reset_n) !divider_start || !divider_busy);

  // The determinant is the sum of squared distances between inlier pairs, so it is zero exactly when n < 2.
  assert property (@(posedge clock) disable iff (!reset_n)
    !(state_q == GROUP_END && group_q == GROUP_DETERMINANT) || (determinant_zero == (count_q < 11'd2)));

endmodule
