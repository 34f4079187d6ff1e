// Memory BIST netlist testbench

module mbist_netlist_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam real CORE_PERIOD_NS = 8.47;
  localparam real FABRIC_PERIOD_NS = 10.0;
  localparam real TAP_PERIOD_NS = 50.0;
  localparam int MACROS = 13;
  localparam int RUN_CYCLES = 5127;
  localparam int STATUS_BITS = 131;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;

  // Macros in the order of BIST_STATUS
  string names [MACROS] = '{"u_field0_bank0", "u_field0_bank1", "u_field0_bank2", "u_field0_bank3",
                            "u_field1_bank0", "u_field1_bank1", "u_field1_bank2", "u_field1_bank3",
                            "u_histogram0", "u_histogram1", "u_candidate0", "u_candidate1", "u_hypothesis"};
  int words [MACROS] = '{512, 512, 512, 512, 512, 512, 512, 512, 256, 256, 256, 256, 256};

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        vec_valid = 1'b0;
  logic        vec_ready;
  logic [31:0] vec_data = '0;
  logic        seed_valid;
  logic        seed_ready = 1'b1;
  logic [31:0] seed_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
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
    .hready(hreadyout),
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

  // IDCODE of the release under test
  // It is given as eight hex digits, +idcode=10C4E001, and anything else reads as unknown.
  function automatic logic [31:0] identifier(input string format);
    string text;
    byte digit;
    logic [31:0] value;
    if (!$value$plusargs(format, text) || text.len() != 8)
      return 'x;
    for (int i = 0; i < 8; i++) begin
      digit = text[i];
      if (!((digit >= "0" && digit <= "9") || (digit >= "a" && digit <= "f") || (digit >= "A" && digit <= "F")))
        return 'x;
    end
    if ($sscanf(text, "%h", value) != 1)
      return 'x;
    return value;
  endfunction

  logic [31:0] idcode;

  // Clocks, each with its own phase
  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(FABRIC_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    #3.1;
    forever #(TAP_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Macro pins
  logic [MACROS-1:0] bist_enable;
  logic [MACROS-1:0] bist_clock;
  logic [MACROS-1:0] bist_memory_enable;
  logic [MACROS-1:0] functional_clock;
  logic [MACROS-1:0] functional_memory_enable;

  assign bist_enable[0] = dut.\u_memories.u_field0_bank0.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[0] = dut.\u_memories.u_field0_bank0.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[0] = dut.\u_memories.u_field0_bank0.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[0] = dut.\u_memories.u_field0_bank0.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[0] = dut.\u_memories.u_field0_bank0.g_macro.u_macro .A_MEN;

  assign bist_enable[1] = dut.\u_memories.u_field0_bank1.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[1] = dut.\u_memories.u_field0_bank1.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[1] = dut.\u_memories.u_field0_bank1.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[1] = dut.\u_memories.u_field0_bank1.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[1] = dut.\u_memories.u_field0_bank1.g_macro.u_macro .A_MEN;

  assign bist_enable[2] = dut.\u_memories.u_field0_bank2.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[2] = dut.\u_memories.u_field0_bank2.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[2] = dut.\u_memories.u_field0_bank2.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[2] = dut.\u_memories.u_field0_bank2.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[2] = dut.\u_memories.u_field0_bank2.g_macro.u_macro .A_MEN;

  assign bist_enable[3] = dut.\u_memories.u_field0_bank3.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[3] = dut.\u_memories.u_field0_bank3.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[3] = dut.\u_memories.u_field0_bank3.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[3] = dut.\u_memories.u_field0_bank3.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[3] = dut.\u_memories.u_field0_bank3.g_macro.u_macro .A_MEN;

  assign bist_enable[4] = dut.\u_memories.u_field1_bank0.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[4] = dut.\u_memories.u_field1_bank0.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[4] = dut.\u_memories.u_field1_bank0.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[4] = dut.\u_memories.u_field1_bank0.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[4] = dut.\u_memories.u_field1_bank0.g_macro.u_macro .A_MEN;

  assign bist_enable[5] = dut.\u_memories.u_field1_bank1.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[5] = dut.\u_memories.u_field1_bank1.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[5] = dut.\u_memories.u_field1_bank1.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[5] = dut.\u_memories.u_field1_bank1.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[5] = dut.\u_memories.u_field1_bank1.g_macro.u_macro .A_MEN;

  assign bist_enable[6] = dut.\u_memories.u_field1_bank2.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[6] = dut.\u_memories.u_field1_bank2.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[6] = dut.\u_memories.u_field1_bank2.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[6] = dut.\u_memories.u_field1_bank2.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[6] = dut.\u_memories.u_field1_bank2.g_macro.u_macro .A_MEN;

  assign bist_enable[7] = dut.\u_memories.u_field1_bank3.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[7] = dut.\u_memories.u_field1_bank3.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[7] = dut.\u_memories.u_field1_bank3.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[7] = dut.\u_memories.u_field1_bank3.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[7] = dut.\u_memories.u_field1_bank3.g_macro.u_macro .A_MEN;

  assign bist_enable[8] = dut.\u_memories.u_histogram0.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[8] = dut.\u_memories.u_histogram0.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[8] = dut.\u_memories.u_histogram0.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[8] = dut.\u_memories.u_histogram0.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[8] = dut.\u_memories.u_histogram0.g_macro.u_macro .A_MEN;

  assign bist_enable[9] = dut.\u_memories.u_histogram1.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[9] = dut.\u_memories.u_histogram1.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[9] = dut.\u_memories.u_histogram1.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[9] = dut.\u_memories.u_histogram1.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[9] = dut.\u_memories.u_histogram1.g_macro.u_macro .A_MEN;

  assign bist_enable[10] = dut.\u_memories.u_candidate0.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[10] = dut.\u_memories.u_candidate0.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[10] = dut.\u_memories.u_candidate0.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[10] = dut.\u_memories.u_candidate0.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[10] = dut.\u_memories.u_candidate0.g_macro.u_macro .A_MEN;

  assign bist_enable[11] = dut.\u_memories.u_candidate1.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[11] = dut.\u_memories.u_candidate1.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[11] = dut.\u_memories.u_candidate1.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[11] = dut.\u_memories.u_candidate1.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[11] = dut.\u_memories.u_candidate1.g_macro.u_macro .A_MEN;

  assign bist_enable[12] = dut.\u_memories.u_hypothesis.g_macro.u_macro .A_BIST_EN;
  assign bist_clock[12] = dut.\u_memories.u_hypothesis.g_macro.u_macro .A_BIST_CLK;
  assign bist_memory_enable[12] = dut.\u_memories.u_hypothesis.g_macro.u_macro .A_BIST_MEN;
  assign functional_clock[12] = dut.\u_memories.u_hypothesis.g_macro.u_macro .A_CLK;
  assign functional_memory_enable[12] = dut.\u_memories.u_hypothesis.g_macro.u_macro .A_MEN;

  // Count accesses on each macro's two pin sets
  bit counting = 1'b0;
  int bist_accesses [MACROS];
  int functional_accesses [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_count
    always @(posedge bist_clock[m])
      if (counting && bist_enable[m] === 1'b1 && bist_memory_enable[m] === 1'b1)
        bist_accesses[m]++;

    always @(posedge functional_clock[m])
      if (counting && bist_enable[m] === 1'b0 && functional_memory_enable[m] === 1'b1)
        functional_accesses[m]++;
  end

  // Time the run between the two crossings
  // The run bit is taken where it enters the core synchronizer and done where it leaves the core, so the count
  // does not depend on the TAP clock.
  int core_edge = 0;
  int run_edge = -1;
  int done_edge = -1;

  always @(posedge core_clk) begin
    core_edge++;
    if (counting && run_edge < 0 && dut.bist_run === 1'b1)
      run_edge = core_edge;
  end

  always @(posedge dut.bist_done)
    if (counting && done_edge < 0)
      done_edge = core_edge;

  // TAP master: TMS and TDI change at the falling edge, TDO is taken at the rising edge
  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_scan(bit instruction, int length, logic [159:0] data_in, output logic [159:0] data_out);
    logic out_bit;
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

  task automatic tap_data(logic [3:0] code, int length, logic [159:0] data_in, output logic [159:0] data_out);
    logic [159:0] captured;
    tap_scan(1'b1, 4, {156'h0, code}, captured);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  // Expected fault
  string expect_instance = "";
  int expect_address = 0;
  int expect_macro = -1;
  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("mbist_netlist: FAIL %s", text);
  endtask

  // One run on one port, then the status
  task automatic bist_run_on(bit port);
    string port_name;
    logic [159:0] captured;
    logic [STATUS_BITS-1:0] status;
    int wanted_accesses;
    int wanted_address;
    bit wanted_fail;
    int length;
    port_name = port ? "functional port" : "BIST port";

    // Start the run
    for (int m = 0; m < MACROS; m++) begin
      bist_accesses[m] = 0;
      functional_accesses[m] = 0;
    end
    run_edge = -1;
    done_edge = -1;
    tap_data(IR_BIST_CONTROL, 2, {158'h0, port, 1'b0}, captured);
    counting = 1'b1;
    tap_scan(1'b0, 2, {158'h0, port, 1'b1}, captured);
    $display("mbist_netlist: %s run started at %0.1f ns", port_name, $realtime);

    // Wait for done, with a limit of twice the specified length
    fork
      wait (done_edge >= 0);
      repeat (2 * RUN_CYCLES) @(posedge core_clk);
    join_any
    disable fork;
    counting = 1'b0;
    repeat (4) @(posedge tck);

    // Read the status
    tap_data(IR_BIST_STATUS, STATUS_BITS, '0, captured);
    status = captured[STATUS_BITS-1:0];
    tap_data(IR_BIST_CONTROL, 2, {158'h0, port, 1'b0}, captured);

    // Report the run
    if (run_edge < 0 || done_edge < 0) begin
      fail($sformatf("%s run: run bit at core edge %0d, done at core edge %0d", port_name, run_edge, done_edge));
      length = -1;
    end else begin
      length = done_edge - run_edge;
      $display("mbist_netlist: %s run: run bit at core edge %0d, done at core edge %0d, %0d core cycles",
               port_name, run_edge, done_edge, length);
      if (length != RUN_CYCLES)
        fail($sformatf("%s run took %0d core cycles, specified %0d", port_name, length, RUN_CYCLES));
    end
    $display("mbist_netlist: %s status: done %b, fail flags %b", port_name, status[0], status[13:1]);
    if (status[0] !== 1'b1)
      fail($sformatf("%s status: done %b", port_name, status[0]));

    // Report each macro
    for (int m = 0; m < MACROS; m++) begin
      wanted_accesses = 10 * words[m];
      wanted_fail = m == expect_macro;
      wanted_address = m == expect_macro ? expect_address : 0;
      $display({"mbist_netlist: %s macro %0d %s: fail %b, first failing address %0d, ",
                "%0d accesses on the BIST pins, %0d on the functional pins"},
               port_name, m, names[m], status[1 + m], status[14 + 9 * m +: 9], bist_accesses[m],
               functional_accesses[m]);
      if (status[1 + m] !== wanted_fail)
        fail($sformatf("%s macro %0d %s: fail %b, expected %b", port_name, m, names[m], status[1 + m], wanted_fail));
      if (status[14 + 9 * m +: 9] !== wanted_address[8:0])
        fail($sformatf("%s macro %0d %s: first failing address %0d, expected %0d", port_name, m, names[m],
                       status[14 + 9 * m +: 9], wanted_address));
      if ((port ? functional_accesses[m] : bist_accesses[m]) != wanted_accesses ||
          (port ? bist_accesses[m] : functional_accesses[m]) != 0)
        fail($sformatf({"%s macro %0d %s: %0d accesses on the BIST pins and %0d on the functional pins, ",
                        "expected %0d on the %s pins only"},
                       port_name, m, names[m], bist_accesses[m], functional_accesses[m], wanted_accesses,
                       port ? "functional" : "BIST"));
    end
  endtask

  initial begin
    logic [159:0] captured;
    string netlist;

    if (!$value$plusargs("netlist=%s", netlist))
      netlist = "unnamed";
    $display("mbist_netlist: netlist %s", netlist);

    // Take the expected IDCODE
    idcode = identifier("idcode=%s");
    if ($isunknown(idcode)) begin
      $display("mbist_netlist: FAIL give the IDCODE as eight hex digits, +idcode=HHHHHHHH");
      $fatal(1);
    end
    $display("mbist_netlist: expecting IDCODE %h", idcode);

    // Find the expected fault
    if ($value$plusargs("expect_fault=%s", expect_instance)) begin
      if (!$value$plusargs("expect_address=%d", expect_address))
        fail("+expect_fault needs +expect_address");
      for (int m = 0; m < MACROS; m++)
        if (names[m] == expect_instance)
          expect_macro = m;
      if (expect_macro < 0)
        fail($sformatf("no macro named %s", expect_instance));
      $display("mbist_netlist: expecting a fault in %s (macro %0d) at address %0d", expect_instance, expect_macro,
               expect_address);
    end else begin
      $display("mbist_netlist: expecting no fault");
    end

    // Assert every reset, then release each away from its clock's rising edge
    #2.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;

    // Let the histogram clear finish, then check the TAP
    repeat (320) @(negedge core_clk);
    if (vec_ready !== 1'b1)
      fail($sformatf("vec_ready is %b after the core reset", vec_ready));
    tap_data(IR_IDCODE, 32, '0, captured);
    if (captured[31:0] !== idcode)
      fail($sformatf("IDCODE reads %h, expected %h", captured[31:0], idcode));
    else
      $display("mbist_netlist: IDCODE %h", captured[31:0]);

    // Run on the BIST port, then on the functional port
    bist_run_on(1'b0);
    bist_run_on(1'b1);

    if (failures != 0) begin
      $display("mbist_netlist: FAIL, %0d failures", failures);
      $fatal(1);
    end
    $display("mbist_netlist: PASS");
    $finish;
  end

endmodule
