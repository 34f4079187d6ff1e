// Two-stage synchronizer

module gme_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
