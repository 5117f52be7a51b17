// Bench of the reset synchronizer, the two-flop synchronizer, the clock gate and the slice's configuration copy.
module tb_infra;

  import vqc_pkg::*;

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

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // RESET SYNCHRONIZER
  logic test_mode;
  logic rst_in_n;
  logic rst_out_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_in_n),
    .rst_out_n (rst_out_n)
  );

  // Edges after the input change at which the output follows it.
  task automatic reset_latency(input logic level, output int edges);
    edges = 0;
    @(negedge clk);
    rst_in_n = level;
    while (rst_out_n !== level && edges < 8) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
  endtask

  task automatic test_reset_sync();
    int edges;
    test_mode = 1'b0;
    rst_in_n = 1'b1;
    repeat (4) @(posedge clk);
    reset_latency(1'b0, edges);
    check(edges == 2, $sformatf("reset assertion takes %0d edges, expected 2", edges));
    repeat (3) @(posedge clk);
    reset_latency(1'b1, edges);
    check(edges == 2, $sformatf("reset release takes %0d edges, expected 2", edges));

    // A pulse between two edges never reaches the output.
    @(posedge clk);
    #0.1;
    rst_in_n = 1'b0;
    #0.2;
    rst_in_n = 1'b1;
    repeat (3) begin
      @(posedge clk);
      #0.1;
      check(rst_out_n === 1'b1, "a pulse between edges must not pass");
    end

    // Bypass: the output follows the input with no clock edge.
    test_mode = 1'b1;
    @(negedge clk);
    #0.1;
    rst_in_n = 1'b0;
    #0.1;
    check(rst_out_n === 1'b0, "test mode passes the assertion at once");
    rst_in_n = 1'b1;
    #0.1;
    check(rst_out_n === 1'b1, "test mode passes the release at once");
    rst_in_n = 1'b0;
    #0.1;
    check(rst_out_n === 1'b0, "test mode passes a second assertion at once");
    test_mode = 1'b0;
    #0.1;
    check(rst_out_n === 1'b1, "leaving test mode shows the synchronized level");
    repeat (2) @(posedge clk);
    #0.1;
    check(rst_out_n === 1'b0, "the synchronized level follows two edges later");
    rst_in_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  // TWO-FLOP SYNCHRONIZER
  logic [2:0] sync_d;
  logic [2:0] sync_q;

  sync_2ff #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  task automatic test_sync();
    logic [2:0] previous;
    sync_d = 3'b000;
    repeat (3) @(posedge clk);
    for (int step = 0; step < 16; step++) begin
      previous = sync_d;
      @(negedge clk);
      sync_d = 3'($urandom);
      @(posedge clk);
      #0.1;
      check(sync_q === previous, $sformatf("synchronizer output %b one edge after a change, expected %b", sync_q, previous));
      @(posedge clk);
      #0.1;
      check(sync_q === sync_d, $sformatf("synchronizer output %b two edges after a change, expected %b", sync_q, sync_d));
    end
  endtask

  // CLOCK GATE
  logic enable;
  logic test_enable;
  logic gated_clk;
  int   gated_rises = 0;
  real  last_rise = 0.0;
  real  shortest_high = 1.0;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_rises++;
    last_rise = $realtime;
  end

  always @(negedge gated_clk) begin
    if ($realtime - last_rise < shortest_high) begin
      shortest_high = $realtime - last_rise;
    end
  end

  task automatic count_gated(input int cycles, output int rises);
    @(negedge clk);
    gated_rises = 0;
    repeat (cycles) @(posedge clk);
    #0.2;
    rises = gated_rises;
  endtask

  task automatic test_clock_gate();
    int rises;
    enable = 1'b0;
    test_enable = 1'b0;
    count_gated(8, rises);
    check(rises == 0, $sformatf("disabled gate passed %0d edges", rises));
    enable = 1'b1;
    count_gated(8, rises);
    check(rises == 8, $sformatf("enabled gate passed %0d of 8 edges", rises));
    enable = 1'b0;
    test_enable = 1'b1;
    count_gated(8, rises);
    check(rises == 8, $sformatf("test enable passed %0d of 8 edges", rises));
    test_enable = 1'b0;

    // An enable that changes while the clock is high takes effect at the next rising edge only.
    shortest_high = 1.0;
    @(negedge clk);
    gated_rises = 0;
    for (int step = 0; step < 8; step++) begin
      @(posedge clk);
      #0.2;
      enable = step % 2 == 0;
    end
    @(negedge clk);
    check(gated_rises == 4, $sformatf("toggled enable passed %0d edges, expected 4", gated_rises));
    check(shortest_high > 0.45, $sformatf("gated clock high for %0.2f ns, a glitch", shortest_high));
    enable = 1'b0;
  endtask

  // CONFIGURATION COPY
  localparam int BYTE_COUNT = 152;

  logic                                 cfg_rst_n;
  logic                                 cbus_we;
  logic [7:0]                           cbus_addr;
  logic [7:0]                           cbus_wdata;
  logic [7:0]                           cbus_rdata;
  logic [FORMAT_COUNT-1:0][STATE_W-1:0] cfg_mask;
  logic [CLASS_COUNT-1:0][CREDIT_W-1:0] cfg_base;
  logic [7:0]                           image [256];

  slice_cfg u_slice_cfg (
    .clk        (clk),
    .rst_n      (cfg_rst_n),
    .cbus_we    (cbus_we),
    .cbus_addr  (cbus_addr),
    .cbus_wdata (cbus_wdata),
    .cbus_rdata (cbus_rdata),
    .cfg_mask   (cfg_mask),
    .cfg_base   (cfg_base)
  );

  task automatic cbus_write(input int addr, input logic [7:0] data);
    @(negedge clk);
    cbus_we = 1'b1;
    cbus_addr = 8'(addr);
    cbus_wdata = data;
    @(negedge clk);
    cbus_we = 1'b0;
  endtask

  task automatic cbus_read(input int addr, output logic [7:0] data);
    @(negedge clk);
    cbus_addr = 8'(addr);
    @(posedge clk);
    #0.1;
    data = cbus_rdata;
  endtask

  function automatic logic [7:0] field_byte(input int addr);
    if (addr < 128) begin
      return cfg_mask[addr / 16][(addr % 16) * 8 +: 8];
    end else if (addr < BYTE_COUNT) begin
      return cfg_base[(addr - 128) / 3][((addr - 128) % 3) * 8 +: 8];
    end
    return 8'h00;
  endfunction

  task automatic check_image(input string when);
    int mismatches = 0;
    logic [7:0] data;
    for (int addr = 0; addr < BYTE_COUNT; addr++) begin
      if (field_byte(addr) !== image[addr]) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d configuration bytes differ from the byte map", when, mismatches));
    mismatches = 0;
    for (int addr = 0; addr < 256; addr++) begin
      cbus_read(addr, data);
      if (data !== (addr < BYTE_COUNT ? image[addr] : 8'h00)) begin
        mismatches++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d bytes read back wrong", when, mismatches));
  endtask

  task automatic test_slice_cfg();
    logic [7:0] data;
    cbus_we = 1'b0;
    cbus_addr = '0;
    cbus_wdata = '0;
    cfg_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    cfg_rst_n = 1'b1;
    for (int addr = 0; addr < 256; addr++) begin
      image[addr] = 8'h00;
    end
    check_image("after reset");

    // Every byte once, then the unmapped addresses, which must change nothing.
    for (int addr = 0; addr < 256; addr++) begin
      data = 8'($urandom);
      cbus_write(addr, data);
      if (addr < BYTE_COUNT) begin
        image[addr] = data;
      end
    end
    check_image("after writing every address");

    // Single bytes at the ends of each field.
    cbus_write(0, 8'hA5);
    image[0] = 8'hA5;
    cbus_write(127, 8'h3C);
    image[127] = 8'h3C;
    cbus_write(128, 8'h81);
    image[128] = 8'h81;
    cbus_write(151, 8'h7E);
    image[151] = 8'h7E;
    check(cfg_mask[0][7:0] === 8'hA5, "mask 0 byte 0 is bits 7:0 of mask 0");
    check(cfg_mask[7][127:120] === 8'h3C, "address 127 is bits 127:120 of mask 7");
    check(cfg_base[0][7:0] === 8'h81, "address 128 is bits 7:0 of base 0");
    check(cfg_base[7][23:16] === 8'h7E, "address 151 is bits 23:16 of base 7");
    check_image("after single writes");

    // A read on the edge of a write to the same address returns the old byte.
    @(negedge clk);
    cbus_we = 1'b1;
    cbus_addr = 8'd40;
    cbus_wdata = ~image[40];
    @(posedge clk);
    #0.1;
    check(cbus_rdata === image[40], "read on the write edge returns the old byte");
    image[40] = ~image[40];
    @(negedge clk);
    cbus_we = 1'b0;
    check_image("after the same-edge write");

    cfg_rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    cfg_rst_n = 1'b1;
    for (int addr = 0; addr < 256; addr++) begin
      image[addr] = 8'h00;
    end
    check_image("after a second reset");
  endtask

  initial begin
    test_reset_sync();
    test_sync();
    test_clock_gate();
    test_slice_cfg();
    $display("tb_infra: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_infra failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "tb_infra watchdog");
  end

endmodule
