// Field sequencer

module gme_sequencer
  import gme_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,

  input  logic        init_done,
  input  logic        bist_lock,

  input  logic        field_start,
  input  logic [11:0] field_residual_threshold,
  input  logic        field_close,
  input  logic        field_short,
  input  logic        field_long,
  input  logic [7:0]  candidate_count,
  output logic        accept_field,
  output logic        field_parity,

  output logic        search_start,
  output logic        search_parity,
  input  logic        peak_valid,
  input  logic [63:0] peak_model,

  output logic        hypothesis_start,
  output logic        hypothesis_parity,
  output logic [7:0]  hypothesis_candidate_count,
  output logic [63:0] hypothesis_peak_model,
  input  logic        hypothesis_done,
  input  logic        few_candidates,
  input  logic        redraw_limit,

  output logic        verify_start,
  output logic        verify_parity,
  output logic [11:0] verify_residual_threshold,
  output logic [63:0] previous_model,
  output logic        previous_model_ready,
  input  logic        verify_done,
  input  logic [63:0] best_model,

  output logic        refit_start,
  output logic        refit_parity,
  output logic [11:0] refit_residual_threshold,
  output logic [63:0] refit_model_in,
  input  logic        refit_busy,
  input  logic        refit_result_valid,
  input  logic [63:0] refit_result_model,
  input  logic [15:0] refit_result_count,
  input  logic        refit_result_kept,
  output logic        refit_result_take,

  input  logic        seed_idle,
  output logic        seed_load,
  output logic [63:0] seed_model,
  output logic [15:0] seed_count,
  output logic [15:0] seed_status,

  output logic        publish,
  output logic [63:0] publish_model,
  output logic [15:0] publish_count,
  output logic [15:0] publish_status,
  output logic [15:0] publish_field
);

  logic        next_parity_q;
  logic        field_pending_q;
  logic        refit_waiting_q;
  logic        search_start_q;
  logic        hypothesis_start_q;
  logic        verify_start_q;
  logic        refit_start_q;
  logic        refit_parity_q;
  logic [11:0] refit_threshold_q;
  logic [3:0]  refit_status_q;
  logic        take_q;
  logic [15:0] field_number_q;
  logic [63:0] previous_model_q;
  logic        previous_ready_q;

  logic        field_parity_now;
  logic        refit_go;
  logic        take_go;
  logic [15:0] status;

  // Accept a new field only once the previous one has copied its best model into the refit
  assign accept_field = init_done & ~bist_lock & ~field_pending_q;
  assign field_parity = next_parity_q;

  // Only the newest field can be between ingest and refit start
  assign field_parity_now = ~next_parity_q;
  assign refit_go = refit_waiting_q & ~refit_busy & ~refit_start_q;
  assign take_go = refit_result_valid & seed_idle & ~take_q;

  // Track the newest field
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_parity_q <= 1'b0;
      field_pending_q <= 1'b0;
      refit_waiting_q <= 1'b0;
    end else begin
      if (field_start) begin
        next_parity_q <= ~next_parity_q;
        field_pending_q <= 1'b1;
      end else if (refit_go) begin
        field_pending_q <= 1'b0;
      end
      if (verify_done) begin
        refit_waiting_q <= 1'b1;
      end else if (refit_go) begin
        refit_waiting_q <= 1'b0;
      end
    end
  end

  // Start the stages of the newest field
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_start_q <= 1'b0;
      hypothesis_start_q <= 1'b0;
      verify_start_q <= 1'b0;
      refit_start_q <= 1'b0;
    end else begin
      search_start_q <= field_close;
      hypothesis_start_q <= peak_valid;
      verify_start_q <= hypothesis_start_q;
      refit_start_q <= refit_go;
    end
  end

  // Keep the refitted field's threshold and status
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      refit_parity_q <= 1'b0;
      refit_threshold_q <= RESIDUAL_THRESHOLD_RESET;
      refit_status_q <= 4'b0;
    end else if (refit_go) begin
      refit_parity_q <= field_parity_now;
      refit_threshold_q <= field_residual_threshold;
      refit_status_q <= {redraw_limit, few_candidates, field_long, field_short};
    end
  end

  // Hand the refit result to the seed unit and the fabric
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      take_q <= 1'b0;
      field_number_q <= 16'b0;
    end else begin
      take_q <= take_go;
      if (take_q) begin
        field_number_q <= field_number_q + 16'd1;
      end
    end
  end

  // Keep the newest refined model for the last verify pass of the next field
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_model_q <= 64'b0;
      previous_ready_q <= 1'b1;
    end else begin
      previous_ready_q <= refit_result_valid | ~refit_busy;
      if (refit_result_valid) begin
        previous_model_q <= refit_result_model;
      end
    end
  end

  // Assemble the header status
  always_comb begin
    status = 16'b0;
    status[STATUS_SHORT] = refit_status_q[0];
    status[STATUS_LONG] = refit_status_q[1];
    status[STATUS_FEW_CANDIDATES] = refit_status_q[2];
    status[STATUS_REDRAW_LIMIT] = refit_status_q[3];
    status[STATUS_REFIT_KEPT] = refit_result_kept;
  end

  // Drive the stage starts
  assign search_start = search_start_q;
  assign search_parity = field_parity_now;
  assign hypothesis_start = hypothesis_start_q;
  assign hypothesis_parity = field_parity_now;
  assign hypothesis_candidate_count = candidate_count;
  assign hypothesis_peak_model = peak_model;
  assign verify_start = verify_start_q;
  assign verify_parity = field_parity_now;
  assign verify_residual_threshold = field_residual_threshold;
  assign previous_model = previous_model_q;
  assign previous_model_ready = previous_ready_q;
  assign refit_start = refit_start_q;
  assign refit_parity = refit_parity_q;
  assign refit_residual_threshold = refit_threshold_q;
  assign refit_model_in = best_model;
  assign refit_result_take = take_q;

  // Drive the seed load and the model publication
  assign seed_load = take_q;
  assign seed_model = refit_result_model;
  assign seed_count = refit_result_count;
  assign seed_status = status;
  assign publish = take_q;
  assign publish_model = refit_result_model;
  assign publish_count = refit_result_count;
  assign publish_status = status;
  assign publish_field = field_number_q;

  // Check the stage order
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clock) disable iff (!reset_n) !refit_go || hypothesis_done);
  assert property (@(posedge clock) disable iff (!reset_n) !take_q || refit_result_valid);
  assert property (@(posedge clock) disable iff (!reset_n) !field_start || !field_pending_q);
  /* verilator lint_on SYNCASYNCNET */

endmodule
