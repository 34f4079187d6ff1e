// Model sender

module gme_model_sender (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         publish,
  input  logic [63:0]  publish_model,
  input  logic [15:0]  publish_count,
  input  logic [15:0]  publish_status,
  input  logic [15:0]  publish_field,
  output logic         model_request,
  output logic [111:0] model_data,
  input  logic         model_acknowledge
);

  // Acknowledge-low cycles required before each transfer
  localparam logic [3:0] GUARD_CYCLES = 4'd8;

  logic         acknowledge_synced;
  logic [111:0] pending_q;
  logic         pending_valid_q;
  logic [3:0]   guard_count_q;
  logic         start;
  logic         request_q;
  logic [111:0] data_q;

  // Keep the newest publish
  // Data registers have no reset, so that a core reset never changes data that the fabric may be sampling.
  always_ff @(posedge clock) begin
    if (publish) begin
      pending_q <= {publish_field, publish_status, publish_count, publish_model};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid_q <= 1'b0;
    end else if (publish) begin
      pending_valid_q <= 1'b1;
    end else if (start) begin
      pending_valid_q <= 1'b0;
    end
  end

  // Synchronize the acknowledge
  gme_sync u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (model_acknowledge),
    .data_out (acknowledge_synced)
  );

  // Count acknowledge-low cycles
  // The fabric may capture the tail of a request that it saw before its own reset, so new data waits until
  // the acknowledge has been low long enough for such a capture to be seen here.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      guard_count_q <= 4'd0;
    end else if (acknowledge_synced) begin
      guard_count_q <= 4'd0;
    end else if (guard_count_q != GUARD_CYCLES) begin
      guard_count_q <= guard_count_q + 4'd1;
    end
  end

  // Send the pending model
  assign start = pending_valid_q & ~request_q & (guard_count_q == GUARD_CYCLES);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (acknowledge_synced) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      data_q <= pending_q;
    end
  end

  assign model_request = request_q;
  assign model_data = data_q;

  // Hold data while the request is high
  assert property (@(posedge clock) disable iff (!reset_n)
    !(request_q && $past(request_q)) || data_q == $past(data_q));

endmodule
