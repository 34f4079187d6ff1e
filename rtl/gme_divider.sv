// Sequential signed divider

module gme_divider #(
  parameter int DIVIDEND_BITS = 32,
  parameter int DIVISOR_BITS = 16,
  parameter int QUOTIENT_BITS = 16
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            start,
  input  logic signed [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]         divisor,
  output logic                            busy,
  output logic                            done,
  output logic signed [QUOTIENT_BITS-1:0] quotient
);

  // An unsaturated quotient has QUOTIENT_BITS - 1 magnitude bits, one per step.
  localparam int STEPS = QUOTIENT_BITS - 1;
  localparam int REMAINDER_BITS = DIVISOR_BITS + 1;
  localparam int MINIMUM_WORK_BITS = (DIVIDEND_BITS > REMAINDER_BITS + STEPS) ? DIVIDEND_BITS : REMAINDER_BITS + STEPS;
  localparam int COUNT_BITS = $clog2(STEPS + 1);

  // Negate in chunks of at most 16 bits, one chunk per cycle, with the word rotating under the chunk.
  localparam int CHUNKS = (MINIMUM_WORK_BITS + 15) / 16;
  localparam int CHUNK_BITS = (MINIMUM_WORK_BITS + CHUNKS - 1) / CHUNKS;
  localparam int WORK_BITS = CHUNKS * CHUNK_BITS;
  localparam int HIGH_BITS = WORK_BITS - STEPS;
  localparam int CHUNK_COUNT_BITS = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;

  typedef enum logic [2:0] {
    IDLE,
    NEGATE,
    CHECK,
    DIVIDE,
    FINISH
  } state_t;

  state_t                          state_q;
  logic [COUNT_BITS-1:0]           count_q;
  logic [CHUNK_COUNT_BITS-1:0]     chunk_q;
  logic                            negative_q;
  logic                            done_q;
  logic                            carry_q;
  logic [WORK_BITS-1:0]            work_q;
  logic [DIVISOR_BITS-1:0]         divisor_q;
  logic signed [QUOTIENT_BITS-1:0] quotient_q;

  logic [WORK_BITS-1:0]            work_extended;
  logic [CHUNK_BITS:0]             chunk_sum;
  logic [CHUNK_BITS-1:0]           chunk_value;
  logic [HIGH_BITS-1:0]            work_high;
  logic                            overflow;
  logic [REMAINDER_BITS-1:0]       remainder;
  logic [REMAINDER_BITS-1:0]       partial;
  logic [REMAINDER_BITS-1:0]       operand;
  logic [REMAINDER_BITS-1:0]       remainder_next;
  logic                            quotient_bit;
  logic [STEPS-1:0]                magnitude;
  logic signed [QUOTIENT_BITS-1:0] positive_quotient;
  logic signed [QUOTIENT_BITS-1:0] negative_quotient;

  // Extend the dividend and negate the low chunk
  assign work_extended = WORK_BITS'(dividend);
  assign chunk_sum = {1'b0, ~work_q[CHUNK_BITS-1:0]} + (CHUNK_BITS + 1)'(carry_q);
  assign chunk_value = negative_q ? chunk_sum[CHUNK_BITS-1:0] : work_q[CHUNK_BITS-1:0];

  // Compare the high part with the divisor
  // |dividend| >= divisor << STEPS exactly when the high part is at least the divisor.
  assign work_high = work_q[WORK_BITS-1:STEPS];
  assign overflow = work_high >= HIGH_BITS'(divisor_q);

  // Add or subtract the divisor by the sign of the remainder
  // The remainder stays within -divisor .. divisor - 1, and a quotient bit is one where the new remainder is not
  // negative, which gives the same quotient as a restoring division without a multiplexer after the adder.
  assign remainder = work_q[STEPS+REMAINDER_BITS-1:STEPS];
  assign partial = {remainder[REMAINDER_BITS-2:0], work_q[STEPS-1]};
  assign operand = remainder[REMAINDER_BITS-1] ? REMAINDER_BITS'(divisor_q) : ~REMAINDER_BITS'(divisor_q);
  assign remainder_next = partial + operand + REMAINDER_BITS'(!remainder[REMAINDER_BITS-1]);
  assign quotient_bit = !remainder_next[REMAINDER_BITS-1];

  // Apply the sign to the magnitude
  assign magnitude = work_q[STEPS-1:0];
  assign positive_quotient = {1'b0, magnitude};
  assign negative_quotient = -positive_quotient;

  // Control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      count_q <= '0;
      chunk_q <= '0;
      negative_q <= 1'b0;
      done_q <= 1'b0;
      carry_q <= 1'b0;
      quotient_q <= '0;
    end else begin
      done_q <= 1'b0;
      unique case (state_q)
        IDLE: begin
          if (start) begin
            negative_q <= dividend[DIVIDEND_BITS-1];
            carry_q <= 1'b1;
            chunk_q <= '0;
            state_q <= NEGATE;
          end
        end
        NEGATE: begin
          carry_q <= chunk_sum[CHUNK_BITS];
          chunk_q <= chunk_q + 1'b1;
          if (chunk_q == CHUNK_COUNT_BITS'(CHUNKS - 1)) begin
            state_q <= CHECK;
          end
        end
        CHECK: begin
          count_q <= COUNT_BITS'(STEPS - 1);
          if (overflow) begin
            quotient_q <= negative_q ? {1'b1, {STEPS{1'b0}}} : {1'b0, {STEPS{1'b1}}};
            done_q <= 1'b1;
            state_q <= IDLE;
          end else begin
            state_q <= DIVIDE;
          end
        end
        DIVIDE: begin
          count_q <= count_q - 1'b1;
          if (count_q == '0) begin
            state_q <= FINISH;
          end
        end
        FINISH: begin
          quotient_q <= negative_q ? negative_quotient : positive_quotient;
          done_q <= 1'b1;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Datapath
  always_ff @(posedge clock) begin
    if (state_q == IDLE && start) begin
      work_q <= work_extended;
      divisor_q <= divisor;
    end else if (state_q == NEGATE) begin
      work_q <= WORK_BITS'({chunk_value, work_q} >> CHUNK_BITS);
    end else if (state_q == DIVIDE) begin
      work_q[STEPS+REMAINDER_BITS-1:0] <= {remainder_next, work_q[STEPS-2:0], quotient_bit};
    end
  end

  assign busy = state_q != IDLE;
  assign done = done_q;
  assign quotient = quotient_q;

  // Request checks
  assert property (@(posedge clock) disable iff (!reset_n) !start || !busy);
  assert property (@(posedge clock) disable iff (!reset_n) !start || divisor != '0);

endmodule
