// March engine bench: the exact operation sequence, the compare timing, one planted mismatch, abort and restart.
module tb_march #(
  parameter int ADDR_W = 7,
  parameter int DATA_W = 64
);

  localparam int WORDS = 1 << ADDR_W;
  localparam int OPS = 2 * 10 * WORDS;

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

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   start = 1'b0;
  logic                   abort = 1'b0;
  logic                   mem_read;
  logic                   mem_write;
  logic [ADDR_W-1:0]      mem_addr;
  logic [DATA_W-1:0]      mem_wdata;
  logic [1:0][DATA_W-1:0] mem_rdata;
  logic                   done;
  logic [1:0]             fail;

  always #0.5 clk = ~clk;

  mbist_march #(
    .ADDR_W (ADDR_W),
    .DATA_W (DATA_W),
    .MACROS (2)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .abort     (abort),
    .mem_read  (mem_read),
    .mem_write (mem_write),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata),
    .done      (done),
    .fail      (fail)
  );

  // MACROS
  // Both macros hold the same words; macro 1 returns one bit inverted on the read numbered
  // corrupt_read (none when negative).
  logic [DATA_W-1:0] memory [WORDS];
  int                reads_seen;
  int                corrupt_read = -1;

  always @(posedge clk) begin
    if (mem_write) begin
      memory[mem_addr] <= mem_wdata;
    end
    if (mem_read) begin
      mem_rdata[0] <= memory[mem_addr];
      mem_rdata[1] <= memory[mem_addr] ^ (reads_seen == corrupt_read ? DATA_W'(1) << (DATA_W / 2) : '0);
      reads_seen <= reads_seen + 1;
    end
  end

  // REFERENCE SEQUENCE
  typedef struct {
    bit                write;
    logic [ADDR_W-1:0] addr;
    logic [DATA_W-1:0] data;
  } op_t;

  op_t expected [$];

  function automatic logic [DATA_W-1:0] pattern(input bit checkerboard, input bit inverse, input int addr);
    logic [DATA_W-1:0] word;
    for (int bit_index = 0; bit_index < DATA_W; bit_index++) begin
      word[bit_index] = inverse ^ (checkerboard & ((bit_index ^ addr) & 1));
    end
    return word;
  endfunction

  task automatic build_sequence();
    // Per element: descending, then each operation as write flag and data polarity.
    bit element_down [6] = '{0, 0, 0, 1, 1, 1};
    int element_ops [6] = '{1, 2, 2, 2, 2, 1};
    bit element_write [6][2] = '{'{1, 0}, '{0, 1}, '{0, 1}, '{0, 1}, '{0, 1}, '{0, 0}};
    bit element_inverse [6][2] = '{'{0, 0}, '{0, 1}, '{1, 0}, '{0, 1}, '{1, 0}, '{0, 0}};
    op_t op;
    expected.delete();
    for (int checkerboard = 0; checkerboard < 2; checkerboard++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < WORDS; step++) begin
          for (int index = 0; index < element_ops[element]; index++) begin
            op.write = element_write[element][index];
            op.addr = ADDR_W'(element_down[element] ? WORDS - 1 - step : step);
            op.data = pattern(checkerboard[0], element_inverse[element][index], int'(op.addr));
            expected.push_back(op);
          end
        end
      end
    end
  endtask

  // RUN
  // Starts the engine and compares every operation with the reference; stops after stop_after
  // operations with an abort when that is positive.
  task automatic run(input string name, input int stop_after, output int done_cycles);
    int   seen = 0;
    int   mismatches = 0;
    int   first_op_cycle = -1;
    int   last_op_cycle = -1;
    int   cycle = 0;
    op_t  reference;
    build_sequence();
    reads_seen = 0;
    done_cycles = -1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(done === 1'b0 && fail === 2'b00, $sformatf("%s: start clears done and fail", name));
    while (cycle < OPS + 40) begin
      @(posedge clk);
      cycle++;
      #0.1;
      if (done === 1'b1 && done_cycles < 0) begin
        done_cycles = cycle;
      end
      if (mem_read === 1'b1 || mem_write === 1'b1) begin
        if (first_op_cycle < 0) begin
          first_op_cycle = cycle;
        end
        last_op_cycle = cycle;
        if (seen < expected.size()) begin
          reference = expected[seen];
          if (mem_write !== reference.write || mem_read !== !reference.write || mem_addr !== reference.addr) begin
            mismatches++;
          end
          if (reference.write && mem_wdata !== reference.data) begin
            mismatches++;
          end
        end
        seen++;
      end
      if (stop_after > 0 && seen == stop_after) begin
        @(negedge clk);
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        repeat (OPS / 4) begin
          @(posedge clk);
          #0.1;
          if (mem_read === 1'b1 || mem_write === 1'b1) begin
            seen++;
          end
        end
        check(done === 1'b0, $sformatf("%s: done stays low after an abort", name));
        break;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d operations differ from March C-", name, mismatches));
    if (stop_after > 0) begin
      check(seen == stop_after, $sformatf("%s: %0d operations after the abort", name, seen - stop_after));
    end else begin
      check(seen == OPS, $sformatf("%s: %0d operations, expected %0d", name, seen, OPS));
      check(last_op_cycle - first_op_cycle + 1 == OPS, $sformatf("%s: operations not back to back", name));
    end
  endtask

  initial begin
    int done_cycles;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(done === 1'b0 && fail === 2'b00 && mem_read === 1'b0 && mem_write === 1'b0, "idle after reset");

    run("clean run", 0, done_cycles);
    check(done_cycles == OPS + 2, $sformatf("done %0d cycles after start, expected %0d", done_cycles, OPS + 2));
    check(fail === 2'b00, $sformatf("clean run fail %b", fail));
    $display("March C- over %0d words: %0d operations, done %0d cycles after the start", WORDS, OPS, done_cycles);

    // The last read of all: only the compare pipeline's end can catch it.
    corrupt_read = 2 * 5 * WORDS - 1;
    run("mismatch on the last read", 0, done_cycles);
    check(fail === 2'b10, $sformatf("last-read mismatch gives fail %b, expected 10", fail));

    corrupt_read = 3;
    run("mismatch on an early read", 0, done_cycles);
    check(fail === 2'b10, $sformatf("early mismatch gives fail %b, expected 10", fail));
    corrupt_read = -1;

    run("aborted run", OPS / 3, done_cycles);
    run("run after the abort", 0, done_cycles);
    check(done === 1'b1 && fail === 2'b00, "a run after an abort passes");

    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    check(done === 1'b0 && fail === 2'b00, "reset clears done and fail");

    $display("tb_march %0dx%0d: %0d passed, %0d failed", WORDS, DATA_W, passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_march failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "tb_march watchdog");
  end

endmodule
