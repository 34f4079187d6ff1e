// Single-port SRAM wrapper with BIST collar

module gme_sram_1p #(
  parameter int WORDS = 512,
  parameter int BITS = 32
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_mode,

  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data,

  input  logic                     bist_active,
  input  logic                     bist_port,
  input  logic                     bist_enable,
  input  logic                     bist_access,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [8:0]               bist_address,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic                     bist_fail,
  output logic [8:0]               bist_fail_address
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  // Decode the BIST request
  logic bist_in_range;
  logic bist_request;
  logic bist_functional_request;
  logic bist_port_request;

  assign bist_in_range = 32'(bist_address) < WORDS;
  assign bist_request = bist_active & bist_access & bist_in_range;
  assign bist_functional_request = bist_request & bist_port;
  assign bist_port_request = bist_request & ~bist_port;

  // Select the functional port source
  logic                    port_enable;
  logic                    port_write;
  logic                    port_read;
  logic [ADDRESS_BITS-1:0] port_address;
  logic [BITS-1:0]         port_data;

  assign port_enable = bist_active ? bist_functional_request : enable;
  assign port_write = bist_active ? bist_write : write;
  assign port_read = bist_active ? bist_read : ~write;
  assign port_address = bist_active ? bist_address[ADDRESS_BITS-1:0] : address;
  assign port_data = bist_active ? {BITS{bist_data}} : write_data;

  // Register the functional port at the pin edge
  logic                    enable_q;
  logic                    write_enable_q;
  logic                    read_enable_q;
  logic [ADDRESS_BITS-1:0] address_q;
  logic [BITS-1:0]         write_data_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q <= 1'b0;
      address_q <= '0;
      write_data_q <= '0;
    end else begin
      enable_q <= port_enable;
      write_enable_q <= port_enable & port_write;
      read_enable_q <= port_enable & port_read;
      address_q <= port_address;
      write_data_q <= port_data;
    end
  end

  // Register the BIST port at the pin edge
  logic bist_enable_next;

  assign bist_enable_next = bist_active & bist_enable & ~bist_port;

  logic                    bist_active_q;
  logic                    bist_enable_q;
  logic                    bist_memory_enable_q;
  logic                    bist_write_enable_q;
  logic                    bist_read_enable_q;
  logic [ADDRESS_BITS-1:0] bist_address_q;
  logic                    bist_data_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_active_q <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_memory_enable_q <= 1'b0;
      bist_write_enable_q <= 1'b0;
      bist_read_enable_q <= 1'b0;
      bist_address_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      bist_enable_q <= bist_enable_next;
      bist_memory_enable_q <= bist_port_request;
      bist_write_enable_q <= bist_port_request & bist_write;
      bist_read_enable_q <= bist_port_request & bist_read;
      bist_address_q <= bist_address[ADDRESS_BITS-1:0];
      bist_data_q <= bist_data;
    end
  end

  // Hold both ports idle in scan mode
  logic macro_enable;
  logic macro_bist_enable;

  assign macro_enable = enable_q & ~scan_mode;
  assign macro_bist_enable = bist_memory_enable_q & ~scan_mode;

  // Gate the macro clock
  // The clock runs through a whole BIST run, so that the macro sees idle edges on both sides of an A_BIST_EN
  // change even if it samples that pin on the clock.
  logic clock_enable;
  logic macro_clock;

  assign clock_enable = enable_q | bist_memory_enable_q | bist_active_q;

  gme_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (scan_mode),
    .gated_clock (macro_clock)
  );

  // Instantiate the macro
  logic [BITS-1:0] macro_read_data;

  if (WORDS == 512 && BITS == 32) begin : g_macro
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (macro_clock),
      .A_MEN       (macro_enable),
      .A_WEN       (write_enable_q),
      .A_REN       (read_enable_q),
      .A_ADDR      (address_q),
      .A_DIN       (write_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (macro_clock),
      .A_BIST_EN   (bist_enable_q),
      .A_BIST_MEN  (macro_bist_enable),
      .A_BIST_WEN  (bist_write_enable_q),
      .A_BIST_REN  (bist_read_enable_q),
      .A_BIST_ADDR (bist_address_q),
      .A_BIST_DIN  ({BITS{bist_data_q}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 48) begin : g_macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
      .A_CLK       (macro_clock),
      .A_MEN       (macro_enable),
      .A_WEN       (write_enable_q),
      .A_REN       (read_enable_q),
      .A_ADDR      (address_q),
      .A_DIN       (write_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (macro_clock),
      .A_BIST_EN   (bist_enable_q),
      .A_BIST_MEN  (macro_bist_enable),
      .A_BIST_WEN  (bist_write_enable_q),
      .A_BIST_REN  (bist_read_enable_q),
      .A_BIST_ADDR (bist_address_q),
      .A_BIST_DIN  ({BITS{bist_data_q}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (macro_clock),
      .A_MEN       (macro_enable),
      .A_WEN       (write_enable_q),
      .A_REN       (read_enable_q),
      .A_ADDR      (address_q),
      .A_DIN       (write_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (macro_clock),
      .A_BIST_EN   (bist_enable_q),
      .A_BIST_MEN  (macro_bist_enable),
      .A_BIST_WEN  (bist_write_enable_q),
      .A_BIST_REN  (bist_read_enable_q),
      .A_BIST_ADDR (bist_address_q),
      .A_BIST_DIN  ({BITS{bist_data_q}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (macro_clock),
      .A_MEN       (macro_enable),
      .A_WEN       (write_enable_q),
      .A_REN       (read_enable_q),
      .A_ADDR      (address_q),
      .A_DIN       (write_data_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_read_data),
      .A_BM        ({BITS{1'b1}}),
      .A_BIST_CLK  (macro_clock),
      .A_BIST_EN   (bist_enable_q),
      .A_BIST_MEN  (macro_bist_enable),
      .A_BIST_WEN  (bist_write_enable_q),
      .A_BIST_REN  (bist_read_enable_q),
      .A_BIST_ADDR (bist_address_q),
      .A_BIST_DIN  ({BITS{bist_data_q}}),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // Register the read data in the cycle it leaves the macro
  logic            read_pending_q;
  logic [BITS-1:0] read_data_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_enable_q | bist_read_enable_q;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data_q <= '0;
    end else if (read_pending_q) begin
      read_data_q <= macro_read_data;
    end
  end

  assign read_data = read_data_q;

  // Delay the check to the read data register
  logic                    bist_check_q;
  logic                    bist_check_pending_q;
  logic                    bist_compare_q;
  logic                    bist_expect_pending_q;
  logic                    bist_expect_q;
  logic [ADDRESS_BITS-1:0] bist_address_pending_q;
  logic [ADDRESS_BITS-1:0] bist_compare_address_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_check_q <= 1'b0;
      bist_check_pending_q <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_expect_pending_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_address_pending_q <= '0;
      bist_compare_address_q <= '0;
    end else begin
      bist_check_q <= bist_request & bist_read;
      bist_check_pending_q <= bist_check_q;
      bist_compare_q <= bist_check_pending_q;
      bist_expect_pending_q <= bist_data_q;
      bist_expect_q <= bist_expect_pending_q;
      bist_address_pending_q <= address_q;
      bist_compare_address_q <= bist_address_pending_q;
    end
  end

  // Compare and keep the first failing address
  logic bist_mismatch;
  logic bist_fail_q;
  logic [ADDRESS_BITS-1:0] bist_fail_address_q;

  assign bist_mismatch = |(read_data_q ^ {BITS{bist_expect_q}});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail_q <= 1'b0;
      bist_fail_address_q <= '0;
    end else if (bist_clear) begin
      bist_fail_q <= 1'b0;
      bist_fail_address_q <= '0;
    end else if (bist_compare_q && bist_mismatch) begin
      bist_fail_q <= 1'b1;
      if (!bist_fail_q) begin
        bist_fail_address_q <= bist_compare_address_q;
      end
    end
  end

  assign bist_fail = bist_fail_q;
  assign bist_fail_address = 9'(bist_fail_address_q);

  // Check the idle rule around A_BIST_EN changes
  // The check looks one cycle ahead at the inputs of the pin-edge registers, so that it needs no past values.
  logic macro_idle;
  logic macro_idle_next;

  assign macro_idle = ~macro_enable & ~macro_bist_enable;
  assign macro_idle_next = scan_mode | (~port_enable & ~bist_port_request);

  assert property (@(posedge clock) disable iff (!reset_n)
    (bist_enable_next == bist_enable_q) || (macro_idle && macro_idle_next));

endmodule
