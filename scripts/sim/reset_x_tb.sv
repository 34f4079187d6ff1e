// Four-state reset testbench

module reset_x_tb;
  timeunit 1ns;
  timeprecision 10ps;

  localparam real CORE_PERIOD_NS = 8.47;
  localparam real FABRIC_PERIOD_NS = 10.0;
  localparam real TAP_PERIOD_NS = 50.0;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int PRINT_LIMIT = 10;
  localparam logic [3:0] IR_IDCODE = 4'b0001;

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

  // Identifiers of the release under test
  // They are given as eight hex digits, +idcode=10C4E001 +ahb_id=474D4501, and anything else reads as unknown.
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
  logic [31:0] ahb_id;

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

  // Unknown outputs
  // Sampling starts once every reset has been asserted for two cycles of its clock.
  bit checking = 1'b0;
  int unknowns = 0;
  int samples = 0;

  task automatic sample(string name, logic [31:0] value, bit enabled);
    if (!checking || !enabled)
      return;
    samples++;
    if ((^value) === 1'bx) begin
      unknowns++;
      if (unknowns <= PRINT_LIMIT)
        $display("reset_x: %s is %b at %0.2f ns", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    sample("vec_ready", {31'b0, vec_ready}, 1'b1);
    sample("seed_valid", {31'b0, seed_valid}, 1'b1);
    sample("seed_data", seed_data, seed_valid === 1'b1);
  end

  always @(negedge hclk) begin
    sample("hreadyout", {31'b0, hreadyout}, 1'b1);
    sample("hresp", {31'b0, hresp}, 1'b1);
  end

  always @(posedge tck) begin
    sample("tdo_en", {31'b0, tdo_en}, 1'b1);
    sample("tdo", {31'b0, tdo}, tdo_en === 1'b1);
  end

  // TAP master: TMS and TDI change at the falling edge, TDO is taken at the rising edge
  task automatic tap_step(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_scan(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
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

  // AHB read of one word, address phase then data phase
  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    data = hrdata;
  endtask

  int failures = 0;
  int ready_cycle = -1;

  initial begin
    logic [31:0] captured;

    // Take the expected identifiers
    idcode = identifier("idcode=%s");
    ahb_id = identifier("ahb_id=%s");
    if ($isunknown({idcode, ahb_id})) begin
      $display("reset_x: FAIL give the identifiers as eight hex digits, +idcode=HHHHHHHH +ahb_id=HHHHHHHH");
      $fatal(1);
    end
    $display("reset_x: expecting IDCODE %h and AHB ID %h", idcode, ahb_id);

    // Assert every reset and let each act
    #2.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    $display("reset_x: resets asserted");
    repeat (2) @(posedge tck);
    checking = 1'b1;
    repeat (2) @(negedge tck);

    // Release away from the rising edges
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fork
      begin
        ready_cycle = 0;
        while (vec_ready !== 1'b1) begin
          @(negedge core_clk);
          ready_cycle++;
        end
      end
    join_none
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    $display("reset_x: resets released at %0.2f ns", $realtime);

    // Read IDCODE through the TAP, so that tdo is enabled
    tap_scan(1'b1, 4, {28'h0, IR_IDCODE}, captured);
    tap_scan(1'b0, 32, 32'h0, captured);
    if (captured !== idcode) begin
      $display("reset_x: FAIL IDCODE reads %h, expected %h", captured, idcode);
      failures++;
    end else begin
      $display("reset_x: IDCODE %h", captured);
    end

    // Read the AHB ID register
    ahb_read(12'h000, captured);
    if (captured !== ahb_id) begin
      $display("reset_x: FAIL AHB ID reads %h, expected %h", captured, ahb_id);
      failures++;
    end else begin
      $display("reset_x: AHB ID %h", captured);
    end

    // Run the core a while longer
    repeat (RUN_CORE_CYCLES) @(negedge core_clk);
    if (vec_ready === 1'b1)
      $display("reset_x: vec_ready high %0d core cycles after the core reset's release", ready_cycle);
    else
      $display("reset_x: vec_ready is %b %0d core cycles after the core reset's release", vec_ready, ready_cycle);

    if (unknowns != 0 || samples == 0) begin
      $display("reset_x: FAIL %0d of %0d output samples unknown", unknowns, samples);
      failures++;
    end else begin
      $display("reset_x: %0d output samples, none unknown", samples);
    end
    if (failures != 0) begin
      $display("reset_x: FAIL");
      $fatal(1);
    end
    $display("reset_x: PASS");
    $finish;
  end

endmodule
