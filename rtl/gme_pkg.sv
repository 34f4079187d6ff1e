// Roanoke-GME shared constants

package gme_pkg;

  // Sizing
  parameter int HYPOTHESES_PER_PASS = 3;

  // Block grid
  parameter int COLUMNS = 60;
  parameter int ROWS = 34;
  parameter int BLOCKS = 2040;
  parameter int BANKS = 4;
  parameter int ADDRESSES = 510;

  // Hypotheses and candidates
  parameter int SLOTS = 128;
  parameter int GENERATED_SLOTS = 127;
  parameter int CANDIDATES = 128;
  parameter int MODEL_WIDTH = 64;
  parameter int REFIT_PASSES = 3;
  parameter int REDRAW_LIMIT = 16;

  // Histogram
  parameter int HISTOGRAM_WORDS = 256;
  parameter int HISTOGRAM_WIDTH = 48;
  parameter int BIN_COUNT_MAX = 4095;

  // Thresholds
  parameter logic [7:0] CONF_THRESHOLD_RESET = 8'd128;
  parameter logic [11:0] RESIDUAL_THRESHOLD_RESET = 12'd16;

  // Pseudo-random sequences
  parameter logic [15:0] LFSR_MASK = 16'hB400;
  parameter logic [15:0] INGEST_LFSR_SEED = 16'hACE1;
  parameter logic [15:0] GENERATOR_LFSR_SEED = 16'h1D0F;

  // Header status bits
  parameter int STATUS_SHORT = 0;
  parameter int STATUS_LONG = 1;
  parameter int STATUS_FEW_CANDIDATES = 2;
  parameter int STATUS_REDRAW_LIMIT = 3;
  parameter int STATUS_REFIT_KEPT = 4;

  // Memory BIST
  parameter int BIST_MACROS = 13;
  parameter int BIST_ADDRESS_BITS = 9;

  // Identification
  parameter logic [31:0] TAP_IDCODE = 32'h20C4E001;
  parameter logic [31:0] AHB_ID = 32'h474D4502;

  // Step a Galois LFSR once
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    logic [15:0] shifted;
    shifted = {1'b0, state[15:1]};
    if (state[0]) begin
      shifted = shifted ^ LFSR_MASK;
    end
    return shifted;
  endfunction

endpackage
