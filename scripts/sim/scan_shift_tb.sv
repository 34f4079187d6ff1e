// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int MARGIN = 16;
  localparam int WALK_SPACING = 4;
  localparam int PRINT_LIMIT = 5;
  localparam real TAP_PERIOD_NS = 50.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam logic [3:0] IR_TEST_MODE = 4'b0100;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        vec_valid = 1'b0;
  logic        vec_ready;
  logic [31:0] vec_data = '0;
  logic        seed_valid;
  logic        seed_ready = 1'b0;
  logic [31:0] seed_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        test_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gme dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_data(seed_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .test_clk(test_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // TAP clock
  initial begin
    forever #(TAP_PERIOD_NS / 2.0) tck = ~tck;
  end

  // TAP master: TMS and TDI change at the falling edge, TDO is taken at the rising edge
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // Shift a register from Run-Test/Idle and return to it
  task automatic tap_scan(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit out_bit;
    data_out = '0;
    tap_step(1'b1, 1'b0, out_bit);
    if (instruction)
      tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_step(1'b1, 1'b0, out_bit);
    tap_step(1'b0, 1'b0, out_bit);
  endtask

  // Expected lengths from the chain definition
  logic [15:0] lengths [CHAINS];
  string lengths_file;
  int longest = 0;

  // Shifted streams
  bit stimulus [CHAINS][];
  bit response [CHAINS][];

  // Walking bit's input cycle
  function automatic int walk_cycle(int chain, int flush);
    return flush + WALK_SPACING * chain;
  endfunction

  int failures = 0;

  initial begin
    logic [31:0] captured;
    int flush;
    int walk_end;
    int cycles;
    bit [15:0] lfsr;

    // Read the definition's lengths
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_shift: FAIL no +lengths file");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lengths[chain] = 'x;
    $readmemh(lengths_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[chain]) || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL no usable length for chain %0d in %s", chain, lengths_file);
        $fatal(1);
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    $display("scan_shift: definition gives lengths up to %0d", longest);

    // Build each chain's stream: flush, walking bit, alternating bits, pseudo-random bits
    // The walking bit enters each chain in a different cycle, so a scan_out wired to the wrong chain shows.
    flush = longest + MARGIN;
    walk_end = walk_cycle(CHAINS, flush) + MARGIN;
    cycles = walk_end + 4 * longest + 2 * MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stimulus[chain] = new[cycles];
      response[chain] = new[cycles];
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3B);
      for (int t = 0; t < cycles; t++) begin
        if (t < walk_end) begin
          stimulus[chain][t] = (t == walk_cycle(chain, flush));
        end else if (t < walk_end + longest) begin
          stimulus[chain][t] = t[0];
        end else if (t < walk_end + 2 * longest) begin
          stimulus[chain][t] = t[1];
        end else begin
          stimulus[chain][t] = lfsr[0];
          lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hB400 : lfsr >> 1;
        end
      end
    end

    // Reset every domain with the functional clocks stopped
    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    @(negedge tck);

    // Set the TEST_MODE bit through the TAP and read it back
    $display("scan_shift: setting TEST_MODE through the TAP");
    tap_scan(1'b1, 4, {28'h0, IR_TEST_MODE}, captured);
    if (captured[3:0] !== 4'b0001) begin
      $display("scan_shift: FAIL instruction register captured %b, expected 0001", captured[3:0]);
      failures++;
    end
    tap_scan(1'b0, 1, 32'h1, captured);
    tap_scan(1'b0, 1, 32'h1, captured);
    if (captured[0] !== 1'b1) begin
      $display("scan_shift: FAIL TEST_MODE reads back %b after writing 1", captured[0]);
      failures++;
    end

    // Release the core and fabric resets, which follow their ports in scan mode
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #(SCAN_PERIOD_NS);

    // Shift every chain at once
    $display("scan_shift: shifting %0d cycles on test_clk with scan_en high", cycles);
    scan_en = 1'b1;
    #(SCAN_PERIOD_NS);
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stimulus[chain][t];
      #(SCAN_PERIOD_NS / 2.0);
      for (int chain = 0; chain < CHAINS; chain++)
        response[chain][t] = (scan_out[chain] === 1'b1);
      if ($isunknown(scan_out) && t >= flush)
        $display("scan_shift: scan_out is %b in cycle %0d", scan_out, t);
      test_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      test_clk = 1'b0;
      if (t % 500 == 0)
        $display("scan_shift: cycle %0d of %0d", t, cycles);
    end

    // Measure each length by the walking bit and compare every bit with the stream that went in
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int measured = -1;
      automatic int mismatches = 0;
      automatic int compared = 0;
      automatic int length = lengths[chain];
      for (int t = flush; t < walk_end + longest; t++) begin
        if (response[chain][t]) begin
          measured = t - walk_cycle(chain, flush);
          break;
        end
      end
      for (int t = flush; t < cycles; t++) begin
        automatic bit expected = stimulus[chain][t - length];
        compared++;
        if (response[chain][t] != expected) begin
          mismatches++;
          if (mismatches <= PRINT_LIMIT)
            $display("scan_shift: chain %2d cycle %0d: scan_out %b, expected %b (bit %0d of the stream)",
                     chain, t, response[chain][t], expected, t - length);
        end
      end
      if (measured != length || mismatches != 0) begin
        failures++;
        $display("scan_shift: chain %2d FAIL measured length %0d, definition %0d, %0d of %0d bits wrong",
                 chain, measured, length, mismatches, compared);
      end else begin
        $display("scan_shift: chain %2d length %0d, %0d bits compared", chain, measured, compared);
      end
    end

    if (failures != 0) begin
      $display("scan_shift: FAIL (%0d chains or steps failed)", failures);
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(SCAN_PERIOD_NS * 20 * MAX_LENGTH);
    $display("scan_shift: FAIL watchdog expired");
    $fatal(1);
  end

endmodule
