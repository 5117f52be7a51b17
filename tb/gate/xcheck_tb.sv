module xcheck_tb;

  localparam int      CHAINS = vqc_pkg::SCAN_CHAINS;
  localparam int      SLICES = vqc_pkg::SLICE_COUNT;
  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime TCK_HALF = 10.0;
  localparam int      IDLE_CYCLES = 300;
  localparam int      TRAFFIC_CYCLES = 2000;
  localparam int      DRAIN_CYCLES = 300;
  localparam int      MEMORY_DELAY = 48;

  logic              clk;
  logic              rst_n;
  logic              cfg_rst_n;
  logic              cfg_clk_en;
  logic [CHAINS-1:0] scan_out;
  logic              enq_valid;
  logic              enq_ready;
  logic [63:0]       enq_data;
  logic              crd_valid;
  logic              crd_ready;
  logic [63:0]       crd_data;
  logic              rsp_valid;
  logic              rsp_ready;
  logic [63:0]       rsp_data;
  logic              rm_rd_valid;
  logic              rm_rd_ready;
  logic [16:0]       rm_rd_addr;
  logic [6:0]        rm_rd_tag;
  logic              rm_rdata_valid;
  logic              rm_rdata_ready;
  logic [6:0]        rm_rdata_tag;
  logic              rm_wr_valid;
  logic              rm_wr_ready;
  logic              cfg_awvalid;
  logic              cfg_awready;
  logic              cfg_wvalid;
  logic              cfg_wready;
  logic              cfg_bvalid;
  logic [1:0]        cfg_bresp;
  logic              cfg_arvalid;
  logic              cfg_arready;
  logic [11:0]       cfg_araddr;
  logic              cfg_rvalid;
  logic [31:0]       cfg_rdata;
  logic [1:0]        cfg_rresp;
  logic              tck;
  logic              trst_n;
  logic              tms;
  logic              tdo;

  longint            cycle;
  logic              checking;
  logic              traffic;
  int                errors;
  int                checked_cycles;
  int                enqueues;
  int                grants;
  int                responses;
  int                reads;
  int                writes;
  int                axi_reads;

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
    #3.7;
    forever begin
      tck = 1'b1;
      #(TCK_HALF);
      tck = 1'b0;
      #(TCK_HALF);
    end
  end

  // Port widths are not checked where the netlist is connected, so a netlist of other RTL
  // stops here.
  initial begin
    if ($bits(dut.scan_out) != CHAINS)
      $fatal(1, "XCHECK FAIL: the netlist has %0d scan chains, the RTL %0d", $bits(dut.scan_out), CHAINS);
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
    .enq_valid      (enq_valid),
    .enq_ready      (enq_ready),
    .enq_data       (enq_data),
    .crd_valid      (crd_valid),
    .crd_ready      (crd_ready),
    .crd_data       (crd_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rm_rd_valid    (rm_rd_valid),
    .rm_rd_ready    (rm_rd_ready),
    .rm_rd_addr     (rm_rd_addr),
    .rm_rd_tag      (rm_rd_tag),
    .rm_rdata_valid (rm_rdata_valid),
    .rm_rdata_ready (rm_rdata_ready),
    .rm_rdata       (64'd0),
    .rm_rdata_tag   (rm_rdata_tag),
    .rm_wr_valid    (rm_wr_valid),
    .rm_wr_ready    (rm_wr_ready),
    .rm_wr_addr     (),
    .rm_wr_data     (),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (12'h00C),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (32'd0),
    .cfg_wstrb      (4'hF),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (1'b1),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (1'b1),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (1'b0),
    .tdo            (tdo)
  );

  // CONTROL OUTPUTS
  // Top ports, then each slice's handshakes, credits and status toward the top.
  function automatic logic [15:0] top_controls();
    return {enq_ready, crd_ready, rsp_valid, rm_rd_valid, rm_rdata_ready, rm_wr_valid, cfg_awready, cfg_wready,
            cfg_bvalid, cfg_arready, cfg_rvalid, tdo, 4'd0};
  endfunction

  function automatic logic [SLICES*20-1:0] slice_controls();
    return {dut.u_slice0.upd_enq_credit, dut.u_slice0.upd_crd_credit, dut.u_slice0.rsp_valid, dut.u_slice0.rsp_no_hit,
            dut.u_slice0.upd_crd_pause, dut.u_slice0.rreq_valid, dut.u_slice0.rret_pull_valid, dut.u_slice0.wb_valid,
            dut.u_slice0.wb_head_valid, dut.u_slice0.sts_idle, dut.u_slice0.sts_overflow,
            dut.u_slice0.bist_done, dut.u_slice0.bist_fail,
            dut.u_slice1.upd_enq_credit, dut.u_slice1.upd_crd_credit, dut.u_slice1.rsp_valid, dut.u_slice1.rsp_no_hit,
            dut.u_slice1.upd_crd_pause, dut.u_slice1.rreq_valid, dut.u_slice1.rret_pull_valid, dut.u_slice1.wb_valid,
            dut.u_slice1.wb_head_valid, dut.u_slice1.sts_idle, dut.u_slice1.sts_overflow,
            dut.u_slice1.bist_done, dut.u_slice1.bist_fail,
            dut.u_slice2.upd_enq_credit, dut.u_slice2.upd_crd_credit, dut.u_slice2.rsp_valid, dut.u_slice2.rsp_no_hit,
            dut.u_slice2.upd_crd_pause, dut.u_slice2.rreq_valid, dut.u_slice2.rret_pull_valid, dut.u_slice2.wb_valid,
            dut.u_slice2.wb_head_valid, dut.u_slice2.sts_idle, dut.u_slice2.sts_overflow,
            dut.u_slice2.bist_done, dut.u_slice2.bist_fail,
            dut.u_slice3.upd_enq_credit, dut.u_slice3.upd_crd_credit, dut.u_slice3.rsp_valid, dut.u_slice3.rsp_no_hit,
            dut.u_slice3.upd_crd_pause, dut.u_slice3.rreq_valid, dut.u_slice3.rret_pull_valid, dut.u_slice3.wb_valid,
            dut.u_slice3.wb_head_valid, dut.u_slice3.sts_idle, dut.u_slice3.sts_overflow,
            dut.u_slice3.bist_done, dut.u_slice3.bist_fail};
  endfunction

  // Read half a cycle after the edge, once the outputs have settled.
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(top_controls()) || $isunknown(slice_controls())) begin
        errors++;
        if (errors <= 10)
          $display("ERROR cycle %0d: top control outputs %b, slice control outputs %b", cycle, top_controls()[15:4],
                   slice_controls());
      end
    end
  end

  // TRAFFIC
  // Updates to random queues, so that fills evict and write back; every record read returns
  // record 0 after a fixed delay.
  logic [6:0]  pending_tags[$];
  longint      pending_due[$];
  logic        axi_edge;
  logic        read_taken;
  logic        address_taken;
  logic        data_taken;

  always @(posedge clk) begin
    cycle++;
    axi_edge = cfg_clk_en;
    if (enq_valid && enq_ready)
      enqueues++;
    if (crd_valid && crd_ready)
      grants++;
    if (rsp_valid && rsp_ready)
      responses++;
    if (rm_rd_valid && rm_rd_ready) begin
      reads++;
      pending_tags.push_back(rm_rd_tag);
      pending_due.push_back(cycle + MEMORY_DELAY);
    end
    if (rm_wr_valid && rm_wr_ready)
      writes++;
    if (rm_rdata_valid && rm_rdata_ready) begin
      void'(pending_tags.pop_front());
      void'(pending_due.pop_front());
    end
    if (axi_edge && cfg_rvalid)
      axi_reads++;
    read_taken = axi_edge && cfg_arvalid && cfg_arready;
    address_taken = axi_edge && cfg_awvalid && cfg_awready;
    data_taken = axi_edge && cfg_wvalid && cfg_wready;

    // Inputs change a quarter period after the edge.
    #(CORE_PERIOD / 4);
    cfg_clk_en = ~cfg_clk_en;
    cfg_arvalid = cfg_arvalid && !read_taken;
    cfg_awvalid = cfg_awvalid && !address_taken;
    cfg_wvalid = cfg_wvalid && !data_taken;
    if (!enq_valid || enq_ready) begin
      enq_valid = traffic && $urandom_range(99) < 60;
      enq_data = {10'd0, 20'($urandom), 14'(64 + $urandom_range(1400)), 3'($urandom), 17'($urandom)};
    end
    if (!crd_valid || crd_ready) begin
      crd_valid = traffic && $urandom_range(99) < 60;
      crd_data = {24'd0, 20'($urandom_range(3000)), 3'd0, 17'($urandom)};
    end
    rsp_ready = $urandom_range(99) < 90;
    rm_rd_ready = $urandom_range(99) < 90;
    rm_wr_ready = $urandom_range(99) < 90;
    rm_rdata_valid = pending_due.size() > 0 && pending_due[0] <= cycle;
    rm_rdata_tag = pending_tags.size() > 0 ? pending_tags[0] : 7'd0;
  end

  // AXI
  // Reads of ID and STATUS, each beside a write to STATUS_CLEAR; an address is held until it is
  // taken on an AXI edge.
  task automatic axi_accesses();
    repeat (4) begin
      @(posedge clk);
      wait (!cfg_arvalid && !cfg_awvalid && !cfg_wvalid);
      repeat (20)
        @(posedge clk);
      #(CORE_PERIOD / 2);
      cfg_araddr = cfg_araddr == 12'h000 ? 12'h008 : 12'h000;
      cfg_arvalid = 1'b1;
      cfg_awvalid = 1'b1;
      cfg_wvalid = 1'b1;
    end
  endtask

  // TAP
  // From Test-Logic-Reset to Run-Test/Idle, then a 32-bit IDCODE scan back to Run-Test/Idle.
  task automatic tap_idcode();
    logic steps[$];
    steps = '{1, 1, 1, 1, 1, 0, 1, 0};
    repeat (32)
      steps.push_back(1'b0);
    steps.push_back(1'b1);
    steps.push_back(1'b1);
    steps.push_back(1'b0);
    foreach (steps[index]) begin
      @(negedge tck);
      tms = steps[index];
    end
  endtask

  // RUN
  initial begin
    cycle = 0;
    errors = 0;
    checked_cycles = 0;
    enqueues = 0;
    grants = 0;
    responses = 0;
    reads = 0;
    writes = 0;
    axi_reads = 0;
    checking = 1'b0;
    traffic = 1'b0;
    cfg_clk_en = 1'b0;
    enq_valid = 1'b0;
    enq_data = '0;
    crd_valid = 1'b0;
    crd_data = '0;
    rsp_ready = 1'b1;
    rm_rd_ready = 1'b1;
    rm_rdata_valid = 1'b0;
    rm_rdata_tag = '0;
    rm_wr_ready = 1'b1;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = 12'h008;
    tms = 1'b1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (20)
      @(posedge clk);

    // Checks begin on the edge that the reset pins rise.
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES)
      @(posedge clk);

    traffic = 1'b1;
    fork
      axi_accesses();
      tap_idcode();
      repeat (TRAFFIC_CYCLES)
        @(posedge clk);
    join
    traffic = 1'b0;
    repeat (DRAIN_CYCLES)
      @(posedge clk);
    checking = 1'b0;

    $display("FIGURE checked_cycles %0d", checked_cycles);
    $display("FIGURE traffic enqueues %0d grants %0d responses %0d record_reads %0d record_writes %0d axi_reads %0d",
             enqueues, grants, responses, reads, writes, axi_reads);
    if (enqueues == 0 || grants == 0 || responses == 0 || reads == 0 || axi_reads == 0)
      $error("XCHECK FAIL: the traffic phase moved too little to count");
    else if (errors != 0)
      $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    else
      $display("XCHECK PASS: every control output known in %0d cycles after reset, idle and under traffic", checked_cycles);
    $finish;
  end

endmodule
