// JTAG test access port

module gme_tap (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  output logic         scan_mode,
  output logic         bist_run,
  output logic         bist_port,
  input  logic         bist_done,
  input  logic [12:0]  bist_fail,
  input  logic [116:0] bist_fail_address
);

  import gme_pkg::TAP_IDCODE;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CONTROL = 4'b0010;
  localparam logic [3:0] BIST_STATUS = 4'b0011;
  localparam logic [3:0] TEST_MODE = 4'b0100;

  // Step the controller
  // Keep the state encoding and name, because the flow finds these registers by name to leave them off the chains.
  (* fsm_encoding = "none" *) state_t state_q;
  state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Shift and update the instruction
  logic [3:0] instruction_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      instruction_shift_q <= 4'b0001;
    end else begin
      case (state_q)
        CAPTURE_IR: instruction_shift_q <= 4'b0001;
        SHIFT_IR:   instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
        default:    ;
      endcase
    end
  end

  // IEEE 1149.1 latches the instruction on the falling edge of tck in Update-IR, and resets it to IDCODE on the
  // falling edge in Test-Logic-Reset.
  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      instruction_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= instruction_shift_q;
    end
  end

  // Synchronize the BIST done flag
  logic done;

  gme_sync u_done_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (bist_done),
    .data_out (done)
  );

  // Capture and shift the selected data register
  // One shift register serves every data register, with TDI entering at the length of the selected one.
  // The BIST results are captured only behind the synchronized done, while the core holds them stable.
  logic [1:0]   bist_control_q;
  logic [0:0]   test_mode_q;
  logic [130:0] data_shift_q;
  logic [130:0] data_capture;
  logic [130:0] data_shifted;

  always_comb begin
    case (instruction_q)
      IDCODE:       data_capture = {99'd0, TAP_IDCODE};
      BIST_CONTROL: data_capture = {129'd0, bist_control_q};
      BIST_STATUS:  data_capture = {bist_fail_address & {117{done}}, bist_fail & {13{done}}, done};
      TEST_MODE:    data_capture = {130'd0, test_mode_q};
      default:      data_capture = 131'd0;
    endcase
  end

  always_comb begin
    case (instruction_q)
      IDCODE:       data_shifted = {99'd0, tdi, data_shift_q[31:1]};
      BIST_CONTROL: data_shifted = {129'd0, tdi, data_shift_q[1]};
      BIST_STATUS:  data_shifted = {tdi, data_shift_q[130:1]};
      default:      data_shifted = {130'd0, tdi};
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      data_shift_q <= data_capture;
    end else if (state_q == SHIFT_DR) begin
      data_shift_q <= data_shifted;
    end
  end

  // Update the control and test-mode registers
  // They take the shifted value on the falling edge of tck in Update-DR and clear on the falling edge in
  // Test-Logic-Reset, as IEEE 1149.1 places the update and the reset of a data register's parallel output.
  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_control_q <= 2'b00;
      test_mode_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      bist_control_q <= 2'b00;
      test_mode_q <= 1'b0;
    end else if (state_q == UPDATE_DR) begin
      if (instruction_q == BIST_CONTROL) begin
        bist_control_q <= data_shift_q[1:0];
      end
      if (instruction_q == TEST_MODE) begin
        test_mode_q <= data_shift_q[0:0];
      end
    end
  end

  assign scan_mode = test_mode_q[0];
  assign bist_run = bist_control_q[0];
  assign bist_port = bist_control_q[1];

  // Drive TDO on the falling edge
  logic tdo_q;
  logic tdo_en_q;

  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q <= (state_q == SHIFT_IR) ? instruction_shift_q[0] : data_shift_q[0];
      tdo_en_q <= (state_q == SHIFT_IR) || (state_q == SHIFT_DR);
    end
  end

  assign tdo = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
