// Histogram and peak search

module gme_histogram
  import gme_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        update,
  input  logic [9:0]  update_bin,
  input  logic        update_parity,

  input  logic        search_start,
  input  logic        search_parity,
  output logic        peak_valid,
  output logic [63:0] peak_model,
  output logic        init_done,

  output logic [1:0]  memory_enable,
  output logic [1:0]  memory_write,
  output logic [15:0] memory_address,
  output logic [95:0] memory_write_data,
  input  logic [95:0] memory_read_data
);

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    DRAIN,
    SEARCH,
    CLEAR
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       parity;
    logic [7:0] word;
    logic [1:0] lane;
  } update_t;

  state_t      state_q;
  logic [7:0]  counter_q;
  logic        parity_q;
  logic        init_done_q;
  logic        odd_cycle_q;

  update_t     pending_q;
  update_t     stage1_q;
  update_t     stage2_q;
  update_t     stage3_q;
  logic        written_q;
  logic        forward_hit_q;
  logic        forward_parity_q;
  logic [7:0]  forward_word_q;
  logic [HISTOGRAM_WIDTH-1:0] forward_data_q;

  logic        search_read1_q;
  logic        search_read2_q;
  logic        search_read3_q;
  logic [7:0]  data_word_q;
  logic        word_valid_q;
  logic        word_last_q;
  logic [11:0] word_count_q;
  logic [9:0]  word_bin_q;
  logic [11:0] peak_count_q;
  logic [9:0]  peak_bin_q;
  logic        peak_valid_q;

  logic        update_read;
  logic        update_write;
  logic        search_read;
  logic        clear_write;
  logic        pipeline_empty;
  logic [HISTOGRAM_WIDTH-1:0] stored_word;
  logic [HISTOGRAM_WIDTH-1:0] current_word;
  logic [11:0] lane_count [4];
  logic [HISTOGRAM_WIDTH-1:0] updated_word;
  logic [HISTOGRAM_WIDTH-1:0] search_word;
  logic [11:0] lane_counts [4];
  logic [11:0] pair_low_count;
  logic        pair_low_lane;
  logic [11:0] pair_high_count;
  logic        pair_high_lane;
  logic [11:0] word_max_count;
  logic [1:0]  word_max_lane;
  logic [4:0]  peak_u;
  logic [4:0]  peak_v;
  logic [15:0] peak_tx;
  logic [15:0] peak_ty;

  // Read on even cycles and write on odd cycles
  assign update_read = pending_q.valid & ~odd_cycle_q;
  assign update_write = stage3_q.valid;
  assign search_read = (state_q == SEARCH);
  assign clear_write = (state_q == CLEAR) | (state_q == INIT);
  assign pipeline_empty = ~(pending_q.valid | stage1_q.valid | stage2_q.valid | stage3_q.valid);

  // Sequence the initial clear, search and clear
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= INIT;
      counter_q <= 8'b0;
      parity_q <= 1'b0;
      init_done_q <= 1'b0;
    end else begin
      case (state_q)
        INIT: begin
          counter_q <= counter_q + 8'd1;
          if (counter_q == 8'(HISTOGRAM_WORDS - 1)) begin
            state_q <= IDLE;
            init_done_q <= 1'b1;
          end
        end
        IDLE: begin
          if (search_start) begin
            state_q <= DRAIN;
            parity_q <= search_parity;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state_q <= SEARCH;
          end
        end
        SEARCH: begin
          counter_q <= counter_q + 8'd1;
          if (counter_q == 8'(HISTOGRAM_WORDS - 1)) begin
            state_q <= CLEAR;
          end
        end
        CLEAR: begin
          counter_q <= counter_q + 8'd1;
          if (counter_q == 8'(HISTOGRAM_WORDS - 1)) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Queue each update for the next even cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      odd_cycle_q <= 1'b0;
      pending_q <= '0;
      stage1_q <= '0;
      stage2_q <= '0;
      stage3_q <= '0;
    end else begin
      odd_cycle_q <= ~odd_cycle_q;
      if (update) begin
        pending_q.valid <= 1'b1;
        pending_q.parity <= update_parity;
        pending_q.word <= update_bin[9:2];
        pending_q.lane <= update_bin[1:0];
      end else if (update_read) begin
        pending_q.valid <= 1'b0;
      end
      stage1_q <= update_read ? pending_q : '0;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end
  end

  // Replace the read word with the write issued two cycles before, which the read did not see
  assign stored_word = stage3_q.parity ? memory_read_data[95:48] : memory_read_data[47:0];
  assign current_word = forward_hit_q ? forward_data_q : stored_word;

  // Add one to the addressed lane, saturating
  always_comb begin
    updated_word = current_word;
    for (int lane = 0; lane < 4; lane++) begin
      lane_count[lane] = current_word[12 * lane +: 12];
      if (stage3_q.lane == 2'(lane) && lane_count[lane] != 12'(BIN_COUNT_MAX)) begin
        updated_word[12 * lane +: 12] = lane_count[lane] + 12'd1;
      end
    end
  end

  // Keep the written word and decide the forward a cycle ahead
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      written_q <= 1'b0;
      forward_hit_q <= 1'b0;
      forward_parity_q <= 1'b0;
      forward_word_q <= 8'b0;
      forward_data_q <= '0;
    end else begin
      written_q <= update_write;
      forward_hit_q <= written_q & stage2_q.valid & (forward_parity_q == stage2_q.parity)
                     & (forward_word_q == stage2_q.word);
      if (update_write) begin
        forward_parity_q <= stage3_q.parity;
        forward_word_q <= stage3_q.word;
        forward_data_q <= updated_word;
      end
    end
  end

  // Drive the memory requests
  always_comb begin
    memory_enable = 2'b00;
    memory_write = 2'b00;
    memory_address = {2{counter_q}};
    if (update_write) begin
      memory_enable[stage3_q.parity] = 1'b1;
      memory_write[stage3_q.parity] = 1'b1;
      memory_address = {2{stage3_q.word}};
    end else if (update_read) begin
      memory_enable[pending_q.parity] = 1'b1;
      memory_address = {2{pending_q.word}};
    end else if (state_q == INIT) begin
      memory_enable = 2'b11;
      memory_write = 2'b11;
    end else if (search_read || clear_write) begin
      memory_enable[parity_q] = 1'b1;
      memory_write[parity_q] = clear_write;
    end
  end
  assign memory_write_data = update_write ? {2{updated_word}} : 96'b0;

  // Track the search reads to their data
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_read1_q <= 1'b0;
      search_read2_q <= 1'b0;
      search_read3_q <= 1'b0;
      data_word_q <= 8'b0;
    end else begin
      search_read1_q <= search_read;
      search_read2_q <= search_read1_q;
      search_read3_q <= search_read2_q;
      if (search_read3_q) begin
        data_word_q <= data_word_q + 8'd1;
      end
    end
  end

  // Find the first largest lane of the word
  assign search_word = parity_q ? memory_read_data[95:48] : memory_read_data[47:0];
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_counts[lane] = search_word[12 * lane +: 12];
    end
  end
  assign pair_low_lane = (lane_counts[1] > lane_counts[0]);
  assign pair_low_count = pair_low_lane ? lane_counts[1] : lane_counts[0];
  assign pair_high_lane = (lane_counts[3] > lane_counts[2]);
  assign pair_high_count = pair_high_lane ? lane_counts[3] : lane_counts[2];
  always_comb begin
    if (pair_high_count > pair_low_count) begin
      word_max_count = pair_high_count;
      word_max_lane = {1'b1, pair_high_lane};
    end else begin
      word_max_count = pair_low_count;
      word_max_lane = {1'b0, pair_low_lane};
    end
  end

  // Keep the first largest bin of the field
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid_q <= 1'b0;
      word_last_q <= 1'b0;
      word_count_q <= 12'b0;
      word_bin_q <= 10'b0;
      peak_count_q <= 12'b0;
      peak_bin_q <= 10'b0;
      peak_valid_q <= 1'b0;
    end else begin
      word_valid_q <= search_read3_q;
      word_last_q <= search_read3_q & (data_word_q == 8'(HISTOGRAM_WORDS - 1));
      word_count_q <= word_max_count;
      word_bin_q <= {data_word_q, word_max_lane};
      peak_valid_q <= word_last_q;
      if (search_start) begin
        peak_count_q <= 12'b0;
        peak_bin_q <= 10'b0;
      end else if (word_valid_q && word_count_q > peak_count_q) begin
        peak_count_q <= word_count_q;
        peak_bin_q <= word_bin_q;
      end
    end
  end

  // Place the peak model at the centre of its bin
  assign peak_u = peak_bin_q[4:0];
  assign peak_v = peak_bin_q[9:5];
  assign peak_tx = {peak_u, 1'b1, 10'b0};
  assign peak_ty = {peak_v[4], peak_v, 1'b1, 9'b0};
  assign peak_model = (peak_count_q == 12'b0) ? 64'b0 : {32'b0, peak_ty, peak_tx};
  assign peak_valid = peak_valid_q;
  assign init_done = init_done_q;

  // Check that the field's updates, search and clear never overlap
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clock) disable iff (!reset_n) !update || state_q == IDLE);
  assert property (@(posedge clock) disable iff (!reset_n) !search_start || state_q == IDLE);
  /* verilator lint_on SYNCASYNCNET */

endmodule
