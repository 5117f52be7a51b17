module mbist_tb;

  localparam int          CHAINS = vqc_pkg::SCAN_CHAINS;
  localparam realtime     CORE_PERIOD = 1.0;      // 1 GHz
  localparam realtime     TCK_HALF = 10.0;        // 50 MHz
  localparam realtime     TCK_OFFSET = 3.7;       // off the core clock's grid
  localparam int          CYCLE_LIMIT = 20000;
  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE = 32'h1564_C0DF;

  logic              clk;
  logic              rst_n;
  logic              cfg_rst_n;
  logic              cfg_clk_en;
  logic [CHAINS-1:0] scan_out;
  logic              enq_ready;
  logic              crd_ready;
  logic              rsp_valid;
  logic              rm_rd_valid;
  logic              rm_rdata_ready;
  logic              rm_wr_valid;
  logic              tck;
  logic              trst_n;
  logic              tms;
  logic              tdi;
  logic              tdo;

  longint            cycle;
  int                errors;
  string             expect_macro;
  logic [33:0]       expected_fail;

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      clk = ~clk;
    end
  end

  initial begin
    tck = 1'b0;
    #(TCK_OFFSET);
    forever begin
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
      #(TCK_HALF);
    end
  end

  // The AXI clock gate opens on every other core edge.
  initial begin
    cycle = 0;
    cfg_clk_en = 1'b0;
    forever begin
      @(posedge clk);
      cycle++;
      #(CORE_PERIOD / 4);
      cfg_clk_en = ~cfg_clk_en;
    end
  end

  // Port widths are not checked where the netlist is connected, so a netlist of other RTL
  // stops here.
  initial begin
    if ($bits(dut.scan_out) != CHAINS)
      $fatal(1, "MBIST FAIL: the netlist has %0d scan chains, the RTL %0d", $bits(dut.scan_out), CHAINS);
  end

  vqc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_clk_en     (cfg_clk_en),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .enq_valid      (1'b0),
    .enq_ready      (enq_ready),
    .enq_data       (64'd0),
    .crd_valid      (1'b0),
    .crd_ready      (crd_ready),
    .crd_data       (64'd0),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (1'b1),
    .rsp_data       (),
    .rm_rd_valid    (rm_rd_valid),
    .rm_rd_ready    (1'b1),
    .rm_rd_addr     (),
    .rm_rd_tag      (),
    .rm_rdata_valid (1'b0),
    .rm_rdata_ready (rm_rdata_ready),
    .rm_rdata       (64'd0),
    .rm_rdata_tag   (7'd0),
    .rm_wr_valid    (rm_wr_valid),
    .rm_wr_ready    (1'b1),
    .rm_wr_addr     (),
    .rm_wr_data     (),
    .cfg_awvalid    (1'b0),
    .cfg_awready    (),
    .cfg_awaddr     (12'd0),
    .cfg_wvalid     (1'b0),
    .cfg_wready     (),
    .cfg_wdata      (32'd0),
    .cfg_wstrb      (4'd0),
    .cfg_bvalid     (),
    .cfg_bready     (1'b1),
    .cfg_bresp      (),
    .cfg_arvalid    (1'b0),
    .cfg_arready    (),
    .cfg_araddr     (12'd0),
    .cfg_rvalid     (),
    .cfg_rready     (1'b1),
    .cfg_rdata      (),
    .cfg_rresp      (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo)
  );

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // MACRO NAMES
  // Fail bit 4 + n of MBIST_STATUS belongs to macro n: each slice's four tag ways and four state
  // macros in turn, then the top's two buffers.
  function automatic string macro_name(int index);
    string halves[4] = '{"u_state.u_pair0_low", "u_state.u_pair0_high", "u_state.u_pair1_low", "u_state.u_pair1_high"};
    if (index == 32)
      return "u_recport.u_return_buffer";
    if (index == 33)
      return "u_recport.u_writeback_buffer";
    if (index % 8 < 4)
      return $sformatf("u_slice%0d.u_tag.u_way%0d", index / 8, index % 8);
    return $sformatf("u_slice%0d.%s", index / 8, halves[index % 8 - 4]);
  endfunction

  // TAP
  // TMS and TDI change on the falling edge of TCK, and TDO is taken on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction);
    logic       ignored;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++)
      tap_step(index == 3, instruction[index], captured[index]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
  endtask

  // Ends in Run-Test/Idle; the update happens on the rising edge before the last step.
  task automatic tap_shift_dr(input int width, input logic [63:0] value, output logic [63:0] captured);
    logic ignored;
    captured = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int index = 0; index < width; index++)
      tap_step(index == width - 1, value[index], captured[index]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic read_status(output logic [37:0] status);
    logic [63:0] value;
    tap_shift_ir(IR_MBIST_STATUS);
    tap_shift_dr(38, 64'd0, value);
    status = value[37:0];
  endtask

  // PORT WATCH
  // The update ports close from the start until BIST exits, and the record port stays quiet.
  longint start_cycle;
  longint closed_cycle;
  longint open_cycle;
  logic   watching;

  initial begin
    watching = 1'b0;
    closed_cycle = -1;
    open_cycle = -1;
  end

  always @(posedge clk) begin
    if (watching) begin
      if (closed_cycle < 0 && enq_ready === 1'b0)
        closed_cycle = cycle;
      if (closed_cycle >= 0 && open_cycle < 0 && enq_ready === 1'b1)
        open_cycle = cycle;
      if (rm_rd_valid !== 1'b0 || rm_wr_valid !== 1'b0)
        fail($sformatf("record port not quiet during BIST: rd_valid %b wr_valid %b", rm_rd_valid, rm_wr_valid));
    end
  end

  // RUN
  initial begin
    logic [63:0] value;
    logic [37:0] status;
    logic        ignored;
    int          polls;
    int          stuck_index;
    string       failing;

    errors = 0;
    expected_fail = '0;
    if ($value$plusargs("expect_fail=%s", expect_macro)) begin
      stuck_index = -1;
      for (int index = 0; index < 34; index++)
        if (macro_name(index) == expect_macro)
          stuck_index = index;
      if (stuck_index < 0)
        $fatal(1, "MBIST FAIL: +expect_fail=%s names no macro", expect_macro);
      expected_fail[stuck_index] = 1'b1;
    end

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    repeat (20)
      @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    // identification
    repeat (5)
      tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_shift_ir(IR_IDCODE);
    tap_shift_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE read %08h", value[31:0]));

    read_status(status);
    if (status[3:0] !== 4'b1000)
      fail($sformatf("MBIST_STATUS %010h before the start: expected quiesced, idle", status));
    if (enq_ready !== 1'b1)
      fail($sformatf("enq_ready %b before the start", enq_ready));

    // start
    tap_shift_ir(IR_MBIST_CTRL);
    watching = 1'b1;
    tap_shift_dr(2, 64'd1, value);
    start_cycle = cycle;

    // Status is read until done, for at most the cycle limit after the start.
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[0] !== 1'b1 && cycle - start_cycle < CYCLE_LIMIT);
    watching = 1'b0;

    $display("FIGURE bist_closed_cycles %0d", open_cycle - closed_cycle);
    $display("FIGURE bist_start_to_open_cycles %0d", open_cycle - start_cycle);
    $display("FIGURE bist_status_reads %0d", polls);
    if (status[0] !== 1'b1)
      fail($sformatf("BIST not done %0d cycles after the start: MBIST_STATUS %010h", cycle - start_cycle, status));
    if (closed_cycle < 0 || open_cycle < 0)
      fail($sformatf("update port never closed and reopened (closed at %0d, open at %0d)", closed_cycle, open_cycle));
    else if (open_cycle - start_cycle > CYCLE_LIMIT)
      fail($sformatf("ports reopened %0d cycles after the start", open_cycle - start_cycle));
    if (status[3:1] !== 3'b100)
      fail($sformatf("MBIST_STATUS %010h after BIST: expected quiesced, not refused, not running", status));

    // each macro
    for (int index = 0; index < 34; index++) begin
      logic bit_value;
      bit_value = status[4 + index];
      $display("macro %2d %s %s", index, macro_name(index),
               bit_value === 1'b0 ? "pass" : bit_value === 1'b1 ? "FAIL" : "unknown");
      if (bit_value !== expected_fail[index])
        fail($sformatf("%s: fail bit %b, expected %b", macro_name(index), bit_value, expected_fail[index]));
    end

    failing = "";
    for (int index = 0; index < 34; index++)
      if (status[4 + index] === 1'b1)
        failing = {failing, " ", macro_name(index)};
    if (errors == 0)
      $display("MBIST PASS: done, ports reopened %0d cycles after the start, 34 macros read back, failing:%s%s",
               open_cycle - start_cycle, failing == "" ? " none" : failing, expected_fail == '0 ? "" : " as expected");
    else
      $error("MBIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
