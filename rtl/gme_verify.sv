// Verify array

module gme_verify
  import gme_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        start,
  input  logic        parity,
  input  logic [11:0] residual_threshold,
  input  logic [7:0]  slots_written,
  input  logic [63:0] previous_model,
  input  logic        previous_model_ready,

  output logic        bank_read,
  output logic        bank_parity,
  output logic [8:0]  bank_address,
  input  logic [95:0] bank_data,

  output logic        model_enable,
  output logic        model_write,
  output logic [7:0]  model_address,
  output logic [63:0] model_write_data,
  input  logic [63:0] model_read_data,

  output logic        done,
  output logic [63:0] best_model,
  output logic [11:0] best_count,
  output logic        busy
);

  localparam int H = HYPOTHESES_PER_PASS;
  localparam int INDEX_BITS = (H > 1) ? $clog2(H) : 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(H - 1);
  localparam logic [7:0] PASS_STEP = 8'(H);
  localparam logic [7:0] PREVIOUS_SLOT = 8'(SLOTS - 1);
  localparam logic [8:0] LAST_ADDRESS = 9'(ADDRESSES - 1);
  localparam logic [3:0] LAST_GROUP = 4'(COLUMNS / BANKS - 1);

  // Field control
  logic                  busy_q;
  logic                  done_q;
  logic                  parity_q;
  logic [11:0]           threshold_q;

  // Model prefetch
  logic                  buffer_free_q;
  logic                  buffer_ready_q;
  logic                  fill_active_q;
  logic [INDEX_BITS-1:0] fill_index_q;
  logic [7:0]            fill_base_q;
  logic [3:1]            return_valid_q;
  logic [3:1]            return_final_q;
  logic [INDEX_BITS-1:0] return_index_q [1:3];

  // Bank reads
  logic                  issue_valid_q;
  logic [8:0]            issue_address_q;
  logic [3:0]            issue_group_q;
  logic [5:1]            stage_valid_q;
  logic [5:1]            stage_first_q;
  logic [5:1]            stage_last_q;
  logic [4:1]            stage_row_end_q;
  logic [95:0]           bank_q;
  logic [3:0]            confident_q;

  // Scores and best model
  logic                  score_active_q;
  logic [INDEX_BITS-1:0] score_index_q;
  logic [7:0]            holding_base_q;
  logic                  final_pending_q;
  logic [11:0]           best_count_q;
  logic [6:0]            best_slot_q;
  logic [63:0]           best_model_q;
  logic [10:0]           holding_q [H];

  logic [7:0]            fill_end;
  logic [7:0]            fill_needed;
  logic                  fill_covered;
  logic                  fill_begin;
  logic [7:0]            fill_slot;
  logic                  fill_read;
  logic                  fill_direct;
  logic [63:0]           fill_direct_word;
  logic                  fill_last;
  logic                  issue_last;
  logic                  pass_start;
  logic                  load;
  logic                  step;
  logic                  return_fill;
  logic                  return_best;
  logic                  score_step;
  logic [7:0]            score_slot;
  logic [10:0]           score_count;
  logic                  score_better;
  logic                  score_last;
  logic                  pass_holds_previous;
  logic                  final_step;
  logic                  final_read;

  // Check that the next pass is written
  // Slots above 127 are empty, and slot 127 comes from the previous model rather than the memory.
  assign fill_end = fill_base_q + PASS_STEP;
  assign fill_needed = fill_end[7] ? PREVIOUS_SLOT : fill_end;
  assign fill_covered = (slots_written >= fill_needed) && (!fill_end[7] || previous_model_ready);
  assign fill_begin = busy_q && buffer_free_q && !fill_active_q && !fill_base_q[7] && fill_covered;

  // Fetch one model a cycle
  assign fill_slot = fill_base_q + 8'(fill_index_q);
  assign fill_read = fill_active_q && (fill_slot < PREVIOUS_SLOT);
  assign fill_direct = fill_active_q && (fill_slot >= PREVIOUS_SLOT);
  assign fill_direct_word = (fill_slot == PREVIOUS_SLOT) ? previous_model : '0;
  assign fill_last = fill_active_q && (fill_index_q == LAST_INDEX);

  // Start a pass behind the previous one
  assign issue_last = issue_valid_q && (issue_address_q == LAST_ADDRESS);
  assign pass_start = (buffer_ready_q || fill_last) && (!issue_valid_q || issue_last);

  // Load the models when the first address reaches the prediction stage
  assign load = stage_valid_q[3] && stage_first_q[3];
  assign step = stage_valid_q[4];

  // Sort the returning reads
  assign return_fill = return_valid_q[3] && !return_final_q[3];
  assign return_best = return_valid_q[3] && return_final_q[3];

  // Write a score and compare it when the port is free
  // The job ends at slot 127, so the empty slots of the last pass are never written or compared.
  assign score_step = score_active_q && !fill_active_q;
  assign score_slot = holding_base_q + 8'(score_index_q);
  assign score_count = holding_q[score_index_q];
  assign score_better = {1'b0, score_count} > best_count_q;
  assign score_last = (score_index_q == LAST_INDEX) || (score_slot == PREVIOUS_SLOT);
  assign pass_holds_previous = (holding_base_q + PASS_STEP) > PREVIOUS_SLOT;

  // Fetch the best model after the last comparison
  assign final_step = final_pending_q && !fill_active_q && !score_active_q;
  assign final_read = final_step && (best_slot_q != PREVIOUS_SLOT[6:0]);

  // Field control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      parity_q <= 1'b0;
      threshold_q <= '0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        busy_q <= 1'b1;
        parity_q <= parity;
        threshold_q <= residual_threshold;
      end else if (return_best || (final_step && !final_read)) begin
        busy_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // Model prefetch control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_free_q <= 1'b0;
      buffer_ready_q <= 1'b0;
      fill_active_q <= 1'b0;
      fill_index_q <= '0;
      fill_base_q <= '0;
    end else if (start) begin
      buffer_free_q <= 1'b1;
      buffer_ready_q <= 1'b0;
      fill_active_q <= 1'b0;
      fill_index_q <= '0;
      fill_base_q <= '0;
    end else begin
      if (fill_begin) begin
        fill_active_q <= 1'b1;
        buffer_free_q <= 1'b0;
      end else if (load) begin
        buffer_free_q <= 1'b1;
      end

      if (fill_active_q) begin
        fill_index_q <= fill_index_q + 1'b1;
      end

      if (fill_last) begin
        fill_active_q <= 1'b0;
        fill_index_q <= '0;
        fill_base_q <= fill_end;
      end

      buffer_ready_q <= (buffer_ready_q || fill_last) && !pass_start;
    end
  end

  // Track reads in flight
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      return_valid_q <= '0;
      return_final_q <= '0;
      for (int stage = 1; stage <= 3; stage++) begin
        return_index_q[stage] <= '0;
      end
    end else begin
      return_valid_q <= {return_valid_q[2:1], fill_read || final_read};
      return_final_q <= {return_final_q[2:1], final_read};
      return_index_q[1] <= fill_index_q;
      return_index_q[2] <= return_index_q[1];
      return_index_q[3] <= return_index_q[2];
    end
  end

  // Bank address counter
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
      issue_address_q <= '0;
      issue_group_q <= '0;
    end else if (start) begin
      issue_valid_q <= 1'b0;
      issue_address_q <= '0;
      issue_group_q <= '0;
    end else if (pass_start) begin
      issue_valid_q <= 1'b1;
      issue_address_q <= '0;
      issue_group_q <= '0;
    end else if (issue_valid_q) begin
      issue_valid_q <= !issue_last;
      issue_address_q <= issue_address_q + 1'b1;
      issue_group_q <= (issue_group_q == LAST_GROUP) ? 4'd0 : issue_group_q + 1'b1;
    end
  end

  // Follow each address down the pipeline
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid_q <= '0;
      stage_first_q <= '0;
      stage_last_q <= '0;
      stage_row_end_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[4:1], issue_valid_q};
      stage_first_q <= {stage_first_q[4:1], issue_address_q == '0};
      stage_last_q <= {stage_last_q[4:1], issue_address_q == LAST_ADDRESS};
      stage_row_end_q <= {stage_row_end_q[3:1], issue_group_q == LAST_GROUP};
    end
  end

  // Register the bank data on arrival
  always_ff @(posedge clock) begin
    if (stage_valid_q[3]) begin
      bank_q <= bank_data;
    end
  end

  // Carry the confident flags to the comparison
  always_ff @(posedge clock) begin
    for (int lane = 0; lane < BANKS; lane++) begin
      confident_q[lane] <= bank_q[24 * lane + 23];
    end
  end

  // Models
  for (genvar h = 0; h < H; h++) begin : g_model
    logic [63:0]        prefetch_q;
    logic signed [15:0] slope_a_q;
    logic signed [15:0] slope_b_q;
    logic signed [21:0] row_step_u_q;
    logic signed [21:0] row_step_v_q;
    logic signed [25:0] group_u_q;
    logic signed [25:0] group_v_q;
    logic signed [14:0] difference_u_q [BANKS];
    logic signed [14:0] difference_v_q [BANKS];
    logic [10:0]        count_q;

    logic signed [15:0] offset_x;
    logic signed [15:0] offset_y;
    logic signed [15:0] slope_a;
    logic signed [15:0] slope_b;
    logic signed [16:0] origin_u;
    logic signed [16:0] origin_v;
    logic signed [21:0] row_step_u;
    logic signed [21:0] row_step_v;
    logic signed [25:0] group_step_u;
    logic signed [25:0] group_step_v;
    logic [3:0]         inlier;
    logic [2:0]         inlier_count;
    logic [10:0]        count_base;
    logic [10:0]        count_next;

    // Take a returned or direct model word
    always_ff @(posedge clock) begin
      if (fill_direct && (fill_index_q == INDEX_BITS'(h))) begin
        prefetch_q <= fill_direct_word;
      end else if (return_fill && (return_index_q[3] == INDEX_BITS'(h))) begin
        prefetch_q <= model_read_data;
      end
    end

    // Unpack the prefetched model
    assign offset_x = prefetch_q[15:0];
    assign offset_y = prefetch_q[31:16];
    assign slope_a = prefetch_q[47:32];
    assign slope_b = prefetch_q[63:48];

    // Fold the rounding constant into the origin
    // 256 tx + 2048 is 256 (tx + 8), so the accumulators start rounded.
    assign origin_u = 17'(offset_x) + 17'sd8;
    assign origin_v = 17'(offset_y) + 17'sd8;

    // Step from column 56 to column 0 of the next row
    assign row_step_u = (22'(slope_a) <<< 3) - (22'(slope_a) <<< 6) - 22'(slope_b);
    assign row_step_v = (22'(slope_b) <<< 3) - (22'(slope_b) <<< 6) + 22'(slope_a);

    // Step the lane-0 prediction along the raster
    assign group_step_u = stage_row_end_q[4] ? 26'(row_step_u_q) : (26'(slope_a_q) <<< 2);
    assign group_step_v = stage_row_end_q[4] ? 26'(row_step_v_q) : (26'(slope_b_q) <<< 2);

    always_ff @(posedge clock) begin
      if (load) begin
        slope_a_q <= slope_a;
        slope_b_q <= slope_b;
        row_step_u_q <= row_step_u;
        row_step_v_q <= row_step_v;
        group_u_q <= {origin_u[16], origin_u, 8'd0};
        group_v_q <= {origin_v[16], origin_v, 8'd0};
      end else if (step) begin
        group_u_q <= group_u_q + group_step_u;
        group_v_q <= group_v_q + group_step_v;
      end
    end

    // Predict each lane and subtract its vector
    // The low 12 bits of u << 12 are zero, so bits 26:12 of the sum are exactly u_hat - u.
    for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
      logic signed [11:0] vector_u;
      logic signed [10:0] vector_v;
      /* verilator lint_off UNUSEDSIGNAL */
      logic signed [26:0] lane_u;
      logic signed [26:0] lane_v;
      /* verilator lint_on UNUSEDSIGNAL */

      assign vector_u = bank_q[24 * lane +: 12];
      assign vector_v = bank_q[24 * lane + 12 +: 11];

      if (lane == 0) begin : g_offset0
        assign lane_u = 27'(group_u_q) - {15'(vector_u), 12'd0};
        assign lane_v = 27'(group_v_q) - {15'(vector_v), 12'd0};
      end else if (lane == 1) begin : g_offset1
        assign lane_u = 27'(group_u_q) + 27'(slope_a_q) - {15'(vector_u), 12'd0};
        assign lane_v = 27'(group_v_q) + 27'(slope_b_q) - {15'(vector_v), 12'd0};
      end else if (lane == 2) begin : g_offset2
        assign lane_u = 27'(group_u_q) + (27'(slope_a_q) <<< 1) - {15'(vector_u), 12'd0};
        assign lane_v = 27'(group_v_q) + (27'(slope_b_q) <<< 1) - {15'(vector_v), 12'd0};
      end else begin : g_offset3
        assign lane_u = 27'(group_u_q) + 27'(slope_a_q) + (27'(slope_a_q) <<< 1) - {15'(vector_u), 12'd0};
        assign lane_v = 27'(group_v_q) + 27'(slope_b_q) + (27'(slope_b_q) <<< 1) - {15'(vector_v), 12'd0};
      end

      always_ff @(posedge clock) begin
        difference_u_q[lane] <= lane_u[26:12];
        difference_v_q[lane] <= lane_v[26:12];
      end
    end

    // Compare each residual with the threshold
    // |d| is taken as (d xor sign) + sign, and both sign bits join the sum as carries, so the
    // threshold test needs one carry chain.
    for (genvar lane = 0; lane < BANKS; lane++) begin : g_compare
      logic        sign_u;
      logic        sign_v;
      logic [13:0] magnitude_u;
      logic [13:0] magnitude_v;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [16:0] margin;
      /* verilator lint_on UNUSEDSIGNAL */

      assign sign_u = difference_u_q[lane][14];
      assign sign_v = difference_v_q[lane][14];
      assign magnitude_u = difference_u_q[lane][13:0] ^ {14{sign_u}};
      assign magnitude_v = difference_v_q[lane][13:0] ^ {14{sign_v}};
      assign margin = 17'(threshold_q) + ~17'(magnitude_u) + ~17'(magnitude_v) + 17'(!sign_u) + 17'(!sign_v);
      assign inlier[lane] = confident_q[lane] && !margin[16];
    end

    // Add the four inlier bits
    assign inlier_count = 3'(inlier[0]) + 3'(inlier[1]) + 3'(inlier[2]) + 3'(inlier[3]);
    assign count_base = stage_first_q[5] ? '0 : count_q;
    assign count_next = count_base + 11'(inlier_count);

    always_ff @(posedge clock) begin
      if (stage_valid_q[5]) begin
        count_q <= count_next;
      end
    end

    // Hold the count of a finished pass
    always_ff @(posedge clock) begin
      if (stage_valid_q[5] && stage_last_q[5]) begin
        holding_q[h] <= count_next;
      end
    end
  end

  // Score and best model control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      score_active_q <= 1'b0;
      score_index_q <= '0;
      holding_base_q <= '0;
      final_pending_q <= 1'b0;
      best_count_q <= '0;
      best_slot_q <= '0;
    end else if (start) begin
      score_active_q <= 1'b0;
      score_index_q <= '0;
      holding_base_q <= '0;
      final_pending_q <= 1'b0;
      best_count_q <= '0;
      best_slot_q <= '0;
    end else begin
      if (stage_valid_q[5] && stage_last_q[5]) begin
        score_active_q <= 1'b1;
      end

      if (score_step) begin
        score_index_q <= score_index_q + 1'b1;
        if (score_better) begin
          best_count_q <= {1'b0, score_count};
          best_slot_q <= score_slot[6:0];
        end
        if (score_last) begin
          score_active_q <= 1'b0;
          score_index_q <= '0;
          holding_base_q <= holding_base_q + PASS_STEP;
          final_pending_q <= pass_holds_previous;
        end
      end

      if (final_step) begin
        final_pending_q <= 1'b0;
      end
    end
  end

  // Keep the best model for the refit
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      best_model_q <= '0;
    end else if (return_best) begin
      best_model_q <= model_read_data;
    end else if (final_step && !final_read) begin
      best_model_q <= previous_model;
    end
  end

  // Bank port
  assign bank_read = issue_valid_q;
  assign bank_parity = parity_q;
  assign bank_address = issue_address_q;

  // Model port
  // Prefetch reads come first, since a pass may wait on them; scores and the best model have slack.
  assign model_enable = fill_read || score_step || final_read;
  assign model_write = score_step;
  assign model_address = fill_active_q ? fill_slot : (score_step ? {1'b1, score_slot[6:0]} : {1'b0, best_slot_q});
  assign model_write_data = {53'd0, score_count};

  // Results
  assign done = done_q;
  assign best_model = best_model_q;
  assign best_count = best_count_q;
  assign busy = busy_q;

  // Request checks
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clock) disable iff (!reset_n) !start || !busy_q);
  assert property (@(posedge clock) disable iff (!reset_n) !(stage_valid_q[5] && stage_last_q[5]) || !score_active_q);
  /* verilator lint_on SYNCASYNCNET */

endmodule
