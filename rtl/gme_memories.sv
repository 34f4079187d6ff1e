// Memory stack

module gme_memories (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_mode,

  input  logic [3:0]   ingest_bank_write,
  input  logic         ingest_bank_parity,
  input  logic [8:0]   ingest_bank_address,
  input  logic [31:0]  ingest_bank_data,

  input  logic         verify_bank_read,
  input  logic         verify_bank_parity,
  input  logic [8:0]   verify_bank_address,
  output logic [95:0]  verify_bank_data,

  input  logic         refit_bank_read,
  input  logic         refit_bank_parity,
  input  logic [8:0]   refit_bank_address,
  output logic [95:0]  refit_bank_data,

  input  logic [1:0]   histogram_enable,
  input  logic [1:0]   histogram_write,
  input  logic [15:0]  histogram_address,
  input  logic [95:0]  histogram_write_data,
  output logic [95:0]  histogram_read_data,

  input  logic         ingest_candidate_write,
  input  logic         ingest_candidate_parity,
  input  logic [7:0]   ingest_candidate_address,
  input  logic [31:0]  ingest_candidate_data,

  input  logic         hypothesis_candidate_read,
  input  logic         hypothesis_candidate_parity,
  input  logic [7:0]   hypothesis_candidate_address,
  output logic [31:0]  hypothesis_candidate_data,

  input  logic         generator_model_request,
  output logic         generator_model_grant,
  input  logic [7:0]   generator_model_address,
  input  logic [63:0]  generator_model_data,

  input  logic         verify_model_enable,
  input  logic         verify_model_write,
  input  logic [7:0]   verify_model_address,
  input  logic [63:0]  verify_model_write_data,
  output logic [63:0]  verify_model_read_data,

  input  logic         bist_active,
  input  logic         bist_port,
  input  logic         bist_enable,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [8:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [12:0]  bist_fail,
  output logic [116:0] bist_fail_address
);

  // Select the user of each bank set
  logic [1:0] ingest_set;
  logic [1:0] verify_set;
  logic [1:0] refit_set;

  assign ingest_set[0] = |ingest_bank_write & ~ingest_bank_parity;
  assign ingest_set[1] = |ingest_bank_write & ingest_bank_parity;
  assign verify_set[0] = verify_bank_read & ~verify_bank_parity;
  assign verify_set[1] = verify_bank_read & verify_bank_parity;
  assign refit_set[0] = refit_bank_read & ~refit_bank_parity;
  assign refit_set[1] = refit_bank_read & refit_bank_parity;

  // Build the bank set requests
  logic [3:0] bank_enable [2];
  logic [3:0] bank_write [2];
  logic [8:0] bank_address [2];

  for (genvar field = 0; field < 2; field++) begin : g_bank_request
    assign bank_write[field] = ingest_bank_write & {4{ingest_set[field]}};
    assign bank_enable[field] = bank_write[field] | {4{verify_set[field] | refit_set[field]}};
    assign bank_address[field] = (ingest_bank_address & {9{ingest_set[field]}})
                               | (verify_bank_address & {9{verify_set[field]}})
                               | (refit_bank_address & {9{refit_set[field]}});
  end

  // Field banks
  logic [31:0] bank_read_data [2][4];
  logic [12:0] fail;
  logic [8:0]  fail_address [13];

  gme_sram_1p #(.WORDS(512), .BITS(32)) u_field0_bank0 (
    .clock, .reset_n, .scan_mode,
    .enable (bank_enable[0][0]), .write (bank_write[0][0]), .address (bank_address[0]),
    .write_data (ingest_bank_data), .read_data (bank_read_data[0][0]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[0]), .bist_fail_address (fail_address[0])
  );

  gme_sram_1p #(.WORDS(512), .BITS(32)) u_field0_bank1 (
    .clock, .reset_n, .scan_mode,
    .enable (bank_enable[0][1]), .write (bank_write[0][1]), .address (bank_address[0]),
    .write_data (ingest_bank_data), .read_data (bank_read_data[0][1]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[1]), .bist_fail_address (fail_address[1])
  );

  gme_sram_1p #(.WORDS(512), .BITS(32)) u_field0_bank2 (
    .clock, .reset_n, .scan_mode,
    .enable (bank_enable[0][2]), .write (bank_write[0][2]), .address (bank_address[0]),
    .write_data (ingest_bank_data), .read_data (bank_read_data[0][2]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[2]), .bist_fail_address (fail_address[2])
  );

  gme_sram_1p #(.WORDS(512), .BITS(32)) u_field0_bank3 (
    .clock, .reset_n, .scan_mode,
    .enable (bank_enable[0][3]), .write (bank_write[0][3]), .address (bank_address[0]),
    .write_data (ingest_bank_data), .read_data (bank_read_data[0][3]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[3]), .bist_fail_address (fail_address[3])
  );

  gme_sram_1p #(.WORDS(512), .BITS(32)) u_field1_bank0 (
    .clock, .reset_n, .scan_mode,
    .enable (bank_enable[1][0]), .write (bank_write[1][0]), .address (bank_address[1]),
    .write_data (ingest_bank_data), .read_data (bank_read_data[1][0]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[4]), .bist_fail_address (fail_address[4])
  );

  gme_sram_1p #(.WORDS(512), .BITS(32)) u_field1_bank1 (
    .clock, .reset_n, .scan_mode,
    .enable (bank_enable[1][1]), .write (bank_write[1][1]), .address (bank_address[1]),
    .write_data (ingest_bank_data), .read_data (bank_read_data[1][1]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[5]), .bist_fail_address (fail_address[5])
  );

  gme_sram_1p #(.WORDS(512), .BITS(32)) u_field1_bank2 (
    .clock, .reset_n, .scan_mode,
    .enable (bank_enable[1][2]), .write (bank_write[1][2]), .address (bank_address[1]),
    .write_data (ingest_bank_data), .read_data (bank_read_data[1][2]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[6]), .bist_fail_address (fail_address[6])
  );

  gme_sram_1p #(.WORDS(512), .BITS(32)) u_field1_bank3 (
    .clock, .reset_n, .scan_mode,
    .enable (bank_enable[1][3]), .write (bank_write[1][3]), .address (bank_address[1]),
    .write_data (ingest_bank_data), .read_data (bank_read_data[1][3]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[7]), .bist_fail_address (fail_address[7])
  );

  // Delay the bank read selects to the read data
  logic verify_read_q;
  logic verify_read_pending_q;
  logic verify_parity_q;
  logic verify_parity_pending_q;
  logic verify_select_q;
  logic refit_read_q;
  logic refit_read_pending_q;
  logic refit_parity_q;
  logic refit_parity_pending_q;
  logic refit_select_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      verify_read_q <= 1'b0;
      verify_read_pending_q <= 1'b0;
      verify_parity_q <= 1'b0;
      verify_parity_pending_q <= 1'b0;
      verify_select_q <= 1'b0;
      refit_read_q <= 1'b0;
      refit_read_pending_q <= 1'b0;
      refit_parity_q <= 1'b0;
      refit_parity_pending_q <= 1'b0;
      refit_select_q <= 1'b0;
    end else begin
      verify_read_q <= verify_bank_read;
      verify_read_pending_q <= verify_read_q;
      verify_parity_q <= verify_bank_parity;
      verify_parity_pending_q <= verify_parity_q;
      if (verify_read_pending_q) begin
        verify_select_q <= verify_parity_pending_q;
      end
      refit_read_q <= refit_bank_read;
      refit_read_pending_q <= refit_read_q;
      refit_parity_q <= refit_bank_parity;
      refit_parity_pending_q <= refit_parity_q;
      if (refit_read_pending_q) begin
        refit_select_q <= refit_parity_pending_q;
      end
    end
  end

  // Pick the lanes of the selected field
  for (genvar lane = 0; lane < 4; lane++) begin : g_bank_lane
    logic [23:0] field0_lane;
    logic [23:0] field1_lane;

    assign field0_lane = {bank_read_data[0][lane][31], bank_read_data[0][lane][22:0]};
    assign field1_lane = {bank_read_data[1][lane][31], bank_read_data[1][lane][22:0]};
    assign verify_bank_data[24*lane +: 24] = verify_select_q ? field1_lane : field0_lane;
    assign refit_bank_data[24*lane +: 24] = refit_select_q ? field1_lane : field0_lane;
  end

  // Histogram memories
  gme_sram_1p #(.WORDS(256), .BITS(48)) u_histogram0 (
    .clock, .reset_n, .scan_mode,
    .enable (histogram_enable[0]), .write (histogram_write[0]), .address (histogram_address[7:0]),
    .write_data (histogram_write_data[47:0]), .read_data (histogram_read_data[47:0]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[8]), .bist_fail_address (fail_address[8])
  );

  gme_sram_1p #(.WORDS(256), .BITS(48)) u_histogram1 (
    .clock, .reset_n, .scan_mode,
    .enable (histogram_enable[1]), .write (histogram_write[1]), .address (histogram_address[15:8]),
    .write_data (histogram_write_data[95:48]), .read_data (histogram_read_data[95:48]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[9]), .bist_fail_address (fail_address[9])
  );

  // Select the user of each candidate memory
  logic [1:0] candidate_write;
  logic [1:0] candidate_read;
  logic [7:0] candidate_address [2];
  logic [31:0] candidate_read_data [2];

  assign candidate_write[0] = ingest_candidate_write & ~ingest_candidate_parity;
  assign candidate_write[1] = ingest_candidate_write & ingest_candidate_parity;
  assign candidate_read[0] = hypothesis_candidate_read & ~hypothesis_candidate_parity;
  assign candidate_read[1] = hypothesis_candidate_read & hypothesis_candidate_parity;

  for (genvar store = 0; store < 2; store++) begin : g_candidate_request
    assign candidate_address[store] = candidate_write[store] ? ingest_candidate_address : hypothesis_candidate_address;
  end

  // Candidate memories
  gme_sram_1p #(.WORDS(256), .BITS(32)) u_candidate0 (
    .clock, .reset_n, .scan_mode,
    .enable (candidate_write[0] | candidate_read[0]), .write (candidate_write[0]), .address (candidate_address[0]),
    .write_data (ingest_candidate_data), .read_data (candidate_read_data[0]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[10]), .bist_fail_address (fail_address[10])
  );

  gme_sram_1p #(.WORDS(256), .BITS(32)) u_candidate1 (
    .clock, .reset_n, .scan_mode,
    .enable (candidate_write[1] | candidate_read[1]), .write (candidate_write[1]), .address (candidate_address[1]),
    .write_data (ingest_candidate_data), .read_data (candidate_read_data[1]),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[11]), .bist_fail_address (fail_address[11])
  );

  // Delay the candidate read select to the read data
  logic candidate_read_q;
  logic candidate_read_pending_q;
  logic candidate_parity_q;
  logic candidate_parity_pending_q;
  logic candidate_select_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_read_q <= 1'b0;
      candidate_read_pending_q <= 1'b0;
      candidate_parity_q <= 1'b0;
      candidate_parity_pending_q <= 1'b0;
      candidate_select_q <= 1'b0;
    end else begin
      candidate_read_q <= hypothesis_candidate_read;
      candidate_read_pending_q <= candidate_read_q;
      candidate_parity_q <= hypothesis_candidate_parity;
      candidate_parity_pending_q <= candidate_parity_q;
      if (candidate_read_pending_q) begin
        candidate_select_q <= candidate_parity_pending_q;
      end
    end
  end

  assign hypothesis_candidate_data = candidate_select_q ? candidate_read_data[1] : candidate_read_data[0];

  // Arbitrate the hypothesis memory
  // The verify array always wins, because its passes run back to back and the generator can wait.
  logic        model_enable;
  logic        model_write;
  logic [7:0]  model_address;
  logic [63:0] model_write_data;

  assign generator_model_grant = generator_model_request & ~verify_model_enable;
  assign model_enable = verify_model_enable | generator_model_request;
  assign model_write = verify_model_enable ? verify_model_write : 1'b1;
  assign model_address = verify_model_enable ? verify_model_address : generator_model_address;
  assign model_write_data = verify_model_enable ? verify_model_write_data : generator_model_data;

  gme_sram_1p #(.WORDS(256), .BITS(64)) u_hypothesis (
    .clock, .reset_n, .scan_mode,
    .enable (model_enable), .write (model_write), .address (model_address),
    .write_data (model_write_data), .read_data (verify_model_read_data),
    .bist_active, .bist_port, .bist_enable, .bist_access, .bist_write, .bist_read, .bist_address, .bist_data,
    .bist_clear, .bist_fail (fail[12]), .bist_fail_address (fail_address[12])
  );

  // Gather the BIST results
  assign bist_fail = fail;

  for (genvar macro = 0; macro < 13; macro++) begin : g_fail_address
    assign bist_fail_address[9*macro +: 9] = fail_address[macro];
  end

  // Check that one bank set has one user at a time
  assert property (@(posedge clock) disable iff (!reset_n)
    !((ingest_set[0] && verify_set[0]) || (ingest_set[0] && refit_set[0]) || (verify_set[0] && refit_set[0])));

  assert property (@(posedge clock) disable iff (!reset_n)
    !((ingest_set[1] && verify_set[1]) || (ingest_set[1] && refit_set[1]) || (verify_set[1] && refit_set[1])));

  assert property (@(posedge clock) disable iff (!reset_n)
    !(candidate_write[0] && candidate_read[0]));

  assert property (@(posedge clock) disable iff (!reset_n)
    !(candidate_write[1] && candidate_read[1]));

endmodule
