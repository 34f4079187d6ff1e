// Memory BIST controller

module gme_mbist (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       bist_run,
  input  logic       bist_port_select,
  output logic       done,
  output logic       bist_lock,
  output logic       bist_active,
  output logic       bist_port,
  output logic       bist_enable,
  output logic       bist_access,
  output logic       bist_write,
  output logic       bist_read,
  output logic [8:0] bist_address,
  output logic       bist_data,
  output logic       bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    START,
    RAISE,
    MARCH,
    LOWER,
    DRAIN,
    FINISH
  } state_t;

  // Synchronize the run bit
  logic run;
  logic run_previous_q;
  logic start;

  gme_sync u_run_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (bist_run),
    .data_out (run)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run_previous_q <= 1'b0;
    end else begin
      run_previous_q <= run;
    end
  end

  assign start = run & ~run_previous_q;

  // Decode the current march operation
  // Elements 0 and 5 have one operation per address, the others a read then a write.
  logic [2:0] element_q;
  logic       phase_q;
  logic [8:0] address_q;
  logic       element_down;
  logic       element_single;
  logic       operation_read;
  logic       operation_data;
  logic       last_operation;
  logic       last_address;

  assign element_down = (element_q == 3'd3) || (element_q == 3'd4);
  assign element_single = (element_q == 3'd0) || (element_q == 3'd5);
  assign operation_read = (element_q != 3'd0) && !phase_q;
  assign operation_data = operation_read ? (element_q == 3'd2) || (element_q == 3'd4)
                                         : (element_q == 3'd1) || (element_q == 3'd3);
  assign last_operation = element_single || phase_q;
  assign last_address = element_down ? (address_q == 9'd0) : (address_q == 9'd511);

  // Step through the run
  state_t state_q;
  logic   active_q;
  logic   enable_q;
  logic   access_q;
  logic   clear_q;
  logic   done_q;
  logic   lock_q;
  logic   port_q;
  logic   aborted_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      active_q <= 1'b0;
      enable_q <= 1'b0;
      access_q <= 1'b0;
      clear_q <= 1'b0;
      done_q <= 1'b0;
      lock_q <= 1'b0;
      port_q <= 1'b0;
      aborted_q <= 1'b0;
      element_q <= 3'd0;
      phase_q <= 1'b0;
      address_q <= 9'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= START;
            active_q <= 1'b1;
            clear_q <= 1'b1;
            done_q <= 1'b0;
            lock_q <= 1'b1;
            port_q <= bist_port_select;
            aborted_q <= 1'b0;
          end
        end

        START: begin
          clear_q <= 1'b0;
          if (!run) begin
            state_q <= LOWER;
            aborted_q <= 1'b1;
          end else begin
            state_q <= RAISE;
            enable_q <= ~port_q;
          end
        end

        RAISE: begin
          if (!run) begin
            state_q <= LOWER;
            aborted_q <= 1'b1;
          end else begin
            state_q <= MARCH;
            access_q <= 1'b1;
            element_q <= 3'd0;
            phase_q <= 1'b0;
            address_q <= 9'd0;
          end
        end

        MARCH: begin
          if (!run) begin
            state_q <= LOWER;
            access_q <= 1'b0;
            aborted_q <= 1'b1;
          end else if (!last_operation) begin
            phase_q <= 1'b1;
          end else if (!last_address) begin
            phase_q <= 1'b0;
            address_q <= element_down ? address_q - 9'd1 : address_q + 9'd1;
          end else if (element_q != 3'd5) begin
            phase_q <= 1'b0;
            element_q <= element_q + 3'd1;
            address_q <= (element_q == 3'd2) || (element_q == 3'd3) ? 9'd511 : 9'd0;
          end else begin
            state_q <= LOWER;
            access_q <= 1'b0;
          end
        end

        // Keep both ports idle on each side of the A_BIST_EN change
        LOWER: begin
          state_q <= DRAIN;
          enable_q <= 1'b0;
        end

        DRAIN: begin
          state_q <= FINISH;
        end

        FINISH: begin
          state_q <= IDLE;
          active_q <= 1'b0;
          done_q <= ~aborted_q;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Drive the BIST bus
  assign bist_active = active_q;
  assign bist_port = port_q;
  assign bist_enable = enable_q;
  assign bist_access = access_q;
  assign bist_write = access_q & ~operation_read;
  assign bist_read = access_q & operation_read;
  assign bist_address = address_q;
  assign bist_data = operation_data;
  assign bist_clear = clear_q;
  assign done = done_q;
  assign bist_lock = lock_q;

endmodule
