// Unit bench of the configuration port: AXI4-Lite registers, slice copies over the byte bus, flush and status.
module cfg_tb;
  import vqc_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  logic                   clk;
  logic                   cfg_clk_en;
  logic                   gate_enable;
  logic                   axi_clk;
  logic                   rst_n;
  logic                   cfg_rst_n;
  logic                   full_rst_n;
  logic                   awvalid;
  logic                   awready;
  logic [11:0]            awaddr;
  logic                   wvalid;
  logic                   wready;
  logic [31:0]            wdata;
  logic [3:0]             wstrb;
  logic                   bvalid;
  logic                   bready;
  logic [1:0]             bresp;
  logic                   arvalid;
  logic                   arready;
  logic [11:0]            araddr;
  logic                   rvalid;
  logic                   rready;
  logic [31:0]            rdata;
  logic [1:0]             rresp;
  logic                   cbus_we;
  logic [7:0]             cbus_addr;
  logic [7:0]             cbus_wdata;
  logic [SLICE_COUNT-1:0][7:0] cbus_rdata;
  logic                   ctl_flush;
  logic                   close;
  logic                   ingress_idle;
  logic                   egress_idle;
  logic                   recport_idle;
  logic [SLICE_COUNT-1:0] slice_idle;
  logic                   bist_busy;
  logic                   bist_sel;
  logic [SLICE_COUNT-1:0] slice_overflow;
  logic                   read_event;
  logic                   write_event;
  logic                   quiesced;
  logic [SLICE_COUNT-1:0][FORMAT_COUNT-1:0][STATE_W-1:0] cfg_mask;
  logic [SLICE_COUNT-1:0][CLASS_COUNT-1:0][CREDIT_W-1:0] cfg_base;

  int          passed;
  int          failed;
  int          flush_pulses;

  cfg u_cfg (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .awvalid          (awvalid),
    .awready          (awready),
    .awaddr           (awaddr),
    .wvalid           (wvalid),
    .wready           (wready),
    .wdata            (wdata),
    .wstrb            (wstrb),
    .bvalid           (bvalid),
    .bready           (bready),
    .bresp            (bresp),
    .arvalid          (arvalid),
    .arready          (arready),
    .araddr           (araddr),
    .rvalid           (rvalid),
    .rready           (rready),
    .rdata            (rdata),
    .rresp            (rresp),
    .cbus_we          (cbus_we),
    .cbus_addr        (cbus_addr),
    .cbus_wdata       (cbus_wdata),
    .cbus_rdata       (cbus_rdata[0]),
    .ctl_flush        (ctl_flush),
    .close            (close),
    .ingress_idle     (ingress_idle),
    .egress_idle      (egress_idle),
    .recport_idle     (recport_idle),
    .slice_idle       (slice_idle),
    .bist_busy        (bist_busy),
    .bist_sel         (bist_sel),
    .slice_overflow   (slice_overflow),
    .read_event       (read_event),
    .write_event      (write_event),
    .quiesced         (quiesced)
  );

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice
    slice_cfg u_slice_cfg (
      .clk        (clk),
      .rst_n      (full_rst_n),
      .cbus_we    (cbus_we),
      .cbus_addr  (cbus_addr),
      .cbus_wdata (cbus_wdata),
      .cbus_rdata (cbus_rdata[s]),
      .cfg_mask   (cfg_mask[s]),
      .cfg_base   (cfg_base[s])
    );
  end

  // CLOCKS
  // The AXI clock passes every second core edge, as the chip's clock controller enables it.
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always_latch begin
    if (!clk) begin
      gate_enable = cfg_clk_en;
    end
  end

  assign axi_clk = clk & gate_enable;

  always @(posedge clk) begin
    cfg_clk_en <= ~cfg_clk_en;
  end

  always @(posedge clk) begin
    if (ctl_flush) begin
      flush_pulses++;
    end
  end

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // AXI MASTER
  // Address and data go out with their own delays, so either may come first.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                           int address_delay, int data_delay, output logic [1:0] response);
    fork
      begin
        repeat (address_delay) @(posedge axi_clk);
        #1;
        awvalid = 1'b1;
        awaddr = address;
        do @(posedge axi_clk); while (!awready);
        #1;
        awvalid = 1'b0;
      end
      begin
        repeat (data_delay) @(posedge axi_clk);
        #1;
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
        do @(posedge axi_clk); while (!wready);
        #1;
        wvalid = 1'b0;
      end
    join
    bready = 1'b1;
    do @(posedge axi_clk); while (!bvalid);
    response = bresp;
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    #1;
    arvalid = 1'b1;
    araddr = address;
    do @(posedge axi_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    do @(posedge axi_clk); while (!rvalid);
    data = rdata;
    response = rresp;
    #1;
    rready = 1'b0;
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected, string what);
    logic [1:0] response;
    axi_write(address, data, strobe, 0, 0, response);
    check(response == expected, what);
  endtask

  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response, string what);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(data == expected && response == expected_response, what);
    if (data != expected || response != expected_response) begin
      $display("  read 0x%03h: 0x%08h resp %0d, expected 0x%08h resp %0d", address, data, response, expected, expected_response);
    end
  endtask

  function automatic logic [31:0] mask_word(int slice, int format, int word);
    return cfg_mask[slice][format][32*word +: 32];
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // SEQUENCE
  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    bit          copies_equal;

    passed = 0;
    failed = 0;
    flush_pulses = 0;
    cfg_clk_en = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    full_rst_n = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
    ingress_idle = 1'b1;
    egress_idle = 1'b1;
    recport_idle = 1'b1;
    slice_idle = '1;
    bist_busy = 1'b0;
    bist_sel = 1'b0;
    slice_overflow = '0;
    read_event = 1'b0;
    write_event = 1'b0;
    core_cycles(6);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    full_rst_n = 1'b1;
    core_cycles(4);

    // REGISTERS
    read_check(12'h000, 32'h5643_0001, OKAY, "ID");
    read_check(12'h004, 32'h0, OKAY, "CONTROL after reset");
    read_check(12'h008, 32'h1, OKAY, "STATUS quiesced after reset");
    write_ok(12'h000, 32'hFFFF_FFFF, 4'hF, OKAY, "write to a read-only register is OKAY");
    read_check(12'h000, 32'h5643_0001, OKAY, "ID unchanged by a write");

    // UNMAPPED
    read_check(12'h01C, 32'h0, DECERR, "unmapped read 0x01C");
    read_check(12'h0FC, 32'h0, DECERR, "unmapped read 0x0FC");
    read_check(12'h1A0, 32'h0, DECERR, "unmapped read 0x1A0");
    read_check(12'hFFC, 32'h0, DECERR, "unmapped read 0xFFC");
    write_ok(12'h020, 32'h1, 4'hF, DECERR, "unmapped write 0x020");
    write_ok(12'h800, 32'h1, 4'hF, DECERR, "unmapped write 0x800");

    // MASKS AND BASES
    write_ok(12'h138, 32'h1234_5678, 4'hF, OKAY, "mask write while quiesced");
    copies_equal = 1'b1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      copies_equal &= mask_word(s, 3, 2) == 32'h1234_5678;
    end
    check(copies_equal, "mask written into every slice before BRESP");
    read_check(12'h138, 32'h1234_5678, OKAY, "mask read back through slice 0");
    check(mask_word(0, 3, 1) == 32'h0 && mask_word(0, 3, 3) == 32'h0, "neighbouring mask words untouched");

    write_ok(12'h138, 32'hAABB_CCDD, 4'b0101, OKAY, "mask write with strobes 0101");
    read_check(12'h138, 32'h12BB_56DD, OKAY, "only strobed bytes written");
    write_ok(12'h13A, 32'h0000_0000, 4'b1000, OKAY, "unaligned address takes the word");
    read_check(12'h138, 32'h00BB_56DD, OKAY, "low address bits ignored");

    write_ok(12'h100, 32'hFFFF_FFFF, 4'hF, OKAY, "mask 0 word 0");
    write_ok(12'h17C, 32'h8000_0001, 4'hF, OKAY, "mask 7 word 3");
    read_check(12'h17C, 32'h8000_0001, OKAY, "mask 7 word 3 read back");
    check(cfg_mask[2][7][127:96] == 32'h8000_0001 && cfg_mask[1][0][31:0] == 32'hFFFF_FFFF, "mask words in the slice copies");

    write_ok(12'h194, 32'hFFAB_CDEF, 4'hF, OKAY, "base 5 write");
    read_check(12'h194, 32'h00AB_CDEF, OKAY, "base reads 0 above bit 23");
    check(cfg_base[3][5] == 24'hAB_CDEF, "base in the slice copies");
    write_ok(12'h180, 32'h0012_3456, 4'b0011, OKAY, "base 0 partial write");
    read_check(12'h180, 32'h0000_3456, OKAY, "base 0 strobed bytes only");
    read_check(12'h19C, 32'h0, OKAY, "base 7 reset value");

    // Refused while not quiesced, configuration unchanged.
    egress_idle = 1'b0;
    core_cycles(3);
    read_check(12'h008, 32'h0, OKAY, "STATUS not quiesced");
    write_ok(12'h138, 32'hFFFF_FFFF, 4'hF, SLVERR, "mask write refused while not quiesced");
    write_ok(12'h184, 32'h0000_0077, 4'hF, SLVERR, "base write refused while not quiesced");
    read_check(12'h138, 32'h00BB_56DD, OKAY, "mask unchanged after SLVERR");
    read_check(12'h184, 32'h0, OKAY, "base unchanged after SLVERR");
    check(cfg_mask[3][3][95:64] == 32'h00BB_56DD && cfg_base[1][1] == '0, "slice copies unchanged after SLVERR");
    egress_idle = 1'b1;
    slice_idle[2] = 1'b0;
    core_cycles(3);
    write_ok(12'h110, 32'h5555_5555, 4'hF, SLVERR, "mask write refused while a slice is busy");
    slice_idle[2] = 1'b1;
    core_cycles(3);

    // Address before data and data before address.
    axi_write(12'h110, 32'h0F0F_0F0F, 4'hF, 3, 0, response);
    check(response == OKAY, "data ahead of address");
    axi_write(12'h114, 32'hF0F0_F0F0, 4'hF, 0, 4, response);
    check(response == OKAY, "address ahead of data");
    read_check(12'h110, 32'h0F0F_0F0F, OKAY, "write with data first landed");
    read_check(12'h114, 32'hF0F0_F0F0, OKAY, "write with address first landed");

    // STATUS AND COUNTERS
    @(negedge clk);
    slice_overflow = 4'b1011;
    @(negedge clk);
    slice_overflow = 4'b0001;
    @(negedge clk);
    slice_overflow = 4'b0000;
    repeat (5) begin
      @(negedge clk);
      read_event = 1'b1;
    end
    @(negedge clk);
    read_event = 1'b0;
    write_event = 1'b1;
    repeat (3) @(negedge clk);
    write_event = 1'b0;
    core_cycles(4);
    read_check(12'h010, 32'd4, OKAY, "OVERFLOW_COUNT counts every slice's pulse");
    read_check(12'h014, 32'd5, OKAY, "READ_COUNT");
    read_check(12'h018, 32'd3, OKAY, "WRITE_COUNT");
    read_check(12'h008, 32'h09, OKAY, "STATUS sticky OVERFLOW");
    write_ok(12'h00C, 32'h08, 4'h0, OKAY, "STATUS_CLEAR without strobes");
    read_check(12'h008, 32'h09, OKAY, "no clear without strobes");
    write_ok(12'h00C, 32'h18, 4'h1, OKAY, "STATUS_CLEAR of OVERFLOW");
    read_check(12'h008, 32'h01, OKAY, "OVERFLOW cleared, bits 31:4 read 0");
    read_check(12'h00C, 32'h0, OKAY, "STATUS_CLEAR reads 0");

    // The low half of a counter carries into the high half on the same edge.
    @(negedge clk);
    read_event = 1'b1;
    repeat (65536) @(negedge clk);
    read_event = 1'b0;
    core_cycles(3);
    read_check(12'h014, 32'd65541, OKAY, "READ_COUNT across its half boundary");

    // BIST_ACTIVE
    bist_sel = 1'b1;
    core_cycles(2);
    read_check(12'h008, 32'h05, OKAY, "STATUS BIST_ACTIVE");
    bist_sel = 1'b0;

    // FLUSH
    ingress_idle = 1'b0;
    write_ok(12'h004, 32'h1, 4'h1, OKAY, "CONTROL.FLUSH written");
    core_cycles(2);
    check(close, "ports closed by the flush");
    read_check(12'h004, 32'h1, OKAY, "FLUSH reads 1 while running");
    read_check(12'h008, 32'h02, OKAY, "STATUS FLUSH_BUSY");
    core_cycles(20);
    check(flush_pulses == 0, "no flush pulse while the lanes are busy");
    write_ok(12'h004, 32'h1, 4'h1, OKAY, "second flush while one runs");
    ingress_idle = 1'b1;
    slice_idle = 4'b0101;
    core_cycles(20);
    check(flush_pulses == 1, "one flush pulse to the slices");
    check(close, "ports stay closed until quiesced");
    read_check(12'h004, 32'h1, OKAY, "FLUSH busy until quiesced");
    slice_idle = '1;
    core_cycles(4);
    check(!close, "ports reopen when the flush is done");
    read_check(12'h004, 32'h0, OKAY, "FLUSH reads 0 when done");
    core_cycles(20);
    check(flush_pulses == 1, "a flush started while one runs has no further effect");

    // CORE RESET
    // The AXI readies fall within two core cycles; an access waits for the end of the reset,
    // and the configuration survives.
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(3);
    check(!awready && !wready && !arready, "AXI not ready during the core reset");
    fork
      begin
        axi_read(12'h138, data, response);
      end
      begin
        core_cycles(10);
        check(!arready && !rvalid, "read not taken during the core reset");
        rst_n = 1'b1;
      end
    join
    check(data == 32'h00BB_56DD && response == OKAY, "masks survive a core reset, read after it");
    read_check(12'h014, 32'd0, OKAY, "counters cleared by the core reset");

    // CONFIGURATION RESET
    // An access in progress is abandoned without a response; the configuration survives.
    #1;
    awvalid = 1'b1;
    awaddr = 12'h138;
    do @(posedge axi_clk); while (!awready);
    #1;
    awvalid = 1'b0;
    core_cycles(4);
    cfg_rst_n = 1'b0;
    core_cycles(5);
    cfg_rst_n = 1'b1;
    core_cycles(10);
    check(!bvalid && !rvalid, "no response for an abandoned access");
    read_check(12'h138, 32'h00BB_56DD, OKAY, "masks survive a configuration reset");

    // A write whose address and data were both taken is applied whole in every copy, without a
    // response, wherever the reset cuts it.
    for (int lead = 0; lead < 10; lead++) begin
      write_ok(12'h104, 32'h1FE0_007F, 4'hF, OKAY, "mask before the cut write");
      #1;
      awvalid = 1'b1;
      awaddr = 12'h104;
      wvalid = 1'b1;
      wdata = 32'h1F1F_0080;
      wstrb = 4'hF;
      do @(posedge axi_clk); while (!(awready && wready));
      #1;
      awvalid = 1'b0;
      wvalid = 1'b0;
      core_cycles(lead);
      cfg_rst_n = 1'b0;
      core_cycles(5);
      cfg_rst_n = 1'b1;
      core_cycles(12);
      check(!bvalid, $sformatf("no response for the write cut %0d cycles after its handshake", lead));
      copies_equal = 1'b1;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        copies_equal &= mask_word(s, 0, 1) == 32'h1F1F_0080;
      end
      check(copies_equal, $sformatf("write cut %0d cycles after its handshake applied whole in every copy", lead));
      read_check(12'h104, 32'h1F1F_0080, OKAY, "cut write read back");
    end

    // KEPT WRITE, THEN A CORE RESET
    // A mask read holds the engine, so the kept write reaches it only after the core reset. The
    // slices' idle flags are low during a core reset and in the cycle after it, as their idle
    // registers are.
    for (int gap = 1; gap <= 3; gap += 2) begin
      write_ok(12'h104, 32'h1FE0_007F, 4'hF, OKAY, "mask before the kept write");
      @(posedge axi_clk);
      #1;
      arvalid = 1'b1;
      araddr = 12'h100;
      do @(posedge axi_clk); while (!arready);
      #1;
      arvalid = 1'b0;
      awvalid = 1'b1;
      awaddr = 12'h104;
      wvalid = 1'b1;
      wdata = 32'hCAFE_F00D;
      wstrb = 4'hF;
      do @(posedge axi_clk); while (!(awready && wready));
      #1;
      awvalid = 1'b0;
      wvalid = 1'b0;
      @(negedge clk);
      cfg_rst_n = 1'b0;
      repeat (4) @(negedge clk);
      cfg_rst_n = 1'b1;
      repeat (gap) @(negedge clk);
      rst_n = 1'b0;
      slice_idle = '0;
      repeat (gap == 1 ? 4 : 8) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      slice_idle = '1;
      core_cycles(20);
      check(!bvalid && !rvalid, $sformatf("no response for the kept write and the read, core reset %0d cycles after", gap));
      copies_equal = 1'b1;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        copies_equal &= mask_word(s, 0, 1) == 32'hCAFE_F00D;
      end
      check(copies_equal, $sformatf("kept write applied in every copy, core reset %0d cycles after", gap));
      read_check(12'h104, 32'hCAFE_F00D, OKAY, $sformatf("kept write read back, core reset %0d cycles after", gap));
    end

    // With reads still outstanding after the core reset the kept write is refused, without a
    // response.
    write_ok(12'h104, 32'h1FE0_007F, 4'hF, OKAY, "mask before the refused kept write");
    @(posedge axi_clk);
    #1;
    arvalid = 1'b1;
    araddr = 12'h100;
    do @(posedge axi_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    awvalid = 1'b1;
    awaddr = 12'h104;
    wvalid = 1'b1;
    wdata = 32'hCAFE_F00D;
    wstrb = 4'hF;
    do @(posedge axi_clk); while (!(awready && wready));
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    @(negedge clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    recport_idle = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    core_cycles(20);
    check(!bvalid && !rvalid, "no response for the kept write refused after a core reset");
    recport_idle = 1'b1;
    core_cycles(4);
    copies_equal = 1'b1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      copies_equal &= mask_word(s, 0, 1) == 32'h1FE0_007F;
    end
    check(copies_equal, "kept write refused after a core reset leaves every copy");
    read_check(12'h104, 32'h1FE0_007F, OKAY, "kept write refused after a core reset read back");

    // A mask write taken in the first AXI cycle after a core reset ends, on either phase.
    for (int phase = 0; phase < 2; phase++) begin
      write_ok(12'h108, 32'h1FE0_007F, 4'hF, OKAY, "mask before the write after a core reset");
      repeat (phase + 1) @(negedge clk);
      rst_n = 1'b0;
      slice_idle = '0;
      fork
        begin
          axi_write(12'h108, 32'h1F1F_0080, 4'hF, 0, 0, response);
        end
        begin
          repeat (6) @(negedge clk);
          rst_n = 1'b1;
          @(negedge clk);
          slice_idle = '1;
        end
      join
      check(response == OKAY, $sformatf("mask write in the first cycle after a core reset, phase %0d, answered %0d",
                                        phase, response));
      copies_equal = 1'b1;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        copies_equal &= mask_word(s, 0, 2) == 32'h1F1F_0080;
      end
      check(copies_equal, $sformatf("mask write after a core reset applied in every copy, phase %0d", phase));
      read_check(12'h108, 32'h1F1F_0080, OKAY, $sformatf("mask write after a core reset read back, phase %0d", phase));
    end

    // FULL RESET
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    full_rst_n = 1'b0;
    core_cycles(5);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    full_rst_n = 1'b1;
    core_cycles(4);
    read_check(12'h138, 32'h0, OKAY, "masks cleared by a full reset");
    read_check(12'h194, 32'h0, OKAY, "bases cleared by a full reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
