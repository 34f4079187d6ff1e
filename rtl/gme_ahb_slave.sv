// AHB-Lite register slave

module gme_ahb_slave
  import gme_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,

  // AHB-Lite
  input  logic         hsel,
  // Every access is a word access, so hsize, the byte offset, htrans[0] and write data above the register
  // widths are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Thresholds to the core
  output logic         threshold_request,
  output logic [19:0]  threshold_data,
  input  logic         threshold_acknowledge,

  // Models from the core
  input  logic         model_request,
  input  logic [111:0] model_data,
  output logic         model_acknowledge
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONF_THRESHOLD = 10'h001;
  localparam logic [9:0] ADDRESS_RESIDUAL_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_MODEL_T = 10'h004;
  localparam logic [9:0] ADDRESS_MODEL_AB = 10'h005;
  localparam logic [9:0] ADDRESS_MODEL_INFO = 10'h006;
  localparam logic [9:0] ADDRESS_MODEL_FIELD = 10'h007;

  // Acknowledge-low cycles required after hresetn before the first threshold transfer
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  logic [9:0]   word_address;
  logic         transfer;
  logic         read;
  logic         mapped;
  logic         read_only;
  logic         refused;
  logic         error_first_q;
  logic         hresp_q;
  logic         write_conf_q;
  logic         write_residual_q;
  logic [7:0]   conf_threshold_q;
  logic [11:0]  residual_threshold_q;
  logic [31:0]  read_data;
  logic [31:0]  hrdata_q;

  logic         threshold_acknowledge_synced;
  logic         threshold_request_q;
  logic [19:0]  threshold_data_q;
  logic [3:0]   settle_count_q;
  logic         settled;
  logic         threshold_start;

  logic         model_request_synced;
  logic         model_acknowledge_q;
  logic         model_capture;
  logic [63:0]  newest_model_q;
  logic [31:0]  newest_info_q;
  logic [15:0]  newest_field_q;
  logic [31:0]  snapshot_ab_q;
  logic [31:0]  snapshot_info_q;
  logic [15:0]  snapshot_field_q;
  logic [15:0]  model_count_q;
  logic         model_received_q;

  // Decode the address phase
  assign word_address = haddr[11:2];
  assign transfer = hsel & htrans[1] & hready;
  assign read = transfer & ~hwrite;

  // Refuse unmapped words and writes to read-only registers
  assign mapped = word_address <= ADDRESS_MODEL_FIELD;
  assign read_only = word_address != ADDRESS_CONF_THRESHOLD && word_address != ADDRESS_RESIDUAL_THRESHOLD;
  assign refused = transfer & (~mapped | (hwrite & read_only));

  // Answer a refused transfer with the two-cycle ERROR response
  // hresp comes from a register of its own, so that, as on every other output, its clock-to-output delay has a
  // single start and the block's timing model can hold it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_first_q <= 1'b0;
      hresp_q <= 1'b0;
    end else begin
      error_first_q <= refused;
      hresp_q <= refused | error_first_q;
    end
  end

  assign hreadyout = ~error_first_q;
  assign hresp = hresp_q;

  // Register the write strobes for the data phase
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_conf_q <= 1'b0;
      write_residual_q <= 1'b0;
    end else begin
      write_conf_q <= transfer & hwrite & (word_address == ADDRESS_CONF_THRESHOLD);
      write_residual_q <= transfer & hwrite & (word_address == ADDRESS_RESIDUAL_THRESHOLD);
    end
  end

  // Write the thresholds at the end of the data phase
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      conf_threshold_q <= CONF_THRESHOLD_RESET;
      residual_threshold_q <= RESIDUAL_THRESHOLD_RESET;
    end else begin
      if (write_conf_q) begin
        conf_threshold_q <= hwdata[7:0];
      end
      if (write_residual_q) begin
        residual_threshold_q <= hwdata[11:0];
      end
    end
  end

  // Select read data, forwarding a write in its data phase
  always_comb begin
    case (word_address)
      ADDRESS_ID: begin
        read_data = AHB_ID;
      end
      ADDRESS_CONF_THRESHOLD: begin
        read_data = write_conf_q ? {24'b0, hwdata[7:0]} : {24'b0, conf_threshold_q};
      end
      ADDRESS_RESIDUAL_THRESHOLD: begin
        read_data = write_residual_q ? {20'b0, hwdata[11:0]} : {20'b0, residual_threshold_q};
      end
      ADDRESS_STATUS: begin
        read_data = {15'b0, model_received_q, model_count_q};
      end
      ADDRESS_MODEL_T: begin
        read_data = newest_model_q[31:0];
      end
      ADDRESS_MODEL_AB: begin
        read_data = snapshot_ab_q;
      end
      ADDRESS_MODEL_INFO: begin
        read_data = snapshot_info_q;
      end
      ADDRESS_MODEL_FIELD: begin
        read_data = {16'b0, snapshot_field_q};
      end
      default: begin
        read_data = 32'b0;
      end
    endcase
  end

  // Register read data for the data phase
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hrdata_q <= 32'b0;
    end else if (read) begin
      hrdata_q <= read_data;
    end
  end

  assign hrdata = hrdata_q;

  // Take the snapshot when MODEL_T is read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      snapshot_ab_q <= 32'b0;
      snapshot_info_q <= 32'b0;
      snapshot_field_q <= 16'b0;
    end else if (read && word_address == ADDRESS_MODEL_T) begin
      snapshot_ab_q <= newest_model_q[63:32];
      snapshot_info_q <= newest_info_q;
      snapshot_field_q <= newest_field_q;
    end
  end

  // Synchronize the threshold acknowledge
  gme_sync u_threshold_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (threshold_acknowledge),
    .data_out (threshold_acknowledge_synced)
  );

  // Count acknowledge-low cycles after reset
  // The core may still act on a request that hresetn withdrew, so the first transfer waits until any
  // acknowledge for it has been seen and dropped, which keeps the data stable while the core samples it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settle_count_q <= 4'd0;
    end else if (!settled) begin
      if (threshold_acknowledge_synced) begin
        settle_count_q <= 4'd0;
      end else begin
        settle_count_q <= settle_count_q + 4'd1;
      end
    end
  end

  assign settled = settle_count_q == SETTLE_CYCLES;

  // Start a threshold transfer once the last one has completed
  assign threshold_start = settled & ~threshold_request_q & ~threshold_acknowledge_synced;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      threshold_request_q <= 1'b0;
    end else if (threshold_start) begin
      threshold_request_q <= 1'b1;
    end else if (threshold_acknowledge_synced) begin
      threshold_request_q <= 1'b0;
    end
  end

  // Load the threshold data with the request
  // No reset here, so that hresetn never changes data that the core may be sampling.
  always_ff @(posedge clock) begin
    if (threshold_start) begin
      threshold_data_q <= {residual_threshold_q, conf_threshold_q};
    end
  end

  assign threshold_request = threshold_request_q;
  assign threshold_data = threshold_data_q;

  // Synchronize the model request
  gme_sync u_model_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (model_request),
    .data_out (model_request_synced)
  );

  // Acknowledge each model request
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      model_acknowledge_q <= 1'b0;
    end else begin
      model_acknowledge_q <= model_request_synced;
    end
  end

  assign model_acknowledge = model_acknowledge_q;

  // Capture on a new request
  assign model_capture = model_request_synced & ~model_acknowledge_q;

  // Capture the newest model and count it
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      newest_model_q <= 64'b0;
      newest_info_q <= 32'b0;
      newest_field_q <= 16'b0;
      model_count_q <= 16'b0;
      model_received_q <= 1'b0;
    end else if (model_capture) begin
      newest_model_q <= model_data[63:0];
      newest_info_q <= model_data[95:64];
      newest_field_q <= model_data[111:96];
      model_count_q <= model_count_q + 16'd1;
      model_received_q <= 1'b1;
    end
  end

  // Hold threshold data while the request is high
  assert property (@(posedge clock) disable iff (!reset_n)
    !(threshold_request_q && $past(threshold_request_q)) || threshold_data_q == $past(threshold_data_q));

endmodule
