// Roanoke-GME top

module gme
  import gme_pkg::*;
(
  // West: vector input, seed output, core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        vec_valid,
  output logic        vec_ready,
  input  logic [31:0] vec_data,
  output logic        seed_valid,
  input  logic        seed_ready,
  output logic [31:0] seed_data,

  // North: AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // South: TAP and scan
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        test_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic scan_mode;
  logic core_clock;
  logic fabric_clock;
  logic core_reset_sync_n;
  logic core_reset_n;

  // Vector ingest
  logic [7:0]  conf_threshold;
  logic [11:0] residual_threshold;
  logic        accept_field;
  logic        field_parity;
  logic        field_start;
  logic [11:0] field_residual_threshold;
  logic        field_close;
  logic        field_short;
  logic        field_long;
  logic [7:0]  candidate_count;
  logic [3:0]  ingest_bank_write;
  logic        ingest_bank_parity;
  logic [8:0]  ingest_bank_address;
  logic [31:0] ingest_bank_data;
  logic        ingest_candidate_write;
  logic        ingest_candidate_parity;
  logic [7:0]  ingest_candidate_address;
  logic [31:0] ingest_candidate_data;

  // Histogram
  logic                   histogram_update;
  logic [9:0]             histogram_bin;
  logic                   histogram_parity;
  logic                   search_start;
  logic                   search_parity;
  logic                   peak_valid;
  logic [MODEL_WIDTH-1:0] peak_model;
  logic                   init_done;
  logic [1:0]             histogram_enable;
  logic [1:0]             histogram_write;
  logic [15:0]            histogram_address;
  logic [95:0]            histogram_write_data;
  logic [95:0]            histogram_read_data;

  // Hypothesis generator
  logic                   hypothesis_start;
  logic                   hypothesis_parity;
  logic [7:0]             hypothesis_candidate_count;
  logic [MODEL_WIDTH-1:0] hypothesis_peak_model;
  logic                   hypothesis_candidate_read;
  logic                   hypothesis_candidate_parity;
  logic [7:0]             hypothesis_candidate_address;
  logic [31:0]            hypothesis_candidate_data;
  logic                   generator_model_request;
  logic                   generator_model_grant;
  logic [7:0]             generator_model_address;
  logic [MODEL_WIDTH-1:0] generator_model_data;
  logic [7:0]             slots_written;
  logic                   hypothesis_done;
  logic                   few_candidates;
  logic                   redraw_limit;

  // Verify array
  logic                   verify_start;
  logic                   verify_parity;
  logic [11:0]            verify_residual_threshold;
  logic [MODEL_WIDTH-1:0] previous_model;
  logic                   previous_model_ready;
  logic                   verify_bank_read;
  logic                   verify_bank_parity;
  logic [8:0]             verify_bank_address;
  logic [95:0]            verify_bank_data;
  logic                   verify_model_enable;
  logic                   verify_model_write;
  logic [7:0]             verify_model_address;
  logic [MODEL_WIDTH-1:0] verify_model_write_data;
  logic [MODEL_WIDTH-1:0] verify_model_read_data;
  logic                   verify_done;
  logic [MODEL_WIDTH-1:0] best_model;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]            best_count;
  logic                   verify_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  // Refit
  logic                   refit_start;
  logic                   refit_parity;
  logic [11:0]            refit_residual_threshold;
  logic [MODEL_WIDTH-1:0] refit_model_in;
  logic                   refit_bank_read;
  logic                   refit_bank_parity;
  logic [8:0]             refit_bank_address;
  logic [95:0]            refit_bank_data;
  logic                   refit_result_valid;
  logic [MODEL_WIDTH-1:0] refit_result_model;
  logic [15:0]            refit_result_count;
  logic                   refit_result_kept;
  logic                   refit_result_take;
  logic                   refit_busy;

  // Seed output and model publication
  logic                   seed_idle;
  logic                   seed_load;
  logic [MODEL_WIDTH-1:0] seed_model;
  logic [15:0]            seed_count;
  logic [15:0]            seed_status;
  logic                   publish;
  logic [MODEL_WIDTH-1:0] publish_model;
  logic [15:0]            publish_count;
  logic [15:0]            publish_status;
  logic [15:0]            publish_field;

  // Fabric crossings
  logic         threshold_request;
  logic [19:0]  threshold_data;
  logic         threshold_acknowledge;
  logic         model_request;
  logic [111:0] model_data;
  logic         model_acknowledge;

  // Memory BIST
  logic                                     bist_run;
  logic                                     bist_port_select;
  logic                                     bist_done;
  logic                                     bist_lock;
  logic                                     bist_active;
  logic                                     bist_port;
  logic                                     bist_enable;
  logic                                     bist_access;
  logic                                     bist_write;
  logic                                     bist_read;
  logic [8:0]                               bist_address;
  logic                                     bist_data;
  logic                                     bist_clear;
  logic [BIST_MACROS-1:0]                   bist_fail;
  logic [BIST_MACROS*BIST_ADDRESS_BITS-1:0] bist_fail_address;

  // Select the scan clock in test mode
  gme_clock_mux u_core_clock_mux (
    .clock0    (core_clk),
    .clock1    (test_clk),
    .select    (scan_mode),
    .clock_out (core_clock)
  );

  gme_clock_mux u_fabric_clock_mux (
    .clock0    (hclk),
    .clock1    (test_clk),
    .select    (scan_mode),
    .clock_out (fabric_clock)
  );

  // Release the core reset in two stages
  gme_reset_sync u_core_reset (
    .clock       (core_clock),
    .reset_n_in  (core_rst_n),
    .reset_n_out (core_reset_sync_n)
  );

  // Let the core reset follow its port in test mode, so that the synchronizer stages shift freely
  assign core_reset_n = scan_mode ? core_rst_n : core_reset_sync_n;

  // Leave the scan ports to chain stitching
  assign scan_out = 16'b0;

  // Vector ingest
  gme_ingest u_ingest (
    .clock                    (core_clock),
    .reset_n                  (core_reset_n),
    .vec_valid                (vec_valid),
    .vec_ready                (vec_ready),
    .vec_data                 (vec_data),
    .conf_threshold           (conf_threshold),
    .residual_threshold       (residual_threshold),
    .accept_field             (accept_field),
    .field_parity             (field_parity),
    .field_start              (field_start),
    .field_residual_threshold (field_residual_threshold),
    .field_close              (field_close),
    .field_short              (field_short),
    .field_long               (field_long),
    .candidate_count          (candidate_count),
    .bank_write               (ingest_bank_write),
    .bank_parity              (ingest_bank_parity),
    .bank_address             (ingest_bank_address),
    .bank_data                (ingest_bank_data),
    .candidate_write          (ingest_candidate_write),
    .candidate_parity         (ingest_candidate_parity),
    .candidate_address        (ingest_candidate_address),
    .candidate_data           (ingest_candidate_data),
    .histogram_update         (histogram_update),
    .histogram_bin            (histogram_bin),
    .histogram_parity         (histogram_parity),
    .bist_lock                (bist_lock)
  );

  // Histogram and peak search
  gme_histogram u_histogram (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .update            (histogram_update),
    .update_bin        (histogram_bin),
    .update_parity     (histogram_parity),
    .search_start      (search_start),
    .search_parity     (search_parity),
    .peak_valid        (peak_valid),
    .peak_model        (peak_model),
    .init_done         (init_done),
    .memory_enable     (histogram_enable),
    .memory_write      (histogram_write),
    .memory_address    (histogram_address),
    .memory_write_data (histogram_write_data),
    .memory_read_data  (histogram_read_data)
  );

  // Hypothesis generator
  gme_hypothesis u_hypothesis (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .start             (hypothesis_start),
    .parity            (hypothesis_parity),
    .candidate_count   (hypothesis_candidate_count),
    .peak_model        (hypothesis_peak_model),
    .candidate_read    (hypothesis_candidate_read),
    .candidate_parity  (hypothesis_candidate_parity),
    .candidate_address (hypothesis_candidate_address),
    .candidate_data    (hypothesis_candidate_data),
    .model_request     (generator_model_request),
    .model_grant       (generator_model_grant),
    .model_address     (generator_model_address),
    .model_data        (generator_model_data),
    .slots_written     (slots_written),
    .done              (hypothesis_done),
    .few_candidates    (few_candidates),
    .redraw_limit      (redraw_limit)
  );

  // Verify array
  gme_verify u_verify (
    .clock                (core_clock),
    .reset_n              (core_reset_n),
    .start                (verify_start),
    .parity               (verify_parity),
    .residual_threshold   (verify_residual_threshold),
    .slots_written        (slots_written),
    .previous_model       (previous_model),
    .previous_model_ready (previous_model_ready),
    .bank_read            (verify_bank_read),
    .bank_parity          (verify_bank_parity),
    .bank_address         (verify_bank_address),
    .bank_data            (verify_bank_data),
    .model_enable         (verify_model_enable),
    .model_write          (verify_model_write),
    .model_address        (verify_model_address),
    .model_write_data     (verify_model_write_data),
    .model_read_data      (verify_model_read_data),
    .done                 (verify_done),
    .best_model           (best_model),
    .best_count           (best_count),
    .busy                 (verify_busy)
  );

  // Least-squares refit
  gme_refit u_refit (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .start              (refit_start),
    .parity             (refit_parity),
    .residual_threshold (refit_residual_threshold),
    .model_in           (refit_model_in),
    .bank_read          (refit_bank_read),
    .bank_parity        (refit_bank_parity),
    .bank_address       (refit_bank_address),
    .bank_data          (refit_bank_data),
    .result_valid       (refit_result_valid),
    .result_model       (refit_result_model),
    .result_count       (refit_result_count),
    .result_kept        (refit_result_kept),
    .result_take        (refit_result_take),
    .busy               (refit_busy)
  );

  // Seed output
  gme_seed u_seed (
    .clock      (core_clock),
    .reset_n    (core_reset_n),
    .load       (seed_load),
    .model      (seed_model),
    .count      (seed_count),
    .status     (seed_status),
    .idle       (seed_idle),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_data  (seed_data)
  );

  // Field sequencer
  gme_sequencer u_sequencer (
    .clock                      (core_clock),
    .reset_n                    (core_reset_n),
    .init_done                  (init_done),
    .bist_lock                  (bist_lock),
    .field_start                (field_start),
    .field_residual_threshold   (field_residual_threshold),
    .field_close                (field_close),
    .field_short                (field_short),
    .field_long                 (field_long),
    .candidate_count            (candidate_count),
    .accept_field               (accept_field),
    .field_parity               (field_parity),
    .search_start               (search_start),
    .search_parity              (search_parity),
    .peak_valid                 (peak_valid),
    .peak_model                 (peak_model),
    .hypothesis_start           (hypothesis_start),
    .hypothesis_parity          (hypothesis_parity),
    .hypothesis_candidate_count (hypothesis_candidate_count),
    .hypothesis_peak_model      (hypothesis_peak_model),
    .hypothesis_done            (hypothesis_done),
    .few_candidates             (few_candidates),
    .redraw_limit               (redraw_limit),
    .verify_start               (verify_start),
    .verify_parity              (verify_parity),
    .verify_residual_threshold  (verify_residual_threshold),
    .previous_model             (previous_model),
    .previous_model_ready       (previous_model_ready),
    .verify_done                (verify_done),
    .best_model                 (best_model),
    .refit_start                (refit_start),
    .refit_parity               (refit_parity),
    .refit_residual_threshold   (refit_residual_threshold),
    .refit_model_in             (refit_model_in),
    .refit_busy                 (refit_busy),
    .refit_result_valid         (refit_result_valid),
    .refit_result_model         (refit_result_model),
    .refit_result_count         (refit_result_count),
    .refit_result_kept          (refit_result_kept),
    .refit_result_take          (refit_result_take),
    .seed_idle                  (seed_idle),
    .seed_load                  (seed_load),
    .seed_model                 (seed_model),
    .seed_count                 (seed_count),
    .seed_status                (seed_status),
    .publish                    (publish),
    .publish_model              (publish_model),
    .publish_count              (publish_count),
    .publish_status             (publish_status),
    .publish_field              (publish_field)
  );

  // Memories
  gme_memories u_memories (
    .clock                        (core_clock),
    .reset_n                      (core_reset_n),
    .scan_mode                    (scan_mode),
    .ingest_bank_write            (ingest_bank_write),
    .ingest_bank_parity           (ingest_bank_parity),
    .ingest_bank_address          (ingest_bank_address),
    .ingest_bank_data             (ingest_bank_data),
    .verify_bank_read             (verify_bank_read),
    .verify_bank_parity           (verify_bank_parity),
    .verify_bank_address          (verify_bank_address),
    .verify_bank_data             (verify_bank_data),
    .refit_bank_read              (refit_bank_read),
    .refit_bank_parity            (refit_bank_parity),
    .refit_bank_address           (refit_bank_address),
    .refit_bank_data              (refit_bank_data),
    .histogram_enable             (histogram_enable),
    .histogram_write              (histogram_write),
    .histogram_address            (histogram_address),
    .histogram_write_data         (histogram_write_data),
    .histogram_read_data          (histogram_read_data),
    .ingest_candidate_write       (ingest_candidate_write),
    .ingest_candidate_parity      (ingest_candidate_parity),
    .ingest_candidate_address     (ingest_candidate_address),
    .ingest_candidate_data        (ingest_candidate_data),
    .hypothesis_candidate_read    (hypothesis_candidate_read),
    .hypothesis_candidate_parity  (hypothesis_candidate_parity),
    .hypothesis_candidate_address (hypothesis_candidate_address),
    .hypothesis_candidate_data    (hypothesis_candidate_data),
    .generator_model_request      (generator_model_request),
    .generator_model_grant        (generator_model_grant),
    .generator_model_address      (generator_model_address),
    .generator_model_data         (generator_model_data),
    .verify_model_enable          (verify_model_enable),
    .verify_model_write           (verify_model_write),
    .verify_model_address         (verify_model_address),
    .verify_model_write_data      (verify_model_write_data),
    .verify_model_read_data       (verify_model_read_data),
    .bist_active                  (bist_active),
    .bist_port                    (bist_port),
    .bist_enable                  (bist_enable),
    .bist_access                  (bist_access),
    .bist_write                   (bist_write),
    .bist_read                    (bist_read),
    .bist_address                 (bist_address),
    .bist_data                    (bist_data),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail),
    .bist_fail_address            (bist_fail_address)
  );

  // Memory BIST controller
  gme_mbist u_mbist (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .bist_run         (bist_run),
    .bist_port_select (bist_port_select),
    .done             (bist_done),
    .bist_lock        (bist_lock),
    .bist_active      (bist_active),
    .bist_port        (bist_port),
    .bist_enable      (bist_enable),
    .bist_access      (bist_access),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear)
  );

  // Core copy of the thresholds
  gme_threshold_receiver u_threshold_receiver (
    .clock                 (core_clock),
    .reset_n               (core_reset_n),
    .threshold_request     (threshold_request),
    .threshold_data        (threshold_data),
    .threshold_acknowledge (threshold_acknowledge),
    .conf_threshold        (conf_threshold),
    .residual_threshold    (residual_threshold)
  );

  // Model crossing to the fabric
  gme_model_sender u_model_sender (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .publish           (publish),
    .publish_model     (publish_model),
    .publish_count     (publish_count),
    .publish_status    (publish_status),
    .publish_field     (publish_field),
    .model_request     (model_request),
    .model_data        (model_data),
    .model_acknowledge (model_acknowledge)
  );

  // AHB-Lite slave on the fabric clock
  gme_ahb_slave u_ahb (
    .clock                 (fabric_clock),
    .reset_n               (hresetn),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .hrdata                (hrdata),
    .threshold_request     (threshold_request),
    .threshold_data        (threshold_data),
    .threshold_acknowledge (threshold_acknowledge),
    .model_request         (model_request),
    .model_data            (model_data),
    .model_acknowledge     (model_acknowledge)
  );

  // Test access port
  gme_tap u_tap (
    .clock             (tck),
    .reset_n           (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .scan_mode         (scan_mode),
    .bist_run          (bist_run),
    .bist_port         (bist_port_select),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

endmodule
