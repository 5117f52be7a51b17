// TAP bench: directed instruction and data register scans, then random TMS against a reference model.
module tb_tap;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        start_toggle;
  logic        abort_toggle;
  logic        tap_reset;
  logic        status_done = 1'b0;
  logic        status_refused = 1'b0;
  logic        status_running = 1'b0;
  logic        status_quiesced = 1'b0;
  logic [33:0] status_fail = '0;

  tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .start_toggle    (start_toggle),
    .abort_toggle    (abort_toggle),
    .tap_reset       (tap_reset),
    .status_done     (status_done),
    .status_refused  (status_refused),
    .status_running  (status_running),
    .status_quiesced (status_quiesced),
    .status_fail     (status_fail)
  );

  `include "tap_driver.svh"

  // TDO EDGE
  // TDO may change only just after a falling edge of TCK, or while trst_n is low.
  int tdo_bad_changes = 0;

  always @(tdo) begin
    if (trst_n === 1'b1 && tck !== 1'b0) begin
      tdo_bad_changes++;
    end
  end

  // DIRECTED
  localparam logic [31:0] IDCODE_VALUE = 32'h1564_C0DF;

  task automatic test_directed();
    logic [63:0] data;
    logic [3:0]  captured;
    logic        start_before;
    logic        abort_before;

    // Reset with no TCK at all.
    #5;
    trst_n = 1'b0;
    #5;
    check(tap_reset === 1'b1, "tap_reset high while trst_n is low");
    check(tdo === 1'b0, "TDO low while trst_n is low");
    check(start_toggle === 1'b0 && abort_toggle === 1'b0, "toggles cleared by trst_n");
    trst_n = 1'b1;
    #5;
    check(tap_reset === 1'b1, "tap_reset stays high in Test-Logic-Reset");

    // IDCODE is selected by the reset.
    tck_step(1'b0);
    tck_step(1'b0);
    check(tap_reset === 1'b0, "tap_reset low one TCK after leaving Test-Logic-Reset");
    shift_dr(40, 64'h00000000_AB_00000000, data);
    check(data[31:0] === IDCODE_VALUE, $sformatf("IDCODE after trst_n reads %h", data[31:0]));
    check(data[39:32] === 8'h00, "IDCODE register is 32 bits long");

    // Capture-IR loads 0001.
    shift_ir(4'hF, captured);
    check(captured === 4'b0001, $sformatf("IR captures %b", captured));

    // BYPASS: one bit, captures 0.
    shift_dr(9, 64'h0FF, data);
    check(data[8:0] === 9'b111111110, $sformatf("BYPASS shifts %b", data[8:0]));

    // Every unused code behaves as BYPASS.
    for (int code = 0; code < 16; code++) begin
      if (code != 1 && code != 8 && code != 9) begin
        load_ir(4'(code));
        shift_dr(6, 64'h2D, data);
        check(data[5:0] === 6'b011010, $sformatf("code %h shifts %b as BYPASS", code, data[5:0]));
      end
    end

    // Five TMS ones reset the instruction to IDCODE.
    load_ir(4'hF);
    tap_reset_by_tms();
    shift_dr(32, 64'h0, data);
    check(data[31:0] === IDCODE_VALUE, "IDCODE after a reset by TMS");

    // IDCODE read in two parts through Pause-DR.
    tck_step(1'b1);
    tck_step(1'b0);
    tck_step(1'b0);
    data = '0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      tck_cycle(bit_index == 11, 1'b0, data[bit_index]);
    end
    tck_step(1'b0);
    tck_step(1'b0);
    tck_step(1'b1);
    tck_step(1'b0);
    for (int bit_index = 12; bit_index < 32; bit_index++) begin
      tck_cycle(bit_index == 31, 1'b0, data[bit_index]);
    end
    tck_step(1'b1);
    tck_step(1'b0);
    check(data[31:0] === IDCODE_VALUE, $sformatf("IDCODE through Pause-DR reads %h", data[31:0]));

    // MBIST_CTRL: two bits; start and abort toggle at Update-DR, abort wins over start.
    load_ir(4'h8);
    shift_dr(5, 64'h1F, data);
    check(data[4:0] === 5'b11100, $sformatf("MBIST_CTRL is two bits and captures 0, shifted %b", data[4:0]));
    start_before = start_toggle;
    abort_before = abort_toggle;
    shift_dr(2, 64'b01, data);
    check(start_toggle !== start_before && abort_toggle === abort_before, "start alone flips the start toggle");
    start_before = start_toggle;
    shift_dr(2, 64'b10, data);
    check(start_toggle === start_before && abort_toggle !== abort_before, "abort alone flips the abort toggle");
    abort_before = abort_toggle;
    shift_dr(2, 64'b11, data);
    check(start_toggle === start_before && abort_toggle !== abort_before, "abort with start flips only the abort toggle");
    abort_before = abort_toggle;
    shift_dr(2, 64'b00, data);
    check(start_toggle === start_before && abort_toggle === abort_before, "an empty update flips nothing");

    // Through Pause-DR and Exit2-DR the request waits for Update-DR.
    load_ir(4'h8);
    start_before = start_toggle;
    tck_step(1'b1);
    tck_step(1'b0);
    tck_step(1'b0);
    tck_cycle(1'b0, 1'b1, data[0]);
    tck_cycle(1'b1, 1'b0, data[1]);
    tck_step(1'b0);
    check(start_toggle === start_before, "no toggle before Update-DR");
    tck_step(1'b1);
    tck_step(1'b1);
    tck_step(1'b0);
    check(start_toggle !== start_before, "the toggle flips at Update-DR");

    // MBIST_STATUS: 38 bits; fail bits only while done is high.
    status_done = 1'b1;
    status_refused = 1'b0;
    status_running = 1'b0;
    status_quiesced = 1'b1;
    status_fail = 34'h2_1234_5678;
    repeat (3) tck_step(1'b0);
    load_ir(4'h9);
    shift_dr(40, 64'h0, data);
    check(data[37:0] === {34'h2_1234_5678, 4'b1001}, $sformatf("MBIST_STATUS reads %h with done", data[37:0]));
    check(data[39:38] === 2'b00, "MBIST_STATUS is 38 bits long");
    status_done = 1'b0;
    status_refused = 1'b1;
    status_running = 1'b1;
    status_quiesced = 1'b0;
    repeat (3) tck_step(1'b0);
    shift_dr(38, 64'h0, data);
    check(data[37:0] === {34'h0, 4'b0110}, $sformatf("MBIST_STATUS reads %h without done", data[37:0]));

    // trst_n in the middle of a scan.
    load_ir(4'h9);
    tck_step(1'b1);
    tck_step(1'b0);
    tck_step(1'b0);
    tck_step(1'b0);
    #3;
    trst_n = 1'b0;
    #1;
    check(tdo === 1'b0, "TDO cleared at once by trst_n");
    check(tap_reset === 1'b1, "tap_reset raised at once by trst_n");
    check(start_toggle === 1'b0 && abort_toggle === 1'b0, "toggles cleared at once by trst_n");
    #20;
    trst_n = 1'b1;
    tck_step(1'b0);
    shift_dr(32, 64'h0, data);
    check(data[31:0] === IDCODE_VALUE, "IDCODE after trst_n in the middle of a scan");
  endtask

  // REFERENCE MODEL
  typedef enum int {
    M_RESET, M_IDLE, M_SEL_DR, M_CAP_DR, M_SH_DR, M_EX1_DR, M_PAU_DR, M_EX2_DR, M_UPD_DR,
    M_SEL_IR, M_CAP_IR, M_SH_IR, M_EX1_IR, M_PAU_IR, M_EX2_IR, M_UPD_IR
  } model_state_t;

  model_state_t model_state;
  logic [3:0]   model_ir;
  logic [3:0]   model_ir_shift;
  logic [63:0]  model_dr;
  logic         model_start;
  logic         model_abort;
  logic         model_reset;
  int           state_visits [16];

  function automatic model_state_t model_next(input model_state_t from, input logic tms_value);
    model_state_t table_zero [16] = '{M_IDLE, M_IDLE, M_CAP_DR, M_SH_DR, M_SH_DR, M_PAU_DR, M_PAU_DR,
      M_SH_DR, M_IDLE, M_CAP_IR, M_SH_IR, M_SH_IR, M_PAU_IR, M_PAU_IR, M_SH_IR, M_IDLE};
    model_state_t table_one [16] = '{M_RESET, M_SEL_DR, M_SEL_IR, M_EX1_DR, M_EX1_DR, M_UPD_DR, M_EX2_DR,
      M_UPD_DR, M_SEL_DR, M_RESET, M_EX1_IR, M_EX1_IR, M_UPD_IR, M_EX2_IR, M_UPD_IR, M_SEL_DR};
    return tms_value ? table_one[from] : table_zero[from];
  endfunction

  function automatic int model_length(input logic [3:0] code);
    case (code)
      4'h1: return 32;
      4'h8: return 2;
      4'h9: return 38;
      default: return 1;
    endcase
  endfunction

  function automatic logic [63:0] model_capture(input logic [3:0] code);
    case (code)
      4'h1: return 64'(IDCODE_VALUE);
      4'h9: return 64'({status_fail & {34{status_done}}, status_quiesced, status_running, status_refused, status_done});
      default: return 64'h0;
    endcase
  endfunction

  task automatic model_trst();
    model_state = M_RESET;
    model_ir = 4'h1;
    model_start = 1'b0;
    model_abort = 1'b0;
    model_reset = 1'b1;
  endtask

  // Advances the model by one rising edge and returns the TDO that the tester should see there.
  task automatic model_edge(input logic tms_value, input logic tdi_value, output logic expected_tdo);
    model_state_t next;
    int           length;
    expected_tdo = model_state == M_SH_DR ? model_dr[0] : model_state == M_SH_IR ? model_ir_shift[0] : 1'b0;
    next = model_next(model_state, tms_value);
    length = model_length(model_ir);
    case (model_state)
      M_CAP_IR: model_ir_shift = 4'b0001;
      M_SH_IR:  model_ir_shift = {tdi_value, model_ir_shift[3:1]};
      M_UPD_IR: model_ir = model_ir_shift;
      M_CAP_DR: model_dr = model_capture(model_ir);
      M_SH_DR:  model_dr = (model_dr >> 1) | (64'(tdi_value) << (length - 1));
      M_UPD_DR: begin
        if (model_ir == 4'h8) begin
          model_abort = model_abort ^ model_dr[1];
          model_start = model_start ^ (model_dr[0] & ~model_dr[1]);
        end
      end
      default: ;
    endcase
    if (next == M_RESET) begin
      model_ir = 4'h1;
    end
    model_reset = next == M_RESET || model_state == M_RESET;
    model_state = next;
    state_visits[int'(next)]++;
  endtask

  task automatic test_random(input int cycles, input int phase);
    logic tms_value;
    logic tdi_value;
    logic seen_tdo;
    logic expected_tdo;
    int   tdo_errors = 0;
    int   toggle_errors = 0;
    int   reset_errors = 0;
    int   stay_bias;

    // Status is steady for the whole phase, as the synchronizer needs.
    status_done = phase % 2 == 0;
    status_refused = 1'($urandom);
    status_running = 1'($urandom);
    status_quiesced = 1'($urandom);
    status_fail = {2'($urandom), 32'($urandom)};
    trst_n = 1'b0;
    #3;
    trst_n = 1'b1;
    model_trst();
    repeat (3) begin
      tck_cycle(1'b1, 1'b0, seen_tdo);
      model_edge(1'b1, 1'b0, expected_tdo);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Long stays in shift and pause states now and then, so long registers are walked through.
      stay_bias = (cycle / 64) % 3 == 0 ? 12 : 50;
      tms_value = ($urandom % 100) < stay_bias;
      tdi_value = 1'($urandom);
      tck_cycle(tms_value, tdi_value, seen_tdo);
      model_edge(tms_value, tdi_value, expected_tdo);
      if (seen_tdo !== expected_tdo) begin
        tdo_errors++;
      end
      #1;
      if (start_toggle !== model_start || abort_toggle !== model_abort) begin
        toggle_errors++;
      end
      if (tap_reset !== model_reset) begin
        reset_errors++;
      end

      // An occasional trst_n at an odd moment.
      if ($urandom % 500 == 0) begin
        #2.3;
        trst_n = 1'b0;
        #1.1;
        trst_n = 1'b1;
        model_trst();
        #1;
        if (tap_reset !== 1'b1 || tdo !== 1'b0) begin
          reset_errors++;
        end
      end
    end
    check(tdo_errors == 0, $sformatf("random phase %0d: %0d TDO samples differ from the model", phase, tdo_errors));
    check(toggle_errors == 0, $sformatf("random phase %0d: %0d toggle mismatches", phase, toggle_errors));
    check(reset_errors == 0, $sformatf("random phase %0d: %0d tap_reset mismatches", phase, reset_errors));
  endtask

  initial begin
    int unvisited;
    test_directed();
    for (int phase = 0; phase < 4; phase++) begin
      test_random(4000, phase);
    end
    unvisited = 0;
    for (int state = 0; state < 16; state++) begin
      if (state_visits[state] == 0) begin
        unvisited++;
      end
    end
    check(unvisited == 0, $sformatf("%0d controller states never visited by the random phases", unvisited));
    check(tdo_bad_changes == 0, $sformatf("TDO changed %0d times away from a falling edge", tdo_bad_changes));
    $display("tb_tap: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_tap failed");
    end
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "tb_tap watchdog");
  end

endmodule
