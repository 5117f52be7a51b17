// BIST bench: start, refusal, abort, resets and results of all 34 macros, driven through the TAP.
module tb_mbist;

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

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic quiesced = 1'b0;

  always #0.5 clk = ~clk;

  // DESIGN
  logic             start_toggle;
  logic             abort_toggle;
  logic             tap_reset;
  logic             status_done;
  logic             status_refused;
  logic             status_running;
  logic             status_quiesced;
  logic [33:0]      status_fail;
  logic             bist_busy;
  logic             bist_exit;
  logic             bist_sel;
  logic             bist_start;
  logic             bist_abort;
  logic [3:0]       bist_done;
  logic [3:0][7:0]  bist_fail;
  logic             buffer_done;
  logic [1:0]       buffer_fail;
  logic             buffer_bist_ren;
  logic             buffer_bist_wen;
  logic [6:0]       buffer_bist_addr;
  logic [1:0]       buffer_bist_pattern;
  logic [63:0]      buffer_bist_wdata;
  logic [63:0]      return_buffer_rdata;
  logic [63:0]      writeback_buffer_rdata;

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

  mbist_ctrl u_mbist_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .tap_start_toggle       (start_toggle),
    .tap_abort_toggle       (abort_toggle),
    .tap_reset              (tap_reset),
    .status_done            (status_done),
    .status_refused         (status_refused),
    .status_running         (status_running),
    .status_quiesced        (status_quiesced),
    .status_fail            (status_fail),
    .quiesced               (quiesced),
    .bist_busy              (bist_busy),
    .bist_exit              (bist_exit),
    .bist_sel               (bist_sel),
    .bist_start             (bist_start),
    .bist_abort             (bist_abort),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .buffer_done            (buffer_done),
    .buffer_fail            (buffer_fail)
  );

  buffer_mbist u_buffer_bist (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .bist_start             (bist_start),
    .bist_abort             (bist_abort),
    .bist_done              (buffer_done),
    .bist_fail              (buffer_fail),
    .buffer_bist_ren        (buffer_bist_ren),
    .buffer_bist_wen        (buffer_bist_wen),
    .buffer_bist_addr       (buffer_bist_addr),
    .buffer_bist_pattern    (buffer_bist_pattern),
    .return_buffer_rdata    (return_buffer_rdata),
    .writeback_buffer_rdata (writeback_buffer_rdata)
  );

  bist_slice_harness u_slice0 (.clk(clk), .rst_n(rst_n), .bist_sel(bist_sel), .bist_start(bist_start), .bist_abort(bist_abort), .bist_done(bist_done[0]), .bist_fail(bist_fail[0]));
  bist_slice_harness u_slice1 (.clk(clk), .rst_n(rst_n), .bist_sel(bist_sel), .bist_start(bist_start), .bist_abort(bist_abort), .bist_done(bist_done[1]), .bist_fail(bist_fail[1]));
  bist_slice_harness u_slice2 (.clk(clk), .rst_n(rst_n), .bist_sel(bist_sel), .bist_start(bist_start), .bist_abort(bist_abort), .bist_done(bist_done[2]), .bist_fail(bist_fail[2]));
  bist_slice_harness u_slice3 (.clk(clk), .rst_n(rst_n), .bist_sel(bist_sel), .bist_start(bist_start), .bist_abort(bist_abort), .bist_done(bist_done[3]), .bist_fail(bist_fail[3]));

  // The record port core repeats the two pattern bits over the buffers' width.
  assign buffer_bist_wdata = {32{buffer_bist_pattern}};

  sram_state_128x64 u_return_buffer (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (1'b0),
    .raddr      ('0),
    .wen        (1'b0),
    .waddr      ('0),
    .wdata      ('0),
    .bist_ren   (buffer_bist_ren),
    .bist_raddr (buffer_bist_addr),
    .bist_wen   (buffer_bist_wen),
    .bist_waddr (buffer_bist_addr),
    .bist_wdata (buffer_bist_wdata),
    .rdata      (return_buffer_rdata)
  );

  sram_state_128x64 u_writeback_buffer (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (1'b0),
    .raddr      ('0),
    .wen        (1'b0),
    .waddr      ('0),
    .wdata      ('0),
    .bist_ren   (buffer_bist_ren),
    .bist_raddr (buffer_bist_addr),
    .bist_wen   (buffer_bist_wen),
    .bist_waddr (buffer_bist_addr),
    .bist_wdata (buffer_bist_wdata),
    .rdata      (writeback_buffer_rdata)
  );

  `include "tap_driver.svh"

  // MONITORS
  int  exits = 0;
  int  starts = 0;
  int  aborts = 0;
  int  run_cycles = 0;
  int  last_run_cycles = 0;
  int  protocol_errors = 0;
  bit  exit_previous = 1'b0;
  bit  sel_previous = 1'b0;
  bit  toggle_previous = 1'b0;
  int  request_cycles = -1;
  int  last_request_cycles = 0;

  always @(posedge clk) begin
    if (bist_exit) begin
      exits++;
    end
    if (bist_start) begin
      starts++;
    end
    if (bist_abort) begin
      aborts++;
    end
    if (bist_sel) begin
      run_cycles++;
    end
    if (sel_previous && !bist_sel && rst_n) begin
      last_run_cycles = run_cycles;
    end
    if (!sel_previous && bist_sel) begin
      run_cycles = 1;
    end

    // Core cycles from the start toggle leaving the TAP to the exit pulse.
    if (start_toggle !== toggle_previous) begin
      request_cycles = 0;
    end else if (request_cycles >= 0) begin
      request_cycles++;
    end
    if (bist_exit && request_cycles >= 0) begin
      last_request_cycles = request_cycles;
      request_cycles = -1;
    end
    toggle_previous = start_toggle;

    // The select is only ever high inside a busy window, and every exit is a single cycle.
    if (rst_n && bist_sel && !bist_busy) begin
      protocol_errors++;
    end
    if (rst_n && bist_exit && exit_previous) begin
      protocol_errors++;
    end
    exit_previous = bist_exit;
    sel_previous = bist_sel;
  end

  // TAP ACCESS
  typedef struct packed {
    logic [33:0] fail;
    logic        quiesced;
    logic        running;
    logic        refused;
    logic        done;
  } status_t;

  task automatic read_status(output status_t status);
    logic [63:0] data;
    load_ir(4'h9);
    shift_dr(38, 64'h0, data);
    status = data[37:0];
  endtask

  task automatic request(input logic start_bit, input logic abort_bit);
    logic [63:0] data;
    load_ir(4'h8);
    shift_dr(2, {62'h0, abort_bit, start_bit}, data);
  endtask

  // Polls the status until done or no longer running; returns the core cycles it took.
  task automatic wait_done(output status_t status, output int polls);
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status.done && polls < 20);
  endtask

  task automatic reset_all();
    trst_n = 1'b0;
    rst_n = 1'b0;
    #3;
    trst_n = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    tck_step(1'b1);
    tck_step(1'b0);
  endtask

  // SCENARIOS
  bit          fault_run;
  int          fault_status_bit;
  logic [33:0] expected_fail;

  task automatic full_run(input string name, output status_t status);
    int polls;
    int starts_before;
    int exits_before;
    starts_before = starts;
    exits_before = exits;
    request(1'b1, 1'b0);
    wait_done(status, polls);
    check(status.done === 1'b1, $sformatf("%s: done after %0d polls", name, polls));
    check(status.running === 1'b0, $sformatf("%s: not running once done", name));
    check(starts == starts_before + 1, $sformatf("%s: one start pulse, saw %0d", name, starts - starts_before));
    check(exits == exits_before + 1, $sformatf("%s: one exit pulse, saw %0d", name, exits - exits_before));
    check(bist_sel === 1'b0 && bist_busy === 1'b0, $sformatf("%s: select and busy low after the exit", name));
  endtask

  task automatic test_sequence();
    logic [63:0] data;
    status_t     status;
    status_t     held;
    int          exits_before;
    int          aborts_before;
    int          starts_before;

    reset_all();
    load_ir(4'h1);
    shift_dr(32, 64'h0, data);
    check(data[31:0] === 32'h1564_C0DF, $sformatf("IDCODE reads %h", data[31:0]));

    read_status(status);
    check(status[3:0] === 4'b0000, $sformatf("status after reset %b", status[3:0]));

    // Refused while not quiesced: only the refused bit changes.
    quiesced = 1'b0;
    starts_before = starts;
    request(1'b1, 1'b0);
    read_status(status);
    check(status.refused === 1'b1, "start refused while not quiesced");
    check(status.running === 1'b0 && status.done === 1'b0, "nothing runs after a refused start");
    check(starts == starts_before && bist_sel === 1'b0, "no start pulse and no select after a refusal");

    // A full run; it clears refused.
    quiesced = 1'b1;
    full_run("first run", status);
    check(status.refused === 1'b0, "an accepted start clears refused");
    check(status.quiesced === 1'b1, "quiesced reads 1");
    check(status.fail === expected_fail, $sformatf("first run fail bits %h, expected %h", status.fail, expected_fail));
    check(last_run_cycles > 0 && last_run_cycles < 5500, $sformatf("BIST select high for %0d cycles", last_run_cycles));
    $display("BIST run: select high for %0d core cycles, %0d cycles from the TAP update to the exit pulse", last_run_cycles, last_request_cycles);
    held = status;

    // Refused when done but not quiesced: done and the fail bits stay.
    quiesced = 1'b0;
    request(1'b1, 1'b0);
    read_status(status);
    check(status.refused === 1'b1 && status.done === 1'b1 && status.fail === held.fail,
          "a refused start after a run keeps done and the fail bits");
    quiesced = 1'b1;

    // A start while running is refused and the run goes on.
    exits_before = exits;
    request(1'b1, 1'b0);
    read_status(status);
    check(status.running === 1'b1 && status.done === 1'b0 && status.refused === 1'b0, "second run started");
    check(status.fail === '0, "fail bits read 0 while running");
    request(1'b1, 1'b0);
    read_status(status);
    check(status.refused === 1'b1 && status.running === 1'b1, "start while running is refused and the run goes on");
    wait_done(status, aborts_before);
    check(status.done === 1'b1 && status.fail === expected_fail, "second run finishes with the same result");
    check(exits == exits_before + 1, "second run exits once");

    if (!fault_run) begin
      // Abort through MBIST_CTRL.
      exits_before = exits;
      aborts_before = aborts;
      request(1'b1, 1'b0);
      repeat (200) @(posedge clk);
      check(bist_sel === 1'b1, "third run running");
      request(1'b0, 1'b1);
      read_status(status);
      check(status.running === 1'b0 && status.done === 1'b0, "abort stops the run with done low");
      check(exits == exits_before + 1 && aborts == aborts_before + 1, "abort gives one exit and one abort pulse");
      check(bist_done === 4'b0000, "slice engines show done low after an abort");
      repeat (6000) @(posedge clk);
      read_status(status);
      check(status.done === 1'b0 && status.running === 1'b0, "an aborted run never reports done");

      // Abort while the buffers' engine checks the second buffer.
      exits_before = exits;
      aborts_before = aborts;
      request(1'b1, 1'b0);
      repeat (3500) @(posedge clk);
      check(bist_sel === 1'b1 && bist_done === 4'b1111 && buffer_done === 1'b0, "run in the buffers' second pass");
      request(1'b0, 1'b1);
      read_status(status);
      check(status.running === 1'b0 && status.done === 1'b0, "abort in the second pass stops the run with done low");
      check(exits == exits_before + 1 && aborts == aborts_before + 1, "abort in the second pass gives one exit and one abort pulse");
      repeat (6000) @(posedge clk);
      read_status(status);
      check(status.done === 1'b0 && status.running === 1'b0 && buffer_done === 1'b0,
            "a run aborted in the second pass never reports done");

      // trst_n during a run.
      exits_before = exits;
      request(1'b1, 1'b0);
      repeat (300) @(posedge clk);
      check(bist_sel === 1'b1, "fourth run running");
      #7.3;
      trst_n = 1'b0;
      #40;
      trst_n = 1'b1;
      repeat (10) @(posedge clk);
      check(bist_sel === 1'b0 && exits == exits_before + 1, "trst_n aborts the run with one exit");
      tck_step(1'b0);
      shift_dr(32, 64'h0, data);
      check(data[31:0] === 32'h1564_C0DF, "IDCODE selected after trst_n");
      read_status(status);
      check(status.done === 1'b0 && status.running === 1'b0, "no done after a TAP reset");

      // Test-Logic-Reset by TMS during a run.
      exits_before = exits;
      request(1'b1, 1'b0);
      repeat (300) @(posedge clk);
      check(bist_sel === 1'b1, "fifth run running");
      tap_reset_by_tms();
      repeat (10) @(posedge clk);
      check(bist_sel === 1'b0 && exits == exits_before + 1, "Test-Logic-Reset aborts the run with one exit");

      // A start that meets trst_n on its way is dropped; no run may begin.
      starts_before = starts;
      load_ir(4'h8);
      tck_step(1'b1);
      tck_step(1'b0);
      tck_step(1'b0);
      tck_cycle(1'b0, 1'b1, data[0]);
      tck_cycle(1'b1, 1'b0, data[1]);
      tck_step(1'b1);
      tms = 1'b0;
      #TCK_HALF;
      tck = 1'b1;
      #1.5;
      trst_n = 1'b0;
      #5;
      trst_n = 1'b1;
      #(TCK_HALF - 6.5);
      tck = 1'b0;
      repeat (50) @(posedge clk);
      check(bist_busy === 1'b0 && starts == starts_before, "a start cut off by trst_n runs nothing");

      // Core reset during a run.
      tck_step(1'b0);
      request(1'b1, 1'b0);
      repeat (300) @(posedge clk);
      check(bist_sel === 1'b1, "sixth run running");
      @(negedge clk);
      rst_n = 1'b0;
      @(posedge clk);
      #0.1;
      check(bist_sel === 1'b0 && bist_busy === 1'b0, "core reset clears select and busy");
      repeat (4) @(posedge clk);
      rst_n = 1'b1;
      repeat (10) @(posedge clk);
      read_status(status);
      check(status[2:0] === 3'b000, "core reset clears done, refused and running");

      // A clean run after all of that.
      full_run("run after aborts and resets", status);
      check(status.fail === expected_fail, "run after aborts passes");
    end
  endtask

  initial begin
    string target;
    fault_run = $value$plusargs("fault_macro=%s", target);
    if (!$value$plusargs("fault_status_bit=%d", fault_status_bit)) begin
      fault_status_bit = -1;
    end
    expected_fail = '0;
    if (fault_status_bit >= 4) begin
      expected_fail[fault_status_bit - 4] = 1'b1;
    end
    test_sequence();
    check(protocol_errors == 0, $sformatf("%0d select or exit protocol errors", protocol_errors));
    $display("tb_mbist: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_mbist failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "tb_mbist watchdog");
  end

endmodule
