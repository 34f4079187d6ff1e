// Vector ingest

module gme_ingest
  import gme_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [31:0] vec_data,

  input  logic [7:0]  conf_threshold,
  input  logic [11:0] residual_threshold,

  input  logic        accept_field,
  input  logic        field_parity,
  output logic        field_start,
  output logic [11:0] field_residual_threshold,
  output logic        field_close,
  output logic        field_short,
  output logic        field_long,
  output logic [7:0]  candidate_count,

  output logic [3:0]  bank_write,
  output logic        bank_parity,
  output logic [8:0]  bank_address,
  output logic [31:0] bank_data,

  output logic        candidate_write,
  output logic        candidate_parity,
  output logic [7:0]  candidate_address,
  output logic [31:0] candidate_data,

  output logic        histogram_update,
  output logic [9:0]  histogram_bin,
  output logic        histogram_parity,

  input  logic        bist_lock
);

  typedef enum logic [1:0] {
    IDLE,
    ACTIVE,
    PAD
  } state_t;

  state_t      state_q;
  logic        ready_q;
  logic [31:0] vector_q;
  logic        vector_valid_q;
  logic        confident_q;
  logic [7:0]  conf_threshold_q;
  logic [11:0] residual_threshold_q;
  logic        parity_q;
  logic [5:0]  column_q;
  logic [5:0]  row_q;
  logic [8:0]  address_q;
  logic [7:0]  confident_count_q;
  logic [15:0] lfsr_q;
  logic [6:0]  slot_q;
  logic        position_write_q;
  logic        start_q;
  logic        close_q;
  logic        short_q;
  logic        long_q;

  logic        accepted;
  logic        first_vector;
  logic        in_range;
  logic        last_block;
  logic        end_of_field;
  logic        confident;
  logic [7:0]  conf_threshold_now;
  logic        counted;
  logic        block_write;
  logic        advance;
  logic [15:0] lfsr_stepped;
  logic        slot_free;
  logic        slot_replace;
  logic [6:0]  slot;
  logic        vector_close;
  logic        pad_close;
  logic        ready_next;

  // Decode the handshake and the block position
  assign accepted = vec_valid & ready_q;
  assign first_vector = accepted & (state_q == IDLE);
  assign in_range = (row_q != 6'(ROWS));
  assign last_block = (column_q == 6'(COLUMNS - 1)) & (row_q == 6'(ROWS - 1));
  assign end_of_field = vector_q[31];

  // Classify the vector as it is captured, against the threshold that the field will hold
  // The flag is registered beside the vector, so the comparison stays out of the wide fan-out to the banks.
  assign conf_threshold_now = first_vector ? conf_threshold : conf_threshold_q;
  assign confident = confident_q;
  assign counted = vector_valid_q & in_range & confident;
  assign block_write = (vector_valid_q & in_range) | (state_q == PAD);
  assign advance = block_write;

  // Choose the candidate slot
  assign lfsr_stepped = lfsr_step(lfsr_q);
  assign slot_free = (confident_count_q < 8'(CANDIDATES));
  assign slot_replace = (lfsr_stepped[3:0] == 4'b0);
  assign slot = slot_free ? confident_count_q[6:0] : lfsr_stepped[10:4];

  // Decide the end of the field
  assign vector_close = vector_valid_q & end_of_field & (last_block | ~in_range);
  assign pad_close = (state_q == PAD) & last_block;

  // Hold vec_ready low after each vector, at the end of a field and while BIST owns the memories
  always_comb begin
    ready_next = 1'b0;
    if (!bist_lock && !accepted) begin
      if (state_q == IDLE) begin
        ready_next = accept_field;
      end else if (state_q == ACTIVE) begin
        ready_next = ~(vector_valid_q & end_of_field);
      end
    end
  end

  // Track the field state
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
      start_q <= 1'b0;
      close_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      start_q <= first_vector;
      close_q <= vector_close | pad_close;
      if (first_vector) begin
        state_q <= ACTIVE;
      end else if (vector_close || pad_close) begin
        state_q <= IDLE;
      end else if (vector_valid_q && end_of_field) begin
        state_q <= PAD;
      end
    end
  end

  // Capture the vector and the field's thresholds
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vector_q <= 32'b0;
      vector_valid_q <= 1'b0;
      confident_q <= (8'b0 >= CONF_THRESHOLD_RESET);
      conf_threshold_q <= CONF_THRESHOLD_RESET;
      residual_threshold_q <= RESIDUAL_THRESHOLD_RESET;
      parity_q <= 1'b0;
    end else begin
      vector_valid_q <= accepted;
      if (accepted) begin
        vector_q <= vec_data;
        confident_q <= (vec_data[30:23] >= conf_threshold_now);
      end
      if (first_vector) begin
        conf_threshold_q <= conf_threshold;
        residual_threshold_q <= residual_threshold;
        parity_q <= field_parity;
      end
    end
  end

  // Step the block position
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      column_q <= 6'b0;
      row_q <= 6'b0;
      address_q <= 9'b0;
    end else if (first_vector) begin
      column_q <= 6'b0;
      row_q <= 6'b0;
      address_q <= 9'b0;
    end else if (advance) begin
      if (column_q == 6'(COLUMNS - 1)) begin
        column_q <= 6'b0;
        row_q <= row_q + 6'd1;
      end else begin
        column_q <= column_q + 6'd1;
      end
      if (column_q[1:0] == 2'b11) begin
        address_q <= address_q + 9'd1;
      end
    end
  end

  // Count confident vectors and pick candidates
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      confident_count_q <= 8'b0;
      lfsr_q <= INGEST_LFSR_SEED;
      slot_q <= 7'b0;
      position_write_q <= 1'b0;
    end else begin
      position_write_q <= 1'b0;
      if (first_vector) begin
        confident_count_q <= 8'b0;
      end else if (counted) begin
        lfsr_q <= lfsr_stepped;
        slot_q <= slot;
        position_write_q <= slot_free | slot_replace;
        if (slot_free) begin
          confident_count_q <= confident_count_q + 8'd1;
        end
      end
    end
  end

  // Keep the field's status until the next field starts
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      short_q <= 1'b0;
      long_q <= 1'b0;
    end else if (first_vector) begin
      short_q <= 1'b0;
      long_q <= 1'b0;
    end else if (vector_valid_q) begin
      if (in_range && end_of_field && !last_block) begin
        short_q <= 1'b1;
      end
      if (!in_range) begin
        long_q <= 1'b1;
      end
    end
  end

  // Write the block, or a zero word while padding
  assign bank_write = block_write ? (4'b1 << column_q[1:0]) : 4'b0;
  assign bank_parity = parity_q;
  assign bank_address = address_q;
  assign bank_data = (state_q == PAD) ? 32'b0 : {confident, vector_q[30:0]};

  // Write the candidate's vector word after its position word
  assign candidate_write = (counted & (slot_free | slot_replace)) | position_write_q;
  assign candidate_parity = parity_q;
  assign candidate_address = position_write_q ? {slot_q, 1'b0} : {slot, 1'b1};
  assign candidate_data = position_write_q ? vector_q : {20'b0, row_q, column_q};

  // Update the histogram
  assign histogram_update = counted;
  assign histogram_bin = {vector_q[22:18], vector_q[11:7]};
  assign histogram_parity = parity_q;

  // Report the field
  assign vec_ready = ready_q;
  assign field_start = start_q;
  assign field_residual_threshold = residual_threshold_q;
  assign field_close = close_q;
  assign field_short = short_q;
  assign field_long = long_q;
  assign candidate_count = confident_count_q;

endmodule
