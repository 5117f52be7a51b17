// IEEE 1149.1 test access port with the identification and BIST data registers.
module tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        start_toggle,     // to mbist_ctrl, flips at Update-DR of a start
  output logic        abort_toggle,     // to mbist_ctrl, flips at Update-DR of an abort
  output logic        tap_reset,        // to mbist_ctrl, high in Test-Logic-Reset
  input  logic        status_done,      // from mbist_ctrl on core_clk
  input  logic        status_refused,   // from mbist_ctrl on core_clk
  input  logic        status_running,   // from mbist_ctrl on core_clk
  input  logic        status_quiesced,  // from mbist_ctrl on core_clk
  input  logic [33:0] status_fail       // from mbist_ctrl on core_clk, steady while done is high
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IDCODE = 4'h1;
  localparam logic [3:0]  MBIST_CTRL = 4'h8;
  localparam logic [3:0]  MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1564_C0DF;
  localparam int          DR_W = 38;

  tap_state_t      state_q;
  tap_state_t      next_state;
  logic [3:0]      ir_q;
  logic [3:0]      ir_shift_q;
  logic [DR_W-1:0] dr_shift_q;
  logic [DR_W-1:0] dr_capture;
  logic [DR_W-1:0] dr_shifted;
  logic            tdo_q;
  logic            start_toggle_q;
  logic            abort_toggle_q;
  logic            reset_q;
  logic [3:0]      status_sync;
  logic            done_sync;

  // CONTROLLER
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= next_state;
    end
  end

  // The core sees the reset for one tck more than the controller is in it, so a short trst_n
  // pulse still reaches the core's synchronizer.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      reset_q <= 1'b1;
    end else begin
      reset_q <= next_state == TEST_LOGIC_RESET || state_q == TEST_LOGIC_RESET;
    end
  end

  assign tap_reset = reset_q;

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IDCODE;
    end else if (next_state == TEST_LOGIC_RESET) begin
      ir_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // STATUS CROSSING
  // The fail bits change only on the core edge that sets done, so they are read only while the
  // synchronized done is high, and read as 0 otherwise.
  sync_2ff #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (tck),
    .d   ({status_quiesced, status_running, status_refused, status_done}),
    .q   (status_sync)
  );

  assign done_sync = status_sync[0];

  // DATA REGISTERS
  always_comb begin
    case (ir_q)
      IDCODE:       dr_capture = DR_W'(IDCODE_VALUE);
      MBIST_CTRL:   dr_capture = '0;
      MBIST_STATUS: dr_capture = {status_fail & {34{done_sync}}, status_sync};
      default:      dr_capture = '0;
    endcase
  end

  // Each register shifts in at its own length; BYPASS and unused codes have one bit.
  always_comb begin
    dr_shifted = {1'b0, dr_shift_q[DR_W-1:1]};
    case (ir_q)
      IDCODE:       dr_shifted[31] = tdi;
      MBIST_CTRL:   dr_shifted[1] = tdi;
      MBIST_STATUS: dr_shifted[DR_W-1] = tdi;
      default:      dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck) begin
    if (state_q == CAPTURE_DR) begin
      dr_shift_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_shift_q <= dr_shifted;
    end
  end

  // BIST REQUESTS
  // An abort with start set in the same update aborts only.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_toggle_q <= 1'b0;
      abort_toggle_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == MBIST_CTRL) begin
      start_toggle_q <= start_toggle_q ^ (dr_shift_q[0] && !dr_shift_q[1]);
      abort_toggle_q <= abort_toggle_q ^ dr_shift_q[1];
    end
  end

  assign start_toggle = start_toggle_q;
  assign abort_toggle = abort_toggle_q;

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_shift_q[0];
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
