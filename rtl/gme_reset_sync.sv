// Reset release synchronizer

module gme_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign reset_n_out = stage2_q;

endmodule
