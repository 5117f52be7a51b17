// Wrapper bench: functional and BIST ports of both macro wrappers, and the same-edge read rule.
module tb_sram;

  logic        clk = 1'b0;
  logic        bist_sel;
  int          passed;
  int          failed;

  logic        tag_ce;
  logic        tag_we;
  logic [5:0]  tag_addr;
  logic [27:0] tag_wdata;
  logic        tag_bist_ce;
  logic        tag_bist_we;
  logic [5:0]  tag_bist_addr;
  logic [27:0] tag_bist_wdata;
  logic [27:0] tag_rdata;

  logic        state_ren;
  logic [6:0]  state_raddr;
  logic        state_wen;
  logic [6:0]  state_waddr;
  logic [63:0] state_wdata;
  logic        state_bist_ren;
  logic [6:0]  state_bist_raddr;
  logic        state_bist_wen;
  logic [6:0]  state_bist_waddr;
  logic [63:0] state_bist_wdata;
  logic [63:0] state_rdata;

  logic [27:0] tag_expect [64];
  logic [63:0] state_expect [128];

  always #5 clk = ~clk;

  sram_tag_64x28 u_tag (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (tag_ce),
    .we         (tag_we),
    .addr       (tag_addr),
    .wdata      (tag_wdata),
    .bist_ce    (tag_bist_ce),
    .bist_we    (tag_bist_we),
    .bist_addr  (tag_bist_addr),
    .bist_wdata (tag_bist_wdata),
    .rdata      (tag_rdata)
  );

  sram_state_128x64 u_state (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (state_ren),
    .raddr      (state_raddr),
    .wen        (state_wen),
    .waddr      (state_waddr),
    .wdata      (state_wdata),
    .bist_ren   (state_bist_ren),
    .bist_raddr (state_bist_raddr),
    .bist_wen   (state_bist_wen),
    .bist_waddr (state_bist_waddr),
    .bist_wdata (state_bist_wdata),
    .rdata      (state_rdata)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic idle_all();
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_bist_ce = 1'b0;
    tag_bist_we = 1'b0;
    state_ren = 1'b0;
    state_wen = 1'b0;
    state_bist_ren = 1'b0;
    state_bist_wen = 1'b0;
  endtask

  initial begin
    passed = 0;
    failed = 0;
    bist_sel = 1'b0;
    idle_all();
    tag_addr = '0;
    tag_wdata = '0;
    tag_bist_addr = '0;
    tag_bist_wdata = '0;
    state_raddr = '0;
    state_waddr = '0;
    state_wdata = '0;
    state_bist_raddr = '0;
    state_bist_waddr = '0;
    state_bist_wdata = '0;
    @(negedge clk);

    // FUNCTIONAL WRITES
    for (int address = 0; address < 128; address++) begin
      state_expect[address] = {$urandom(), $urandom()};
      state_wen = 1'b1;
      state_waddr = 7'(address);
      state_wdata = state_expect[address];
      if (address < 64) begin
        tag_expect[address] = 28'($urandom());
        tag_ce = 1'b1;
        tag_we = 1'b1;
        tag_addr = 6'(address);
        tag_wdata = tag_expect[address];
      end else begin
        tag_ce = 1'b0;
      end
      @(negedge clk);
    end
    idle_all();

    // FUNCTIONAL READS
    for (int address = 0; address < 128; address++) begin
      state_ren = 1'b1;
      state_raddr = 7'(address);
      tag_ce = address < 64;
      tag_we = 1'b0;
      tag_addr = 6'(address);
      @(negedge clk);
      check(state_rdata === state_expect[address], $sformatf("state read %0d", address));
      if (address < 64) begin
        check(tag_rdata === tag_expect[address], $sformatf("tag read %0d", address));
      end
    end
    idle_all();

    // READ PORTS HOLD
    state_raddr = 7'd3;
    tag_addr = 6'd3;
    @(negedge clk);
    check(state_rdata === state_expect[127], "state read data held without ren");
    tag_ce = 1'b1;
    tag_we = 1'b1;
    tag_wdata = ~tag_expect[5];
    tag_addr = 6'd5;
    @(negedge clk);
    tag_expect[5] = ~tag_expect[5];
    check(tag_rdata === tag_expect[63], "tag read data held over a write");
    idle_all();

    // SAME EDGE READ AND WRITE
    state_ren = 1'b1;
    state_raddr = 7'd9;
    state_wen = 1'b1;
    state_waddr = 7'd9;
    state_wdata = ~state_expect[9];
    @(negedge clk);
    check(state_rdata === state_expect[9], "read on the write edge returns the old word");
    state_expect[9] = ~state_expect[9];
    state_wen = 1'b0;
    @(negedge clk);
    check(state_rdata === state_expect[9], "read after the write edge returns the new word");
    idle_all();

    // BIST SIDE
    bist_sel = 1'b1;
    tag_ce = 1'b1;
    tag_we = 1'b1;
    tag_addr = 6'd7;
    tag_wdata = 28'h0;
    state_wen = 1'b1;
    state_waddr = 7'd7;
    state_wdata = 64'h0;
    tag_bist_ce = 1'b1;
    tag_bist_we = 1'b1;
    tag_bist_addr = 6'd7;
    tag_bist_wdata = 28'h5a5a5a5;
    state_bist_wen = 1'b1;
    state_bist_waddr = 7'd7;
    state_bist_wdata = 64'h0123_4567_89ab_cdef;
    @(negedge clk);
    idle_all();
    tag_bist_ce = 1'b1;
    tag_bist_addr = 6'd7;
    state_bist_ren = 1'b1;
    state_bist_raddr = 7'd7;
    @(negedge clk);
    check(tag_rdata === 28'h5a5a5a5, "tag BIST write and read");
    check(state_rdata === 64'h0123_4567_89ab_cdef, "state BIST write and read");
    idle_all();
    state_ren = 1'b1;
    state_raddr = 7'd11;
    @(negedge clk);
    check(state_rdata === 64'h0123_4567_89ab_cdef, "functional read ignored while BIST is selected");
    bist_sel = 1'b0;
    @(negedge clk);
    check(state_rdata === state_expect[11], "functional read after BIST is deselected");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_sram failed");
    end
    $finish;
  end

endmodule
