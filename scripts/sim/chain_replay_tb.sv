// Chain definition replay testbench

module chain_replay_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int PRINT_LIMIT = 10;
  localparam real TAP_PERIOD_NS = 50.0;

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
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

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

  // Chain records
  int chain_length [PORTS];
  int chain_input [PORTS];
  int chain_output [PORTS];
  logic chain_inversions [PORTS];

  // Results
  int compared [PORTS];
  int wrong [PORTS];
  int elements_compared [PORTS];
  int elements_wrong [PORTS];
  bit element_failed [MAX_LENGTH * PORTS];
  int printed = 0;
  int failures = 0;
  int failing_chains = 0;

  // Patterns
  bit scramble [PORTS][MAX_LENGTH];
  int position_bits;
  int chain_bits;

  // Bit of a position in a pass
  // Pass 0 is a pseudo-random stream per chain. Each later pass inverts it where one bit of the element's code
  // (chain, then position) is set, so that no two elements see the same sequence and any swap shows.
  function automatic logic pattern_bit(int pass, int chain, int position);
    int code;
    code = (chain << position_bits) | position;
    if (position < 0)
      return scan_in[chain_input[chain]];
    if (pass == 0)
      return scramble[chain][position];
    return scramble[chain][position] ^ code[pass - 1];
  endfunction

  // Compare one element
  task automatic compare(int element, int chain, int position, bit lockup, logic polarity, string name, int pass,
                         logic state);
    logic expected;
    string kind;
    expected = pattern_bit(pass, chain, position) ^ polarity;
    kind = "flop";
    if (lockup)
      kind = "lockup";
    compared[chain]++;
    if (pass == 0)
      elements_compared[chain]++;
    if (state !== expected) begin
      wrong[chain]++;
      if (!element_failed[element]) begin
        element_failed[element] = 1'b1;
        elements_wrong[chain]++;
        if (printed < PRINT_LIMIT)
          $display("chain_replay: chain %0d position %0d %s %s holds %b in pass %0d, expected %b",
                   chain, position, kind, name, state, pass, expected);
        printed++;
      end
    end
  endtask

  // Definition's set-up and elements
  `include "chain_replay_elements.svh"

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

  // Present the bits of one shift cycle
  // After LONGEST cycles, position k holds the bit presented in cycle LONGEST - 1 - k, so a shorter chain lets
  // its first bits out at scan_out and ends with the same positions filled.
  task automatic present(int pass, int cycle);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain_input[chain]] = pattern_bit(pass, chain, LONGEST - 1 - cycle);
  endtask

  initial begin
    logic [31:0] captured;
    logic [31:0] test_mode_value;
    bit [15:0] lfsr;
    logic expected;
    int passes;

    // Read the chain records
    load_chains();
    if (CHAINS > PORTS || LONGEST > MAX_LENGTH || ELEMENTS > MAX_LENGTH * PORTS) begin
      $display("chain_replay: FAIL %0d chains of up to %0d flops do not fit the testbench", CHAINS, LONGEST);
      $finish;
    end
    $display("chain_replay: %0d chains, %0d elements from %s", CHAINS, ELEMENTS, DEFINITION);

    // Seed one stream per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ 16'((chain + 1) * 16'h1F3B);
      if (lfsr == 0)
        lfsr = 16'h0001;
      for (int position = 0; position < MAX_LENGTH; position++) begin
        scramble[chain][position] = lfsr[0];
        lfsr = lfsr[0] ? (lfsr >> 1) ^ 16'hB400 : lfsr >> 1;
      end
    end
    position_bits = $clog2(LONGEST);
    chain_bits = $clog2(CHAINS);
    passes = 1 + position_bits + chain_bits;

    // Step 1: test_clk low, resets low, functional clocks stopped
    drive_scan_clock(1'b0);
    drive_scan_enable(1'b0);
    repeat (4) @(negedge tck);

    // Step 2: reset the TAP
    trst_n = 1'b1;
    tms = 1'b0;
    @(negedge tck);

    // Steps 3 and 4: load TEST_MODE and set the scan mode bit
    $display("chain_replay: loading instruction %b and setting bit %0d of TEST_MODE", TEST_MODE_CODE[INSTRUCTION_LENGTH-1:0],
             SCAN_MODE_BIT);
    tap_scan(1'b1, INSTRUCTION_LENGTH, TEST_MODE_CODE, captured);
    if (captured[1:0] !== 2'b01) begin
      $display("chain_replay: FAIL instruction register captured %b", captured[INSTRUCTION_LENGTH-1:0]);
      failures++;
    end
    test_mode_value = 32'h1 << SCAN_MODE_BIT;
    tap_scan(1'b0, TEST_MODE_LENGTH, test_mode_value, captured);
    tap_scan(1'b0, TEST_MODE_LENGTH, test_mode_value, captured);
    if (captured[SCAN_MODE_BIT] !== 1'b1) begin
      $display("chain_replay: FAIL TEST_MODE bit %0d reads back %b", SCAN_MODE_BIT, captured[SCAN_MODE_BIT]);
      failures++;
    end

    // Step 5: hold the ports that the definition lists
    hold_ports();
    #(SCAN_PERIOD_NS);

    // Step 6: shift each pass and stop with test_clk low
    drive_scan_enable(1'b1);
    #(SCAN_PERIOD_NS);
    $display("chain_replay: %0d passes of %0d cycles on a %0.1f ns scan clock, inputs change %0.1f ns after the edge",
             passes, LONGEST, SCAN_PERIOD_NS, INPUT_CHANGE_NS);
    for (int pass = 0; pass < passes; pass++) begin
      present(pass, 0);
      #(SCAN_PERIOD_NS / 2.0);
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        drive_scan_clock(1'b1);
        if (INPUT_CHANGE_NS < SCAN_PERIOD_NS / 2.0) begin
          #(INPUT_CHANGE_NS);
          if (cycle + 1 < LONGEST)
            present(pass, cycle + 1);
          #(SCAN_PERIOD_NS / 2.0 - INPUT_CHANGE_NS);
          drive_scan_clock(1'b0);
          #(SCAN_PERIOD_NS / 2.0);
        end else begin
          #(SCAN_PERIOD_NS / 2.0);
          drive_scan_clock(1'b0);
          #(INPUT_CHANGE_NS - SCAN_PERIOD_NS / 2.0);
          if (cycle + 1 < LONGEST)
            present(pass, cycle + 1);
          #(SCAN_PERIOD_NS - INPUT_CHANGE_NS);
        end
      end

      // Compare every listed element and each scan output
      compare_elements(pass);
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected = pattern_bit(pass, chain, chain_length[chain] - 1) ^ chain_inversions[chain];
        compared[chain]++;
        if (scan_out[chain_output[chain]] !== expected) begin
          wrong[chain]++;
          if (printed < PRINT_LIMIT)
            $display("chain_replay: chain %0d scan_out[%0d] is %b in pass %0d, expected %b",
                     chain, chain_output[chain], scan_out[chain_output[chain]], pass, expected);
          printed++;
        end
      end
      $display("chain_replay: pass %0d of %0d compared", pass + 1, passes);
    end
    drive_scan_enable(1'b0);

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain_replay: chain %2d %0d elements compared, %0d wrong, %0d bits compared, %0d wrong", chain,
               elements_compared[chain], elements_wrong[chain], compared[chain], wrong[chain]);
      if (wrong[chain] != 0)
        failing_chains++;
    end

    if (failing_chains != 0 || failures != 0) begin
      $display("chain_replay: mismatches in %0d of %0d chains, %0d set-up steps failed, %0d of %0d mismatches printed",
               failing_chains, CHAINS, failures, printed < PRINT_LIMIT ? printed : PRINT_LIMIT, printed);
      $display("chain_replay: FAIL");
    end else begin
      $display("chain_replay: PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(TAP_PERIOD_NS * 200 + SCAN_PERIOD_NS * 20 * MAX_LENGTH);
    $display("chain_replay: watchdog expired");
    $display("chain_replay: FAIL");
    $finish;
  end

endmodule
