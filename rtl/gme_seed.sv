// Seed output

module gme_seed
  import gme_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        load,
  input  logic [63:0] model,
  input  logic [15:0] count,
  input  logic [15:0] status,
  output logic        idle,

  output logic        seed_valid,
  input  logic        seed_ready,
  output logic [31:0] seed_data
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER_TRANSLATION,
    HEADER_ROTATION,
    HEADER_INFO,
    SEEDS
  } state_t;

  state_t      state_q;
  logic [5:0]  column_q;
  logic [5:0]  row_q;
  logic        valid_q;
  logic [31:0] data_q;

  logic [15:0] a_q;
  logic [15:0] b_q;
  logic [15:0] count_q;
  logic [15:0] status_q;
  logic [25:0] row_u_q;
  logic [25:0] row_v_q;
  logic [25:0] prediction_u_q;
  logic [25:0] prediction_v_q;

  logic        advance;
  logic        row_end;
  logic        last_block;
  logic [25:0] a_step;
  logic [25:0] b_step;
  logic [25:0] next_row_u;
  logic [25:0] next_row_v;
  logic [13:0] rounded_u;
  logic [13:0] rounded_v;
  logic [11:0] seed_u;
  logic [10:0] seed_v;
  logic [31:0] next_word;

  // Move a word into the output register when it is empty or taken
  assign advance = ~valid_q | seed_ready;
  assign row_end = (column_q == 6'(COLUMNS - 1));
  assign last_block = row_end & (row_q == 6'(ROWS - 1));

  // Extend the per-block steps
  assign a_step = {{10{a_q[15]}}, a_q};
  assign b_step = {{10{b_q[15]}}, b_q};
  assign next_row_u = row_u_q - b_step;
  assign next_row_v = row_v_q + a_step;

  // Round to quarter pels and clamp to the vector word's range
  assign rounded_u = prediction_u_q[25:12] + 14'(prediction_u_q[11]);
  assign rounded_v = prediction_v_q[25:12] + 14'(prediction_v_q[11]);
  always_comb begin
    if (rounded_u[13:11] == 3'b000 || rounded_u[13:11] == 3'b111) begin
      seed_u = rounded_u[11:0];
    end else begin
      seed_u = rounded_u[13] ? 12'h800 : 12'h7FF;
    end
    if (rounded_v[13:10] == 4'b0000 || rounded_v[13:10] == 4'b1111) begin
      seed_v = rounded_v[10:0];
    end else begin
      seed_v = rounded_v[13] ? 11'h400 : 11'h3FF;
    end
  end

  // Select the next word, taking the translation back from the row start registers
  always_comb begin
    case (state_q)
      HEADER_TRANSLATION: next_word = {row_v_q[23:8], row_u_q[23:8]};
      HEADER_ROTATION: next_word = {b_q, a_q};
      HEADER_INFO: next_word = {status_q, count_q};
      default: next_word = {last_block, 8'hFF, seed_v, seed_u};
    endcase
  end

  // Step through the header and the blocks
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      column_q <= 6'b0;
      row_q <= 6'b0;
      valid_q <= 1'b0;
      data_q <= 32'b0;
    end else begin
      if (advance) begin
        valid_q <= (state_q != IDLE);
        if (state_q != IDLE) begin
          data_q <= next_word;
        end
      end
      case (state_q)
        IDLE: begin
          if (load) begin
            state_q <= HEADER_TRANSLATION;
            column_q <= 6'b0;
            row_q <= 6'b0;
          end
        end
        HEADER_TRANSLATION: begin
          if (advance) begin
            state_q <= HEADER_ROTATION;
          end
        end
        HEADER_ROTATION: begin
          if (advance) begin
            state_q <= HEADER_INFO;
          end
        end
        HEADER_INFO: begin
          if (advance) begin
            state_q <= SEEDS;
          end
        end
        SEEDS: begin
          if (advance) begin
            if (last_block) begin
              state_q <= IDLE;
            end else if (row_end) begin
              column_q <= 6'b0;
              row_q <= row_q + 6'd1;
            end else begin
              column_q <= column_q + 6'd1;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Copy the model and step its prediction along the raster
  always_ff @(posedge clock) begin
    if (state_q == IDLE && load) begin
      a_q <= model[47:32];
      b_q <= model[63:48];
      count_q <= count;
      status_q <= status;
      row_u_q <= {{2{model[15]}}, model[15:0], 8'b0};
      row_v_q <= {{2{model[31]}}, model[31:16], 8'b0};
      prediction_u_q <= {{2{model[15]}}, model[15:0], 8'b0};
      prediction_v_q <= {{2{model[31]}}, model[31:16], 8'b0};
    end else if (state_q == SEEDS && advance) begin
      if (row_end) begin
        row_u_q <= next_row_u;
        row_v_q <= next_row_v;
        prediction_u_q <= next_row_u;
        prediction_v_q <= next_row_v;
      end else begin
        prediction_u_q <= prediction_u_q + a_step;
        prediction_v_q <= prediction_v_q + b_step;
      end
    end
  end

  assign idle = (state_q == IDLE);
  assign seed_valid = valid_q;
  assign seed_data = data_q;

endmodule
