// Threshold receiver

module gme_threshold_receiver
  import gme_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        threshold_request,
  input  logic [19:0] threshold_data,
  output logic        threshold_acknowledge,
  output logic [7:0]  conf_threshold,
  output logic [11:0] residual_threshold
);

  logic        request_synced;
  logic        acknowledge_q;
  logic        capture;
  logic [7:0]  conf_threshold_q;
  logic [11:0] residual_threshold_q;

  // Synchronize the request
  gme_sync u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (threshold_request),
    .data_out (request_synced)
  );

  // Acknowledge each request
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_synced;
    end
  end

  assign threshold_acknowledge = acknowledge_q;

  // Capture the thresholds on a new request
  assign capture = request_synced & ~acknowledge_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      conf_threshold_q <= CONF_THRESHOLD_RESET;
      residual_threshold_q <= RESIDUAL_THRESHOLD_RESET;
    end else if (capture) begin
      conf_threshold_q <= threshold_data[7:0];
      residual_threshold_q <= threshold_data[19:8];
    end
  end

  assign conf_threshold = conf_threshold_q;
  assign residual_threshold = residual_threshold_q;

endmodule
