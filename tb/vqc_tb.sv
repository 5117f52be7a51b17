module vqc_tb;
  import vqc_bench_pkg::*;

  localparam int CHAINS = vqc_pkg::SCAN_CHAINS;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_STATUS_CLEAR = 12'h00C;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h010;
  localparam logic [11:0] REG_READ_COUNT = 12'h014;
  localparam logic [11:0] REG_WRITE_COUNT = 12'h018;
  localparam logic [11:0] REG_MASK = 12'h100;
  localparam logic [11:0] REG_BASE = 12'h180;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h5643_0001;
  localparam int QUIESCED_BIT = 0;
  localparam int FLUSH_BUSY_BIT = 1;
  localparam int BIST_ACTIVE_BIT = 2;
  localparam int OVERFLOW_BIT = 3;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h1564_C0DF;
  localparam int BIST_CYCLE_LIMIT = 5500;

  // ENGINE SIZES
  localparam int MISS_ENTRIES = 32;

  // CLOCK AND PHASES
  // Inputs change a quarter period after the rising edge and outputs are read a quarter
  // period before the next, so no reading races the design's own edge.
  real    period_ns;
  real    quarter;
  logic   clk;
  logic   drive_tick;
  logic   sample_tick;
  longint cycle;

  // DUT PORTS
  logic              rst_n;
  logic              cfg_rst_n;
  logic              cfg_clk_en;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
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
  logic [63:0]       rm_rdata;
  logic [6:0]        rm_rdata_tag;
  logic              rm_wr_valid;
  logic              rm_wr_ready;
  logic [16:0]       rm_wr_addr;
  logic [63:0]       rm_wr_data;
  logic              cfg_awvalid;
  logic              cfg_awready;
  logic [11:0]       cfg_awaddr;
  logic              cfg_wvalid;
  logic              cfg_wready;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_wstrb;
  logic              cfg_bvalid;
  logic              cfg_bready;
  logic [1:0]        cfg_bresp;
  logic              cfg_arvalid;
  logic              cfg_arready;
  logic [11:0]       cfg_araddr;
  logic              cfg_rvalid;
  logic              cfg_rready;
  logic [31:0]       cfg_rdata;
  logic [1:0]        cfg_rresp;
  logic              tck;
  logic              trst_n;
  logic              tms;
  logic              tdi;
  logic              tdo;

  // BENCH CONTROLS
  scoreboard sb;
  string     test;
  int        seed;
  longint    timeout_cycles;
  logic      checking;
  logic      tracing;
  int        core_reset_countdown;
  int        cfg_reset_countdown;
  int        core_low;
  int        core_high;
  int        cfg_low;
  logic      core_quiet;
  logic      cfg_quiet;
  logic      cfg_axi_quiet;
  logic      return_ready_free;
  logic      memory_reset;
  logic      bist_window;
  int        memory_generation;
  int        enqueue_valid_percent;
  int        credit_valid_percent;
  int        rsp_ready_percent;
  logic      rsp_hold;
  int        read_ready_percent;
  int        write_ready_percent;
  int        delay_min;
  int        delay_max;
  logic      hold_returns;
  logic      hold_writes;
  int        bready_percent;
  int        rready_percent;
  int        memory_errors;
  int        memory_outstanding;
  int        stale_outstanding;
  int        stale_returns;
  longint    written_at[int];
  int        refetches_after_write;
  int        axi_errors;
  longint    axi_read_address_cycle;
  longint    axi_write_accept_cycle;
  int        tap_errors;
  int        bench_errors;
  codec_t    traffic_codec;

  // PORT MONITOR STATE
  logic      response_waiting;
  logic      response_stalled;
  logic [63:0] stalled_response;
  longint    response_first;
  longint    reads_since_reset;
  longint    writes_since_reset;
  int        overflow_since_reset;
  int        overflow_base;
  int        overflow_sticky_base;
  logic      accepted_log[4096];
  logic      memory_log[4096];
  longint    quiet_since;
  longint    last_write_cycle[4];
  longint    last_enqueue_cycle;
  longint    last_grant_cycle;
  int        back_to_back_writes[4];
  int        slice_writes[4];
  logic [16:0] last_write_queue;
  logic [16:0] tag_queue[128];
  int          tag_generation[128];
  longint      read_cycle_of[int];
  longint      return_cycle_of[int];

  // WATCHED QUEUE
  typedef struct {
    longint cycle;
    longint shown;
    logic   fill;
    int     grants;
    longint grant_cycle;
  } watched_t;
  logic [16:0] watch_queue;
  watched_t    watch_log[$];
  longint      watch_grants[$];

  // FILL TIMING SWEEPS
  typedef enum {SWEEP_IDLE, SWEEP_BUSY, SWEEP_HELD, SWEEP_RELEASE} sweep_t;
  logic        busy_stream;
  int          busy_slice;
  int          sweep_serial;

  // WORKLOAD STATE
  logic      generating;
  int        cold_permille;
  int        grant_cold_permille;
  int        enqueue_turn;
  int        credit_turn;
  logic      single_slice;
  int        slice_choice;
  logic      measuring;
  longint    window_updates;
  longint    window_reads;
  int        window_latency;
  logic      miss_placed;          // misses placed by stream share and slice order
  int        pair_miss_permille;   // update pairs that carry a miss
  int        grant_miss_percent;   // share of the misses that grants carry
  logic      miss_random;          // each miss draws its slice
  logic      hit_random;           // each hit draws its slice
  int        miss_turn;
  logic      resident_hits;        // hits to resident queues, misses to fresh ones
  logic [1:0] pair_plan[longint];  // per update pair: enqueue misses, grant misses
  longint    enqueue_pairs;
  longint    credit_pairs;
  int        fresh_upper[128];     // next unused queue of each fresh set

  // PORT USE IN THE WINDOW
  longint    window_hit_responses;
  longint    window_fill_responses;
  longint    window_response_idle;
  longint    window_response_held;
  longint    window_enqueue_closed;
  longint    window_credit_closed;

  // DESIGN UNDER TEST
  vqc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_clk_en    (cfg_clk_en),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_data      (enq_data),
    .crd_valid     (crd_valid),
    .crd_ready     (crd_ready),
    .crd_data      (crd_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rm_rd_valid   (rm_rd_valid),
    .rm_rd_ready   (rm_rd_ready),
    .rm_rd_addr    (rm_rd_addr),
    .rm_rd_tag     (rm_rd_tag),
    .rm_rdata_valid(rm_rdata_valid),
    .rm_rdata_ready(rm_rdata_ready),
    .rm_rdata      (rm_rdata),
    .rm_rdata_tag  (rm_rdata_tag),
    .rm_wr_valid   (rm_wr_valid),
    .rm_wr_ready   (rm_wr_ready),
    .rm_wr_addr    (rm_wr_addr),
    .rm_wr_data    (rm_wr_data),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo)
  );

  // DRIVERS AND MODELS
  update_driver u_enqueue (
    .drive_tick   (drive_tick),
    .sample_tick  (sample_tick),
    .ready        (enq_ready),
    .valid_percent(enqueue_valid_percent),
    .valid        (enq_valid),
    .data         (enq_data)
  );

  update_driver u_credit (
    .drive_tick   (drive_tick),
    .sample_tick  (sample_tick),
    .ready        (crd_ready),
    .valid_percent(credit_valid_percent),
    .valid        (crd_valid),
    .data         (crd_data)
  );

  record_memory u_memory (
    .drive_tick         (drive_tick),
    .sample_tick        (sample_tick),
    .checking           (checking),
    .quiet              (core_quiet),
    .return_ready_free  (return_ready_free),
    .generation         (memory_generation),
    .read_ready_percent (read_ready_percent),
    .write_ready_percent(write_ready_percent),
    .delay_min          (delay_min),
    .delay_max          (delay_max),
    .hold_returns       (hold_returns),
    .hold_writes        (hold_writes),
    .memory_reset       (memory_reset),
    .rm_rd_valid        (rm_rd_valid),
    .rm_rd_ready        (rm_rd_ready),
    .rm_rd_addr         (rm_rd_addr),
    .rm_rd_tag          (rm_rd_tag),
    .rm_rdata_valid     (rm_rdata_valid),
    .rm_rdata_ready     (rm_rdata_ready),
    .rm_rdata           (rm_rdata),
    .rm_rdata_tag       (rm_rdata_tag),
    .rm_wr_valid        (rm_wr_valid),
    .rm_wr_ready        (rm_wr_ready),
    .rm_wr_addr         (rm_wr_addr),
    .rm_wr_data         (rm_wr_data),
    .errors             (memory_errors),
    .outstanding        (memory_outstanding),
    .stale_outstanding  (stale_outstanding),
    .stale_returns      (stale_returns)
  );

  axi_lite_driver u_axi (
    .drive_tick        (drive_tick),
    .sample_tick       (sample_tick),
    .checking          (checking && (cfg_rst_n ? 1'b1 : cfg_axi_quiet)),
    .abandon           (!cfg_rst_n),
    .bready_percent    (bready_percent),
    .rready_percent    (rready_percent),
    .cfg_clk_en        (cfg_clk_en),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .errors            (axi_errors),
    .read_address_cycle(axi_read_address_cycle),
    .write_accept_cycle(axi_write_accept_cycle)
  );

  tap_driver u_tap (
    .tdo   (tdo),
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .trst_n(trst_n),
    .errors(tap_errors)
  );

  // START VALUES
  initial begin
    cycle = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rsp_ready = 1'b0;
    checking = 1'b0;
    tracing = $test$plusargs("trace");
    core_reset_countdown = 16;
    cfg_reset_countdown = 16;
    core_low = 0;
    core_high = 0;
    cfg_low = 0;
    core_quiet = 1'b0;
    cfg_quiet = 1'b0;
    cfg_axi_quiet = 1'b0;
    return_ready_free = 1'b1;
    memory_reset = 1'b1;
    bist_window = 1'b0;
    memory_generation = 0;
    enqueue_valid_percent = 100;
    credit_valid_percent = 100;
    rsp_ready_percent = 100;
    rsp_hold = 1'b0;
    read_ready_percent = 100;
    write_ready_percent = 100;
    delay_min = 48;
    delay_max = 48;
    hold_returns = 1'b0;
    hold_writes = 1'b0;
    bready_percent = 100;
    rready_percent = 100;
    bench_errors = 0;
    response_waiting = 1'b0;
    response_stalled = 1'b0;
    stalled_response = '0;
    response_first = 0;
    reads_since_reset = 0;
    writes_since_reset = 0;
    overflow_since_reset = 0;
    overflow_base = 0;
    overflow_sticky_base = 0;
    quiet_since = 0;
    last_write_queue = '0;
    for (int index = 0; index < 128; index++) begin
      tag_queue[index] = '0;
      tag_generation[index] = -1;
    end
    last_enqueue_cycle = -100;
    last_grant_cycle = -100;
    watch_queue = '1;
    refetches_after_write = 0;
    for (int index = 0; index < 4096; index++) begin
      accepted_log[index] = 1'b0;
      memory_log[index] = 1'b0;
    end
    for (int index = 0; index < 4; index++) begin
      last_write_cycle[index] = -10;
      back_to_back_writes[index] = 0;
      slice_writes[index] = 0;
    end
    busy_stream = 1'b0;
    busy_slice = 0;
    sweep_serial = 0;
    generating = 1'b0;
    cold_permille = 500;
    grant_cold_permille = 500;
    enqueue_turn = 0;
    credit_turn = 2;
    single_slice = 1'b0;
    slice_choice = 0;
    measuring = 1'b0;
    window_updates = 0;
    window_reads = 0;
    window_latency = 0;
    miss_placed = 1'b0;
    pair_miss_permille = 950;
    grant_miss_percent = 0;
    miss_random = 1'b0;
    hit_random = 1'b0;
    miss_turn = 0;
    resident_hits = 1'b0;
    line_checking = 1'b0;
    enqueue_pairs = 0;
    credit_pairs = 0;
    foreach (fresh_upper[index])
      fresh_upper[index] = 0;
    window_hit_responses = 0;
    window_fill_responses = 0;
    window_response_idle = 0;
    window_response_held = 0;
    window_enqueue_closed = 0;
    window_credit_closed = 0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    quarter = period_ns / 4.0;
    clk = 1'b0;
    drive_tick = 1'b0;
    sample_tick = 1'b0;
    forever begin
      #(quarter);
      sample_tick = 1'b0;
      clk = 1'b1;
      #(quarter);
      drive_tick = 1'b1;
      #(quarter);
      clk = 1'b0;
      drive_tick = 1'b0;
      #(quarter);
      sample_tick = 1'b1;
    end
  end

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // DRIVE PHASE
  always @(posedge drive_tick) begin
    cycle++;
    rst_n = core_reset_countdown == 0;
    if (core_reset_countdown > 0)
      core_reset_countdown--;
    cfg_rst_n = cfg_reset_countdown == 0;
    if (cfg_reset_countdown > 0)
      cfg_reset_countdown--;
    if (rst_n) begin
      core_low = 0;
      if (core_high < 1000000)
        core_high++;
    end else begin
      core_high = 0;
      core_low++;
    end
    cfg_low = cfg_rst_n ? 0 : cfg_low + 1;
    if (rst_n && cfg_rst_n)
      memory_reset = 1'b0;

    // the synchronizers take up to three edges each way
    core_quiet = !rst_n && core_low >= 4;
    cfg_quiet = !cfg_rst_n && cfg_low >= 4;

    // The AXI outputs change only on AXI edges, so they follow a configuration reset at the first
    // AXI edge after it takes effect, one core cycle later at most.
    cfg_axi_quiet = !cfg_rst_n && cfg_low >= 5;
    return_ready_free = !rst_n || core_high < 6 || bist_window;
    rsp_ready = !rsp_hold && $urandom_range(99) < rsp_ready_percent;
  end

  // SAMPLE PHASE
  always @(posedge sample_tick) begin
    int latency;
    logic [1:0] written_slice;
    sb.cycle = cycle;
    if (checking) begin

      // ports held while the logic behind them is in reset
      if (core_quiet && (enq_ready || crd_ready))
        fail("update port ready during the core reset");
      if (core_quiet && rsp_valid)
        fail("response valid during the core reset");
      if (rst_n && stale_outstanding > 0 && (enq_ready || crd_ready))
        fail($sformatf("update port ready (enqueue %0b credit %0b) after a core reset with %0d reads from before it still out",
                       enq_ready, crd_ready, stale_outstanding));
      if (cfg_clk_en && ((core_quiet && core_low >= 6) || (cfg_quiet && cfg_low >= 6)) &&
          (cfg_awready || cfg_wready || cfg_arready))
        fail($sformatf("AXI ready (aw %0b w %0b ar %0b) during a %s reset", cfg_awready, cfg_wready, cfg_arready,
                       core_quiet ? "core" : "configuration"));

      // a shown response stays until it is taken, unless a core reset clears it
      if (response_stalled && rst_n && (!rsp_valid || rsp_data !== stalled_response))
        fail($sformatf("response %016h withdrawn or changed to %016h (valid %0b) before rsp_ready", stalled_response,
                       rsp_data, rsp_valid));
      response_stalled = rst_n && rsp_valid && !rsp_ready;
      stalled_response = rsp_data;

      // responses, oldest events first
      if (rsp_valid && !response_waiting) begin
        response_first = cycle;
        response_waiting = 1'b1;
      end
      if (!rsp_valid)
        response_waiting = 1'b0;
      if (tracing) begin
        if (rsp_valid && rsp_ready)
          $display("trace %0d response %016h", cycle, rsp_data);
        if (rm_wr_valid && rm_wr_ready)
          $display("trace %0d write %05h slice %0d %016h", cycle, rm_wr_addr, slice_of(rm_wr_addr), rm_wr_data);
        if (rm_rd_valid && rm_rd_ready)
          $display("trace %0d read %05h slice %0d tag %0d", cycle, rm_rd_addr, slice_of(rm_rd_addr), rm_rd_tag);
        if (rm_rdata_valid && rm_rdata_ready)
          $display("trace %0d return tag %0d %016h", cycle, rm_rdata_tag, rm_rdata);
        if (enq_valid && enq_ready)
          $display("trace %0d enqueue %016h", cycle, enq_data);
        if (crd_valid && crd_ready)
          $display("trace %0d grant %016h", cycle, crd_data);
        if (enq_valid && !enq_ready || crd_valid && !crd_ready)
          $display("trace %0d stall enqueue %0b credit %0b", cycle, enq_valid && !enq_ready, crd_valid && !crd_ready);
      end
      if (rsp_valid && rsp_ready) begin
        latency = sb.on_response(rsp_data, response_first);
        response_waiting = 1'b0;
        if (rsp_data[16:0] == watch_queue)
          watch_log.push_back('{cycle, response_first, rsp_data[25], int'(rsp_data[24:17]), sb.last_grant_cycle});
        if (measuring && latency > window_latency)
          window_latency = latency;
      end

      // Fill waits count only while both ports that can hold a fill response stay ready.
      if (!rsp_ready || !rm_wr_ready)
        sb.ports_held_last = cycle;
      if (rm_rdata_valid && rm_rdata_ready && tag_generation[rm_rdata_tag] == memory_generation) begin
        sb.on_return(tag_queue[rm_rdata_tag]);
        return_cycle_of[int'(tag_queue[rm_rdata_tag])] = cycle;
      end
      sb.check_fill_waits();

      // record memory
      if (rm_wr_valid && rm_wr_ready) begin
        sb.on_write(rm_wr_addr, rm_wr_data, 1'b0);
        writes_since_reset++;
        last_write_queue = rm_wr_addr;
        written_at[int'(rm_wr_addr)] = cycle;
        written_slice = slice_of(rm_wr_addr);
        slice_writes[written_slice]++;
        if (last_write_cycle[written_slice] == cycle - 1)
          back_to_back_writes[written_slice]++;
        last_write_cycle[written_slice] = cycle;
        if (line_checking)
          line_write(rm_wr_addr);
      end
      if (rm_rd_valid && rm_rd_ready) begin
        sb.on_read(rm_rd_addr, 1'b0);
        if (rm_rd_tag[6:5] != slice_of(rm_rd_addr))
          fail($sformatf("read of queue %05h (slice %0d) carries tag %0d of slice %0d", rm_rd_addr, slice_of(rm_rd_addr),
                         rm_rd_tag, rm_rd_tag[6:5]));
        reads_since_reset++;
        tag_queue[rm_rd_tag] = rm_rd_addr;
        tag_generation[rm_rd_tag] = memory_generation;
        read_cycle_of[int'(rm_rd_addr)] = cycle;
        if (written_at.exists(int'(rm_rd_addr)) && cycle - written_at[int'(rm_rd_addr)] < 100)
          refetches_after_write++;
        if (measuring)
          window_reads++;
        if (line_checking)
          line_read(rm_rd_addr);
      end

      // updates
      if (enq_valid && enq_ready) begin
        sb.on_enqueue(enq_data);
        last_enqueue_cycle = cycle;
      end
      if (crd_valid && crd_ready) begin
        sb.on_grant(crd_data);
        last_grant_cycle = cycle;
        if (crd_data[16:0] == watch_queue)
          watch_grants.push_back(cycle);
      end
      if (measuring) begin
        window_updates += (enq_valid && enq_ready) + (crd_valid && crd_ready);
        window_enqueue_closed += enq_valid && !enq_ready;
        window_credit_closed += crd_valid && !crd_ready;
        window_hit_responses += rsp_valid && rsp_ready && !rsp_data[25];
        window_fill_responses += rsp_valid && rsp_ready && rsp_data[25];
        window_response_idle += !rsp_valid;
        window_response_held += rsp_valid && !rsp_ready;
      end
      accepted_log[cycle % 4096] = (enq_valid && enq_ready) || (crd_valid && crd_ready);
      memory_log[cycle % 4096] = rm_rd_valid || rm_wr_valid;
      if (rsp_valid || rm_rd_valid || rm_wr_valid || enq_valid || crd_valid || memory_outstanding != 0)
        quiet_since = cycle;
    end

    // reset events after the transfers of this cycle
    if (core_low == 4) begin
      sb.generation++;
      memory_generation++;
    end
    if (core_high == 1 && checking) begin
      sb.resync();
      reads_since_reset = 0;
      writes_since_reset = 0;
      for (int index = 0; index < 4; index++)
        slice_writes[index] = 0;
      overflow_base = sb.overflow_writes;
      overflow_sticky_base = sb.overflow_writes;
      response_waiting = 1'b0;
      response_stalled = 1'b0;
    end
  end

  // ENGINE PROBE
  // The only references into the engine: the fill response store's valid bits, the fill that
  // writes its response at X, the miss entries' valid bits, and the port and arbiter conditions
  // counted below (ingress, egress fill registers, slice_in). It is compiled only for the
  // figure runs of the bench's make file, since the bench's own runs see the ports alone and also
  // run on netlists.
`ifdef VQC_STORE_PROBE
  `define FILL_STORE_VALID u_update.u_fill_response_store.entry_valid
  `define FILL_STORE_ANSWER u_update.u_fill_response_store.answers
  `define FILL_STORE_QID u_update.u_fill_response_store.x_qid
  `define MISS_ENTRY_VALID u_missq.entry_valid
  int store_high[4];

  // fill responses timed from their fill's X to the first response of their queue on the port
  int          x_wait_limit;
  longint      x_open[int];
  int          x_slice[int];
  bit          x_reported[int];
  int          x_waited[int];   // the last wait of each queue
  longint      rsp_held_last;
  int          x_waits;
  int          x_waits_excused;
  int          x_wait_worst;
  string       x_wait_worst_case;
  int          probe_answers[4];
  longint      probe_answer_cycle[4][$];
  logic [16:0] probe_answer_queue[4][$];

  // miss entry lifetimes, from allocation at X to the fill's X, for entries allocated in the window
  logic [31:0] entry_seen[4];
  longint      entry_since[4][32];
  bit          entry_counted[4][32];
  longint      lifetime_sum;
  int          lifetime_count;
  int          lifetime_worst;

  initial begin
    store_high = '{0, 0, 0, 0};
    if (!$value$plusargs("fill_x_wait_limit=%d", x_wait_limit))
      x_wait_limit = FILL_X_WAIT_LIMIT;
    rsp_held_last = 0;
    x_waits = 0;
    x_waits_excused = 0;
    x_wait_worst = 0;
    x_wait_worst_case = "";
    probe_answers = '{0, 0, 0, 0};
    entry_seen = '{0, 0, 0, 0};
    lifetime_sum = 0;
    lifetime_count = 0;
    lifetime_worst = 0;
  end

  always @(posedge sample_tick) begin
    int level[4];
    logic answer[4];
    logic [16:0] answer_qid[4];
    logic [31:0] valid[4];
    logic [16:0] qid;
    int waited;
    level[0] = $countones(dut.u_slice0.`FILL_STORE_VALID);
    level[1] = $countones(dut.u_slice1.`FILL_STORE_VALID);
    level[2] = $countones(dut.u_slice2.`FILL_STORE_VALID);
    level[3] = $countones(dut.u_slice3.`FILL_STORE_VALID);
    answer[0] = dut.u_slice0.`FILL_STORE_ANSWER;
    answer[1] = dut.u_slice1.`FILL_STORE_ANSWER;
    answer[2] = dut.u_slice2.`FILL_STORE_ANSWER;
    answer[3] = dut.u_slice3.`FILL_STORE_ANSWER;
    answer_qid[0] = dut.u_slice0.`FILL_STORE_QID;
    answer_qid[1] = dut.u_slice1.`FILL_STORE_QID;
    answer_qid[2] = dut.u_slice2.`FILL_STORE_QID;
    answer_qid[3] = dut.u_slice3.`FILL_STORE_QID;
    valid[0] = 32'(dut.u_slice0.`MISS_ENTRY_VALID);
    valid[1] = 32'(dut.u_slice1.`MISS_ENTRY_VALID);
    valid[2] = 32'(dut.u_slice2.`MISS_ENTRY_VALID);
    valid[3] = 32'(dut.u_slice3.`MISS_ENTRY_VALID);
    if (!checking || !rst_n || core_high < 2) begin
      x_open.delete();
      x_reported.delete();
      entry_seen = valid;
    end else begin
      for (int index = 0; index < 4; index++)
        if (level[index] > store_high[index])
          store_high[index] = level[index];

      // The bound holds with rsp_ready high, so a wait over a held port is counted apart.
      if (!rsp_ready)
        rsp_held_last = cycle;
      if (rsp_valid && rsp_ready && x_open.exists(int'(rsp_data[16:0]))) begin
        qid = rsp_data[16:0];
        waited = int'(cycle - x_open[int'(qid)]);
        if (rsp_held_last >= x_open[int'(qid)]) begin
          x_waits_excused++;
        end else begin
          x_waits++;
          if (waited > x_wait_worst) begin
            x_wait_worst = waited;
            x_wait_worst_case = $sformatf("queue %05h of slice %0d, fill at X in cycle %0d, answered in cycle %0d by a %s response",
                                          qid, x_slice[int'(qid)], x_open[int'(qid)], cycle, rsp_data[25] ? "fill" : "hit");
          end
          if (waited > x_wait_limit && !x_reported.exists(int'(qid)))
            fail($sformatf("queue %05h: fill at X in cycle %0d answered on the port %0d cycles later, over %0d",
                           qid, x_open[int'(qid)], waited, x_wait_limit));
        end
        x_waited[int'(qid)] = waited;
        x_open.delete(int'(qid));
        x_reported.delete(int'(qid));
      end
      foreach (x_open[key])
        if (!x_reported.exists(key) && rsp_held_last < x_open[key] && cycle - x_open[key] > x_wait_limit) begin
          x_reported[key] = 1'b1;
          fail($sformatf("queue %05h: fill at X in cycle %0d still unanswered on the port after %0d cycles",
                         key, x_open[key], x_wait_limit));
        end
      for (int index = 0; index < 4; index++)
        if (answer[index]) begin
          probe_answers[index]++;
          probe_answer_cycle[index].push_back(cycle);
          probe_answer_queue[index].push_back(answer_qid[index]);
          if (!x_open.exists(int'(answer_qid[index]))) begin
            x_open[int'(answer_qid[index])] = cycle;
            x_slice[int'(answer_qid[index])] = index;
          end
        end

      // miss entries
      for (int index = 0; index < 4; index++) begin
        for (int entry = 0; entry < 32; entry++) begin
          if (valid[index][entry] && !entry_seen[index][entry]) begin
            entry_since[index][entry] = cycle;
            entry_counted[index][entry] = measuring;
          end
          if (!valid[index][entry] && entry_seen[index][entry] && entry_counted[index][entry]) begin
            lifetime_sum += cycle - entry_since[index][entry];
            lifetime_count++;
            if (int'(cycle - entry_since[index][entry]) > lifetime_worst)
              lifetime_worst = int'(cycle - entry_since[index][entry]);
          end
        end
        entry_seen[index] = valid[index];
      end
    end
  end

  function automatic void report_store();
    int highest;
    highest = 0;
    foreach (store_high[index])
      if (store_high[index] > highest)
        highest = store_high[index];
    $display("bench: fill response store high-water by slice %0d %0d %0d %0d", store_high[0], store_high[1],
             store_high[2], store_high[3]);
    $display("FIGURE fill_store_high_water %0d", highest);
    $display("bench: %0d fill responses timed from their fill's X with rsp_ready high, worst %0d cycles (%s); %0d more behind a held port; limit %0d",
             x_waits, x_wait_worst, x_wait_worst_case, x_waits_excused, x_wait_limit);
    if (x_waits > 0)
      $display("FIGURE fill_x_wait_max_cycles %0d", x_wait_worst);
    if (lifetime_count > 0) begin
      $display("bench: %0d miss entries allocated in the window, lifetime mean %.1f, worst %0d cycles", lifetime_count,
               real'(lifetime_sum) / real'(lifetime_count), lifetime_worst);
      $display("FIGURE miss_lifetime_mean_cycles %.1f", real'(lifetime_sum) / real'(lifetime_count));
      $display("FIGURE miss_lifetime_max_cycles %0d", lifetime_worst);
    end
  endfunction

  // WHERE THE WINDOW'S CYCLES GO
  // Why each update port was closed, who asked for empty credit cycles, and what held the
  // slices' operations at L, summed over the four slices.
  `define INGRESS dut.u_ingress
  `define EGRESS dut.u_egress
  `define SLICE_IN(slice) dut.slice.u_slice_in
  longint cause_credit_gap;
  longint cause_credit_lane;
  longint cause_credit_room;
  longint cause_enqueue_lane;
  longint cause_gaps;
  longint cause_pause;
  longint cause_store_late;
  longint cause_aged;
  longint cause_register_late;
  longint cause_credit_entries;
  longint cause_enqueue_entries;
  longint cause_enqueue_slot;
  longint cause_fill_writeback;
  longint cause_fill_store;
  longint cause_fill_slot;
  longint cause_entries_out;
  longint cause_idle_store;
  longint cause_idle_register;

  initial begin
    cause_credit_gap = 0;
    cause_credit_lane = 0;
    cause_credit_room = 0;
    cause_enqueue_lane = 0;
    cause_gaps = 0;
    cause_pause = 0;
    cause_store_late = 0;
    cause_aged = 0;
    cause_register_late = 0;
    cause_credit_entries = 0;
    cause_enqueue_entries = 0;
    cause_enqueue_slot = 0;
    cause_fill_writeback = 0;
    cause_fill_store = 0;
    cause_fill_slot = 0;
    cause_entries_out = 0;
    cause_idle_store = 0;
    cause_idle_register = 0;
  end

  function automatic void count_slice(logic crd_waiting, logic credit_ok, logic enq_waiting, logic enqueue_ok,
                                      logic issue_enqueue, logic fill_ready, logic writeback_room, logic fill_ok,
                                      logic issue_fill, logic response_late, logic aged, int free_count,
                                      int updates_in_flight);
    cause_credit_entries += crd_waiting && !credit_ok;
    cause_enqueue_entries += enq_waiting && !enqueue_ok && free_count <= updates_in_flight + 4;
    cause_enqueue_slot += enqueue_ok && !issue_enqueue;
    cause_fill_writeback += fill_ready && !writeback_room;
    cause_fill_store += fill_ready && writeback_room && !fill_ok;
    cause_fill_slot += fill_ok && !issue_fill;
    cause_store_late += response_late;
    cause_aged += aged;
    cause_entries_out += free_count == 0;
  endfunction

  always @(posedge sample_tick) begin
    if (measuring) begin
      // the port's ready register was loaded from these on the last edge
      if (crd_valid && !crd_ready) begin
        if (`INGRESS.gap_q)
          cause_credit_gap++;
        else if (`INGRESS.u_crd_lane.held_q)
          cause_credit_lane++;
        else if (!`INGRESS.hit_room)
          cause_credit_room++;
      end
      if (enq_valid && !enq_ready && `INGRESS.u_enq_lane.held_q)
        cause_enqueue_lane++;
      cause_gaps += `INGRESS.gap_next;
      cause_pause += $countones(`INGRESS.upd_crd_pause);
      cause_register_late += $countones(`INGRESS.fill_late);
      if (!rsp_valid && `EGRESS.fill_valid_q != '0)
        cause_idle_register++;
      if (!rsp_valid && `EGRESS.fill_valid_q == '0 &&
          (dut.u_slice0.`FILL_STORE_VALID != '0 || dut.u_slice1.`FILL_STORE_VALID != '0 ||
           dut.u_slice2.`FILL_STORE_VALID != '0 || dut.u_slice3.`FILL_STORE_VALID != '0))
        cause_idle_store++;
      count_slice(`SLICE_IN(u_slice0).crd_waiting, `SLICE_IN(u_slice0).credit_ok, `SLICE_IN(u_slice0).enq_waiting,
                  `SLICE_IN(u_slice0).enqueue_ok, `SLICE_IN(u_slice0).issue_enqueue, `SLICE_IN(u_slice0).fill_ready,
                  `SLICE_IN(u_slice0).writeback_room, `SLICE_IN(u_slice0).fill_ok, `SLICE_IN(u_slice0).issue_fill,
                  `SLICE_IN(u_slice0).response_late, `SLICE_IN(u_slice0).enqueue_aged || `SLICE_IN(u_slice0).fill_aged,
                  int'(`SLICE_IN(u_slice0).free_count), int'(`SLICE_IN(u_slice0).updates_in_flight));
      count_slice(`SLICE_IN(u_slice1).crd_waiting, `SLICE_IN(u_slice1).credit_ok, `SLICE_IN(u_slice1).enq_waiting,
                  `SLICE_IN(u_slice1).enqueue_ok, `SLICE_IN(u_slice1).issue_enqueue, `SLICE_IN(u_slice1).fill_ready,
                  `SLICE_IN(u_slice1).writeback_room, `SLICE_IN(u_slice1).fill_ok, `SLICE_IN(u_slice1).issue_fill,
                  `SLICE_IN(u_slice1).response_late, `SLICE_IN(u_slice1).enqueue_aged || `SLICE_IN(u_slice1).fill_aged,
                  int'(`SLICE_IN(u_slice1).free_count), int'(`SLICE_IN(u_slice1).updates_in_flight));
      count_slice(`SLICE_IN(u_slice2).crd_waiting, `SLICE_IN(u_slice2).credit_ok, `SLICE_IN(u_slice2).enq_waiting,
                  `SLICE_IN(u_slice2).enqueue_ok, `SLICE_IN(u_slice2).issue_enqueue, `SLICE_IN(u_slice2).fill_ready,
                  `SLICE_IN(u_slice2).writeback_room, `SLICE_IN(u_slice2).fill_ok, `SLICE_IN(u_slice2).issue_fill,
                  `SLICE_IN(u_slice2).response_late, `SLICE_IN(u_slice2).enqueue_aged || `SLICE_IN(u_slice2).fill_aged,
                  int'(`SLICE_IN(u_slice2).free_count), int'(`SLICE_IN(u_slice2).updates_in_flight));
      count_slice(`SLICE_IN(u_slice3).crd_waiting, `SLICE_IN(u_slice3).credit_ok, `SLICE_IN(u_slice3).enq_waiting,
                  `SLICE_IN(u_slice3).enqueue_ok, `SLICE_IN(u_slice3).issue_enqueue, `SLICE_IN(u_slice3).fill_ready,
                  `SLICE_IN(u_slice3).writeback_room, `SLICE_IN(u_slice3).fill_ok, `SLICE_IN(u_slice3).issue_fill,
                  `SLICE_IN(u_slice3).response_late, `SLICE_IN(u_slice3).enqueue_aged || `SLICE_IN(u_slice3).fill_aged,
                  int'(`SLICE_IN(u_slice3).free_count), int'(`SLICE_IN(u_slice3).updates_in_flight));
    end
  end

  function automatic void report_causes();
    $display("bench: credit port closed %0d for empty credit cycles, %0d for input queue credit, %0d for hit room; enqueue port closed %0d for input queue credit",
             cause_credit_gap, cause_credit_lane, cause_credit_room, cause_enqueue_lane);
    $display("bench: empty credit cycles %0d, asked in %0d slice cycles of pause (%0d store late, %0d aged op) and %0d of late fill registers",
             cause_gaps, cause_pause, cause_store_late, cause_aged, cause_register_late);
    $display("bench: slice cycles at L: credit held for miss entries %0d, enqueue held for miss entries %0d, ready enqueue passed over %0d, no free miss entry %0d",
             cause_credit_entries, cause_enqueue_entries, cause_enqueue_slot, cause_entries_out);
    $display("bench: slice cycles at L: returned fill held for writeback room %0d, for store room %0d, ready fill passed over %0d",
             cause_fill_writeback, cause_fill_store, cause_fill_slot);
    $display("bench: response port idle with a fill register full %0d, with only store entries waiting %0d",
             cause_idle_register, cause_idle_store);
  endfunction
`else
  function automatic void report_store();
  endfunction

  function automatic void report_causes();
  endfunction
`endif

  // WATCHDOG
  // test=misses runs about 64,000 cycles, with the replacement orders of all 256 sets.
  initial begin
    string run_name;
    if (!$value$plusargs("timeout=%d", timeout_cycles)) begin
      timeout_cycles = 60000;
      if ($value$plusargs("test=%s", run_name) && run_name == "misses")
        timeout_cycles = 72000;
    end
    while (cycle < timeout_cycles)
      @(posedge sample_tick);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, timeout_cycles));
    finish_run();
  end

  // UPDATE WORDS
  // Bits that the formats leave unused carry noise, which the engine must ignore.
  function automatic logic [63:0] enqueue_word(logic [16:0] qid, int class_value, int length, int pointer);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[16:0] = qid;
    word[19:17] = class_value[2:0];
    word[33:20] = length[13:0];
    word[53:34] = pointer[19:0];
    return word;
  endfunction

  function automatic logic [63:0] grant_word(logic [16:0] qid, int grant);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[16:0] = qid;
    word[39:20] = grant[19:0];
    return word;
  endfunction

  task automatic send_enqueue(logic [16:0] qid);
    u_enqueue.push(enqueue_word(qid, $urandom_range(7), $urandom_range(255, 1), $urandom_range(1023)));
  endtask

  task automatic send_grant(logic [16:0] qid, int grant);
    u_credit.push(grant_word(qid, grant));
  endtask

  function automatic int small_grant();
    int grant;
    grant = $urandom_range(120, 1);
    return ($urandom_range(2) == 0) ? -grant : grant;
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge sample_tick);
  endtask

  // Waits until the update drivers are empty, every grant is answered and the ports have
  // been quiet for a while.
  task automatic drain(string what, int limit = 20000);
    longint start;
    start = cycle;
    while (cycle - start < limit &&
           (u_enqueue.waiting() != 0 || u_credit.waiting() != 0 || sb.pending_grants() != 0 ||
            cycle - quiet_since < 40))
      @(posedge sample_tick);
    if (cycle - start >= limit)
      fail($sformatf("%s: engine not idle after %0d cycles (%0d grants unanswered, %0d enqueues and %0d grants unsent, %0d reads out)",
                     what, limit, sb.pending_grants(), u_enqueue.waiting(), u_credit.waiting(), memory_outstanding));
  endtask

  // AXI HELPERS
  task automatic axi_write(logic [11:0] address, logic [31:0] word, logic [1:0] expected, string what);
    logic [1:0] response;
    u_axi.write(address, word, response);
    if (response !== expected)
      fail($sformatf("%s: write of %03h answered %b, expected %b", what, address, response, expected));
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] word, input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit completed;
    u_axi.read(address, word, response, completed);
    if (!completed || response !== expected)
      fail($sformatf("%s: read of %03h answered %b, expected %b", what, address, response, expected));
  endtask

  task automatic axi_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] word;
    axi_read(address, word, OKAY, what);
    if (word !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, word, expected));
  endtask

  task automatic program_codec(codec_t codec);
    for (int format = 0; format < 8; format++)
      for (int word = 0; word < 4; word++)
        axi_write(REG_MASK + 12'(16 * format + 4 * word), codec.masks[format][32 * word +: 32], OKAY, "mask write");
    for (int class_index = 0; class_index < 8; class_index++)
      axi_write(REG_BASE + 12'(4 * class_index), {8'd0, codec.bases[class_index]}, OKAY, "base write");
    sb.set_codec(codec);
  endtask

  task automatic expect_codec(codec_t codec, string what);
    for (int format = 0; format < 8; format++)
      for (int word = 0; word < 4; word++)
        axi_expect(REG_MASK + 12'(16 * format + 4 * word), codec.masks[format][32 * word +: 32], what);
    for (int class_index = 0; class_index < 8; class_index++)
      axi_expect(REG_BASE + 12'(4 * class_index), {8'd0, codec.bases[class_index]}, what);
  endtask

  task automatic load_codec(string path, int index, output codec_t codec);
    logic [127:0] words[0:63];
    $readmemh(path, words);
    for (int format = 0; format < 8; format++)
      codec.masks[format] = words[16 * index + format];
    for (int class_index = 0; class_index < 8; class_index++)
      codec.bases[class_index] = words[16 * index + 8 + class_index][23:0];
  endtask

  // Counters and sticky bits against the ports' history since the last core reset.
  // OVERFLOW is expected when the bench's own codec packed a record without a covering
  // mask since the bit was last cleared.
  task automatic check_counters(string what);
    logic [31:0] word;
    logic expect_overflow;
    expect_overflow = sb.overflow_writes > overflow_sticky_base;
    axi_expect(REG_READ_COUNT, 32'(reads_since_reset), what);
    axi_expect(REG_WRITE_COUNT, 32'(writes_since_reset), what);
    axi_expect(REG_OVERFLOW_COUNT, 32'(sb.overflow_writes - overflow_base), what);
    axi_read(REG_STATUS, word, OKAY, what);
    if (word[OVERFLOW_BIT] !== expect_overflow || word[31:OVERFLOW_BIT+1] !== '0)
      fail($sformatf("%s: STATUS %08h, expected OVERFLOW %0b and bits 31:4 clear", what, word, expect_overflow));
  endtask

  // FLUSH
  // Two reads of CONTROL that both show FLUSH bound a stretch in which the flush ran, so
  // no update may be accepted between them.
  task automatic flush_engine(string what, int limit = 12000);
    logic [31:0] word;
    longint start;
    longint busy_seen;
    logic status_busy;
    start = cycle;
    busy_seen = -1;
    sb.flush_request();
    axi_write(REG_CONTROL, 32'd1, OKAY, what);
    status_busy = 1'b1;
    forever begin
      axi_read(REG_CONTROL, word, OKAY, what);
      if (!word[0])
        break;
      if (busy_seen >= 0) begin
        check_no_activity(busy_seen, axi_read_address_cycle, 1'b0, what);
        if (!status_busy)
          fail($sformatf("%s: STATUS.FLUSH_BUSY low between two reads of CONTROL.FLUSH high", what));
      end
      busy_seen = cycle;
      axi_read(REG_STATUS, word, OKAY, what);
      status_busy = word[FLUSH_BUSY_BIT];
      if (cycle - start > limit) begin
        fail($sformatf("%s: flush not done after %0d cycles", what, limit));
        break;
      end
    end
    sb.flush_check();
  endtask

  function automatic void check_no_activity(longint from, longint to, logic memory_too, string what);
    for (longint index = from; index <= to && index > to - 4000; index++) begin
      if (accepted_log[index % 4096])
        fail($sformatf("%s: update accepted in cycle %0d while the ports were closed", what, index));
      if (memory_too && memory_log[index % 4096])
        fail($sformatf("%s: record memory request in cycle %0d during BIST", what, index));
    end
  endfunction

  // WORKLOAD GENERATOR
  // Each stream visits the slices in turn. A hot queue per set stays cached and the cold
  // queues are drawn from the rest of the ID space, so cold updates nearly always miss.
  function automatic logic [16:0] pick_queue(int slice_index, logic enqueue);
    logic [16:0] qid;
    logic [127:0] state;
    logic [23:0] credit;
    if ($urandom_range(999) >= (enqueue ? cold_permille : grant_cold_permille)) begin
      qid = qid_for(slice_index, $urandom_range(63), 9'h1FF);
      state = sb.truth_of(qid);
      if (!enqueue || (state[20:3] < 18'd50 && state[46:21] < 26'd28000))
        return qid;
    end
    return qid_for(slice_index, $urandom_range(63), $urandom_range(9'h1FE));
  endfunction

  function automatic int workload_grant(logic [16:0] qid);
    logic [127:0] state;
    int credit;
    int grant;
    state = sb.truth_of(qid);
    credit = int'(signed'(state[70:47]));
    grant = $urandom_range(700, 1);
    if (credit > 6000 || (credit > -6000 && $urandom_range(99) < 40))
      grant = -grant;
    return grant;
  endfunction

  function automatic int next_slice(ref int turn);
    int chosen;
    chosen = single_slice ? slice_choice : turn;
    turn = (turn + 1) % 4;
    return chosen;
  endfunction

  // MISS PLACEMENT
  // A stated share of the enqueue and grant pairs brings one miss, and grants carry the stated
  // share of the misses. The misses of both streams visit the slices in one turn, or each draws
  // its slice as the queue hash would. Hot queues that lose their lines add misses of their own,
  // which the default share of 95% leaves room for on the record read port. A hit enqueue goes to
  // a set's hot queue only while that queue's state stays inside the traffic masks.
  function automatic logic [16:0] placed_queue(logic enqueue);
    int slice_index;
    logic [16:0] qid;
    logic [127:0] state;
    int stream_percent;
    stream_percent = enqueue ? 100 - grant_miss_percent : grant_miss_percent;
    if ($urandom_range(99999) >= pair_miss_permille * stream_percent) begin
      if (hit_random)
        slice_index = $urandom_range(3);
      else if (enqueue)
        slice_index = next_slice(enqueue_turn);
      else
        slice_index = next_slice(credit_turn);
      for (int attempt = 0; attempt < 8; attempt++) begin
        qid = qid_for(slice_index, $urandom_range(63), 9'h1FF);
        state = sb.truth_of(qid);
        if (!enqueue || (state[20:3] < 18'd50 && state[46:21] < 26'd28000))
          return qid;
      end
    end
    slice_index = miss_random ? $urandom_range(3) : next_slice(miss_turn);
    return qid_for(slice_index, $urandom_range(63), $urandom_range(9'h1FE));
  endfunction

  // RESIDENT QUEUES
  // Three queues in each of sets 0 to 31 of every slice are made resident first and take every
  // hit. Each update pair draws one plan that both streams read, so a pair brings at most one
  // miss, and a miss goes to a queue never used before in sets 32 to 63, whose fills never
  // evict a resident queue.
  function automatic logic [1:0] pair_draw(logic enqueue);
    longint index;
    logic [1:0] plan;
    if (enqueue) begin
      index = enqueue_pairs;
      enqueue_pairs++;
    end
    else begin
      index = credit_pairs;
      credit_pairs++;
    end
    if (!pair_plan.exists(index)) begin
      plan = 2'b00;
      if ($urandom_range(999) < pair_miss_permille)
        plan = ($urandom_range(99) < grant_miss_percent) ? 2'b10 : 2'b01;
      pair_plan[index] = plan;
    end
    plan = pair_plan[index];
    if ((enqueue ? credit_pairs : enqueue_pairs) > index)
      pair_plan.delete(index);
    return plan;
  endfunction

  function automatic logic [16:0] resident_queue(int slice_index, int set_index, int upper);
    return qid_for(slice_index, set_index, upper);
  endfunction

  function automatic logic [16:0] resident_pick(logic enqueue);
    logic [16:0] qid;
    logic [127:0] state;
    for (int attempt = 0; attempt < 8; attempt++) begin
      qid = resident_queue($urandom_range(3), $urandom_range(31), $urandom_range(2));
      state = sb.truth_of(qid);
      if (!enqueue || (state[20:3] < 18'd50 && state[46:21] < 26'd28000))
        return qid;
    end
    fail("workload: no resident queue left inside the traffic masks");
    return qid;
  endfunction

  function automatic logic [16:0] fresh_queue();
    int slice_index;
    int set_index;
    int upper;
    slice_index = miss_random ? $urandom_range(3) : next_slice(miss_turn);
    set_index = 32 + $urandom_range(31);
    upper = fresh_upper[slice_index * 32 + set_index - 32];
    if (upper > 9'h1FF)
      fail($sformatf("workload: no fresh queue left in set %0d of slice %0d", set_index, slice_index));
    fresh_upper[slice_index * 32 + set_index - 32] = upper + 1;
    return qid_for(slice_index, set_index, upper);
  endfunction

  function automatic int resident_grant(logic [16:0] qid);
    int credit;
    int grant;
    logic [127:0] state;
    state = sb.truth_of(qid);
    credit = int'(signed'(state[70:47]));
    grant = $urandom_range(300, 1);
    if (credit > 6000 || (credit > -6000 && $urandom_range(99) < 50))
      grant = -grant;
    return grant;
  endfunction

  always @(posedge sample_tick) begin
    logic [16:0] qid;
    logic [1:0] plan;
    if (generating && resident_hits) begin
      while (u_enqueue.waiting() < 3) begin
        plan = pair_draw(1'b1);
        qid = plan[0] ? fresh_queue() : resident_pick(1'b1);
        u_enqueue.push(enqueue_word(qid, $urandom_range(7), $urandom_range(15), $urandom_range(1023)));
      end
      while (u_credit.waiting() < 3) begin
        plan = pair_draw(1'b0);
        if (plan[1])
          u_credit.push(grant_word(fresh_queue(), $urandom_range(300, 1)));
        else begin
          qid = resident_pick(1'b0);
          u_credit.push(grant_word(qid, resident_grant(qid)));
        end
      end
    end
    else if (generating) begin
      while (u_enqueue.waiting() < 3) begin
        qid = miss_placed ? placed_queue(1'b1) : pick_queue(next_slice(enqueue_turn), 1'b1);
        u_enqueue.push(enqueue_word(qid, $urandom_range(7), $urandom_range(1023, 1), $urandom_range(1023)));
      end
      while (u_credit.waiting() < 3) begin
        qid = miss_placed ? placed_queue(1'b0) : pick_queue(next_slice(credit_turn), 1'b0);
        u_credit.push(grant_word(qid, workload_grant(qid)));
      end
    end
  end

  task automatic traffic(int cycles, int permille);
    cold_permille = permille;
    grant_cold_permille = permille;
    generating = 1'b1;
    wait_cycles(cycles);
    generating = 1'b0;
  endtask

  // RESETS
  task automatic start_up();
    while (core_reset_countdown > 0 || cfg_reset_countdown > 0)
      @(posedge sample_tick);
    u_tap.release_reset();
    wait_cycles(4);
    checking = 1'b1;
    wait_cycles(4);
    u_tap.reset_by_tms();
  endtask

  task automatic core_reset(int length);
    @(posedge drive_tick);
    $display("bench: core reset in cycle %0d with %0d reads outstanding", cycle, memory_outstanding);
    core_reset_countdown = length;
    wait_cycles(length + 1);
  endtask

  task automatic finish_run();
    int total;
    total = bench_errors + sb.errors + memory_errors + axi_errors + tap_errors;
    $display("bench: %0d enqueues, %0d grants, %0d hit and %0d fill responses (%0d grants merged), %0d reads, %0d writes",
             sb.enqueues_accepted, sb.grants_accepted, sb.hit_responses, sb.fill_responses, sb.merged_grants,
             sb.reads_accepted, sb.writes_accepted);
    $display("bench: %0d cycles, worst hit latency %0d (%s)", cycle, sb.latency_worst, sb.latency_worst_case);
    $display("bench: %0d fill responses timed from their record's return with the ports ready, worst %0d cycles (%s); %0d more behind a held port",
             sb.fill_waits, sb.fill_wait_worst, sb.fill_wait_worst_case, sb.fill_waits_excused);
    if (sb.fill_waits > 0)
      $display("FIGURE fill_wait_max_cycles %0d", sb.fill_wait_worst);
    report_store();
    $display("bench: errors: bench %0d scoreboard %0d memory %0d AXI %0d TAP %0d",
             bench_errors, sb.errors, memory_errors, axi_errors, tap_errors);
    if (total != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Every run ends flushed, and each record in the memory must then equal its queue's state.
  task automatic finish_clean(string what);
    int checked;
    generating = 1'b0;
    drain({what, " drain"});
    flush_engine({what, " final flush"});
    drain({what, " after the final flush"});
    checked = sb.final_check();
    $display("bench: %0d queue records checked after the final flush", checked);
  endtask

  // TAP HELPERS
  task automatic mbist_control(logic start, logic abort);
    logic [3:0] captured;
    logic [63:0] ignored;
    u_tap.shift_ir(IR_MBIST_CTRL, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
    u_tap.shift_dr(2, {62'd0, abort, start}, ignored);
  endtask

  task automatic mbist_status(output logic [37:0] status);
    logic [3:0] captured;
    logic [63:0] value;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
    u_tap.shift_dr(38, 64'd0, value);
    status = value[37:0];
  endtask

  // The core cycle in which the last data register scan captured.
  function automatic longint capture_cycle();
    return cycle - longint'(($realtime - u_tap.capture_time) / period_ns) - 1;
  endfunction

  task automatic expect_idcode(string what);
    logic [63:0] value;
    u_tap.shift_dr(32, 64'd0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE scan gave %08h", what, value[31:0]));
  endtask

  // No record write until a fifth queue comes to a set, then exactly one, of one of the four.
  task automatic fill_order(int slice_index, int set_index, int upper, string what);
    longint writes_before;
    logic [16:0] members[4];
    writes_before = sb.writes_accepted;
    for (int way = 0; way < 4; way++) begin
      members[way] = qid_for(slice_index, set_index, upper + way);
      send_grant(members[way], 3);
      drain(what);
    end
    if (sb.writes_accepted != writes_before)
      fail($sformatf("%s: %0d record writes while the set still had a free way", what, sb.writes_accepted - writes_before));
    send_grant(qid_for(slice_index, set_index, upper + 4), 3);
    drain(what);
    if (sb.writes_accepted != writes_before + 1)
      fail($sformatf("%s: the fifth queue of a set caused %0d writes", what, sb.writes_accepted - writes_before));
    else if (last_write_queue != members[0] && last_write_queue != members[1] &&
             last_write_queue != members[2] && last_write_queue != members[3])
      fail($sformatf("%s: the eviction wrote queue %05h, not one of the set", what, last_write_queue));
  endtask

  // WORKLOAD
  task automatic run_workload();
    int warm;
    int window;
    string order;
    if (!$value$plusargs("warm=%d", warm))
      warm = 2000;
    if (!$value$plusargs("window=%d", window))
      window = 4000;
    // Enqueues carry the misses and grants go to cached queues, as the fabric scheduler grants
    // queues that it knows to be backlogged. Every grant needs a response of its own on a port of
    // one response a cycle, so grants that miss use up the spare port cycles (see the sizing notes).
    if (!$value$plusargs("cold=%d", cold_permille))
      cold_permille = 950;
    if (!$value$plusargs("grant_cold=%d", grant_cold_permille))
      grant_cold_permille = 0;
    if (!$value$plusargs("credit_percent=%d", credit_valid_percent))
      credit_valid_percent = 100;

    // +pair_misses=N (permille), +grant_miss_share=N (percent) and +miss_order, +hit_order (turn
    // or random) replace the cold draws by misses placed per update pair
    if ($value$plusargs("pair_misses=%d", pair_miss_permille))
      miss_placed = 1'b1;
    if ($value$plusargs("grant_miss_share=%d", grant_miss_percent))
      miss_placed = 1'b1;
    if ($value$plusargs("miss_order=%s", order)) begin
      miss_placed = 1'b1;
      miss_random = order == "random";
      if (order != "random" && order != "turn")
        fail($sformatf("workload: miss_order %s is neither turn nor random", order));
    end
    if ($value$plusargs("hit_order=%s", order)) begin
      miss_placed = 1'b1;
      hit_random = order == "random";
      if (order != "random" && order != "turn")
        fail($sformatf("workload: hit_order %s is neither turn nor random", order));
    end
    // +resident_hits sends every hit to resident queues and every miss to a fresh queue, with
    // one miss in every update pair unless +pair_misses says otherwise
    if ($test$plusargs("resident_hits")) begin
      resident_hits = 1'b1;
      miss_placed = 1'b1;
      if (!$value$plusargs("pair_misses=%d", pair_miss_permille))
        pair_miss_permille = 1000;
      if (hit_random)
        fail("workload: resident hits draw their queue at random, so hit_order does not apply");
    end
    if (grant_miss_percent < 0 || grant_miss_percent > 100)
      fail($sformatf("workload: grant_miss_share %0d is not a percentage", grant_miss_percent));
    if (pair_miss_permille < 0 || pair_miss_permille > 1000)
      fail($sformatf("workload: pair_misses %0d is not a permille", pair_miss_permille));
    if (miss_placed)
      $display("bench: misses in %0d of 1000 update pairs, %0d%% of them from grants, misses %0s, hits %0s",
               pair_miss_permille, grant_miss_percent, miss_random ? "random" : "in turn",
               resident_hits ? "to 384 resident queues" : hit_random ? "random" : "in turn");
    program_codec(traffic_codec);
    if (resident_hits) begin
      for (int slice_index = 0; slice_index < 4; slice_index++)
        for (int set_index = 0; set_index < 32; set_index++)
          for (int upper = 0; upper < 3; upper++)
            send_grant(resident_queue(slice_index, set_index, upper), 1);
      drain("workload residents");
    end
    generating = 1'b1;
    wait_cycles(warm);
    measuring = 1'b1;
    sb.latency_worst = 0;
    wait_cycles(window);
    measuring = 1'b0;
    generating = 1'b0;
    credit_valid_percent = 100;
    $display("bench: worst hit latency in the window %0d (%s)", sb.latency_worst, sb.latency_worst_case);
    $display("bench: window of %0d cycles, response port %0d hits, %0d fills, %0d idle, %0d held; enqueue port closed %0d, credit port closed %0d",
             window, window_hit_responses, window_fill_responses, window_response_idle, window_response_held,
             window_enqueue_closed, window_credit_closed);
    report_causes();
    $display("FIGURE updates_per_cycle %.4f", real'(window_updates) / real'(window));
    $display("FIGURE misses_per_slice_cycle %.4f", real'(window_reads) / real'(4 * window));
    $display("FIGURE hit_latency_max_cycles %0d", window_latency);
    finish_clean("workload");
    check_counters("workload");
  endtask

  // SAME QUEUE
  task automatic run_same_queue();
    logic [16:0] target;
    logic [16:0] cold;
    logic [16:0] group[8];
    logic [16:0] pair[2];
    logic [16:0] spread[4];
    logic [16:0] fresh[96];
    program_codec(traffic_codec);
    sb.strict_latency = 1'b1;

    // one cached queue from both streams every cycle
    target = qid_for(0, 5, 3);
    send_grant(target, 5);
    drain("warm one queue");
    for (int index = 0; index < 40; index++) begin
      send_enqueue(target);
      send_grant(target, small_grant());
    end
    drain("one queue back to back");

    // one cold queue, merged misses then hits
    cold = qid_for(1, 7, 9);
    for (int index = 0; index < 70; index++) begin
      send_enqueue(cold);
      send_grant(cold, small_grant());
    end
    drain("cold queue back to back");

    // a burst of grants to one slice
    for (int index = 0; index < 8; index++) begin
      group[index] = qid_for(2, 3 * index, 17 + index);
      send_grant(group[index], 1);
    end
    drain("warm one slice");
    for (int index = 0; index < 120; index++) begin
      send_grant(group[index % 8], small_grant());
      send_enqueue(group[7 - index % 8]);
    end
    drain("one slice burst");

    // two queues of one set, alternating
    pair[0] = qid_for(3, 11, 40);
    pair[1] = qid_for(3, 11, 41);
    send_grant(pair[0], 2);
    send_grant(pair[1], 2);
    drain("warm one set");
    for (int index = 0; index < 60; index++) begin
      send_grant(pair[index % 2], small_grant());
      send_enqueue(pair[(index + 1) % 2]);
    end
    drain("one set alternating");

    // every slice in turn
    for (int index = 0; index < 4; index++) begin
      spread[index] = qid_for(index, 20, 50);
      send_grant(spread[index], 1);
    end
    drain("warm every slice");
    for (int index = 0; index < 80; index++) begin
      send_grant(spread[index % 4], small_grant());
      send_enqueue(spread[(index + 1) % 4]);
    end
    drain("slices in turn");

    // Two updates of one line two or three cycles apart, with other lines' updates between
    // them, so the second reads the first's result from W or from the write one edge older.
    // Each line takes one such pair and nothing later, so the final flush shows every field
    // that the second update kept.
    for (int trial = 0; trial < 96; trial++) begin
      fresh[trial] = qid_for(trial % 4, trial / 4, 52);
      send_grant(fresh[trial], 1);
    end
    for (int index = 0; index < 4; index++) begin
      send_grant(qid_for(index, 31, 53), 1);
      send_grant(qid_for(index, 32, 53), 1);
    end
    drain("warm the paired lines");
    for (int trial = 0; trial < 96; trial++) begin
      int apart;
      apart = 2 + (trial / 4) % 2;
      for (int step = 0; step <= apart; step++) begin
        logic [16:0] qid;
        qid = (step == 0 || step == apart) ? fresh[trial] : qid_for(trial % 4, 30 + step, 53);
        if (($urandom_range(2) != 0) ^ (step == apart))
          u_enqueue.push(enqueue_word(qid, $urandom_range(7), $urandom_range(255, 1), $urandom_range(20'hFFFFF)));
        else
          send_grant(qid, small_grant());
        wait_cycles(1);
      end
      wait_cycles(10);
    end
    drain("one line two cycles apart");

    // grants with gaps between them
    for (int index = 0; index < 30; index++) begin
      send_grant(target, small_grant());
      if (index % 3 == 0)
        send_enqueue(target);
      wait_cycles(1 + index % 3);
    end
    drain("spaced grants");

    // one grant alone
    sb.latency_worst = 0;
    wait_cycles(20);
    send_grant(target, 7);
    drain("lone grant");
    $display("bench: unloaded hit latency %0d cycles", sb.latency_worst);
    sb.strict_latency = 1'b0;
    finish_clean("same_queue");
    check_counters("same_queue");
  endtask

  // FILL TIMING
  // A grant stream of cached queues of one slice, one a cycle with two queued, so that credit
  // hits take every slot at X and a waiting fill response gets out only through the credit
  // port's hole. The sweep's own grants join the same queue.
  always @(posedge sample_tick) begin
    if (busy_stream)
      while (u_credit.waiting() < 2)
        send_grant(qid_for(busy_slice, $urandom_range(7), 230), small_grant());
  end

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge sample_tick);
  endtask

  // One queue misses with a grant, and two more grants of it, back to back, are accepted at a
  // chosen offset from a reference cycle. For SWEEP_IDLE, SWEEP_BUSY and SWEEP_HELD the reference
  // is the return of the queue's record, so the grants merge into the miss entry, hit in the
  // fill's own cycle at X or one to four cycles behind it, or come later. SWEEP_BUSY runs the grant
  // stream above on the queue's slice, SWEEP_HELD holds the response port and keeps the fill
  // response in the slice. For SWEEP_RELEASE the port is held until the reference, with another
  // fill response of the slice in its register at the top, so the second grant's hit meets the
  // queue's fill response in the cycle in which the slice would send it on. The offset reached
  // is measured at the ports, and a trial that misses its offset is repeated with the grants
  // moved by the difference, up to four times.
  task automatic fill_sweep(sweep_t mode, int first, int last, int cover_first, int cover_last);
    logic [16:0] queue;
    logic [16:0] other;
    logic [16:0] blockers[4];
    longint read_at;
    longint reference;
    longint release_at;
    longint start;
    int slice_index;
    int offset;
    int shift;
    int fill_grants;
    logic took_over;
    int merged;
    int taken;
    int after;
    int trials;
    bit covered[int];
    int outcome_at[int];
    logic flipped;
    string name;
    name = mode.name();
    merged = 0;
    taken = 0;
    after = 0;
    trials = 0;
    for (int index = 0; index < 4; index++) begin
      blockers[index] = qid_for(index, 62, 272);
      send_grant(blockers[index], 1);
      for (int set_index = 0; set_index < 8; set_index++)
        send_grant(qid_for(index, set_index, 230), 1);
    end
    drain({name, " warm"});
    sb.strict_latency = mode == SWEEP_IDLE || mode == SWEEP_BUSY;
    for (int target = first; target <= last; target++) begin
      shift = 0;
      for (int attempt = 0; attempt < 4; attempt++) begin
        slice_index = sweep_serial % 4;
        queue = qid_for(slice_index, 8 + (sweep_serial / 4) % 32, 280 + sweep_serial / 128);
        other = qid_for(slice_index, 40 + (sweep_serial / 4) % 20, 300 + sweep_serial / 80);
        sweep_serial++;
        trials++;
        watch_queue = queue;
        watch_log.delete();
        watch_grants.delete();
        read_cycle_of.delete(int'(queue));
        return_cycle_of.delete(int'(queue));
        if (mode == SWEEP_HELD || mode == SWEEP_RELEASE)
          send_grant(other, 5);
        send_grant(queue, 11);
        start = cycle;
        while (!read_cycle_of.exists(int'(queue)) && cycle - start < 300)
          @(posedge sample_tick);
        if (!read_cycle_of.exists(int'(queue))) begin
          fail($sformatf("%s: queue %05h never read", name, queue));
          break;
        end
        read_at = read_cycle_of[int'(queue)];
        reference = read_at + ((mode == SWEEP_RELEASE) ? 80 : delay_min);
        release_at = (mode == SWEEP_RELEASE) ? reference : reference + last + 12;
        fork
          if (mode == SWEEP_BUSY) begin
            wait_until(read_at + 30);
            busy_slice = slice_index;
            busy_stream = 1'b1;
            wait_until(reference + last + 30);
            busy_stream = 1'b0;
          end
          if (mode == SWEEP_HELD || mode == SWEEP_RELEASE) begin
            wait_until(read_at + 30);
            send_grant(blockers[(slice_index + 1) % 4], 2);
            wait_until(read_at + 32);
            rsp_hold = 1'b1;
            wait_until(release_at);
            rsp_hold = 1'b0;
          end
          begin
            wait_until(reference + target + shift - 1);
            send_grant(queue, 13);
            wait_cycles(1);
            send_grant(queue, 17);
          end
        join
        drain({name, " trial"});

        // where the second grant landed, and who answered it
        if (watch_grants.size() != 3 || (mode != SWEEP_RELEASE && !return_cycle_of.exists(int'(queue)))) begin
          fail($sformatf("%s: queue %05h with %0d grants accepted and no return seen", name, queue, watch_grants.size()));
          break;
        end
        offset = int'(watch_grants[1] - ((mode == SWEEP_RELEASE) ? release_at : return_cycle_of[int'(queue)]));
        covered[offset] = 1'b1;
        fill_grants = 0;
        took_over = 1'b0;
        foreach (watch_log[index]) begin
          if (watch_log[index].fill)
            fill_grants += watch_log[index].grants;
          else if (watch_log[index].grants > 1)
            took_over = 1'b1;
        end
        if (took_over) begin
          taken++;
          outcome_at[offset] = 1;
        end else if (fill_grants > 1) begin
          merged++;
          outcome_at[offset] = 3;
        end else begin
          after++;
          outcome_at[offset] = 2;
        end
        if (tracing)
          $display("trace %s offset %0d for %0d: fill response answers %0d, taken over %0b", name, offset, target,
                   fill_grants, took_over);
        if (offset == target)
          break;
        shift += target - offset;
      end
    end
    watch_queue = '1;
    sb.strict_latency = 1'b0;

    $display("bench: %s sweep, second grant at offsets %0d to %0d in %0d trials: %0d merged into the fill, %0d taken over by a hit, %0d answered apart",
             name, first, last, trials, merged, taken, after);
    for (int index = cover_first; index <= cover_last; index++)
      if (!covered.exists(index))
        fail($sformatf("%s sweep: no trial had its second grant accepted at offset %0d", name, index));
    if (taken == 0)
      fail($sformatf("%s sweep: no hit took over a waiting fill response", name));
    if (mode != SWEEP_RELEASE && merged == 0)
      fail($sformatf("%s sweep: no second grant merged into the miss entry", name));
    if ((mode == SWEEP_IDLE || mode == SWEEP_RELEASE) && after == 0)
      fail($sformatf("%s sweep: no fill response left before a later hit of its queue", name));

    // the cycle in which a hit stops taking the fill response over
    flipped = 1'b0;
    foreach (outcome_at[index])
      if (outcome_at[index] == 1 && outcome_at.exists(index + 1) && outcome_at[index + 1] == 2)
        flipped = 1'b1;
    if ((mode == SWEEP_IDLE || mode == SWEEP_RELEASE) && !flipped)
      fail($sformatf("%s sweep: no offset with a take-over followed at the next offset by a fill response sent first", name));
  endtask

  task automatic fill_timing();
    fill_sweep(SWEEP_IDLE, -6, 22, -4, 16);
    fill_sweep(SWEEP_BUSY, -6, 22, -4, 16);
    fill_sweep(SWEEP_HELD, -6, 22, -4, 16);
    // The credit port leaves empty cycles for the late fill responses here, so some offsets
    // cannot be reached, and the sweep is held to the offset at which the outcome changes.
    fill_sweep(SWEEP_RELEASE, -10, 14, 0, -1);
  endtask

  task automatic run_fill_timing();
    program_codec(traffic_codec);
    fill_timing();
    finish_clean("fill_timing");
    check_counters("fill_timing");
  endtask

  // FILL RESPONSE BOUND
  // Grants of one cached queue of slice 0 every cycle, so that credit hits take every slot at X
  // there; while bound_spread is set they go to cached queues of the other three slices instead.
  logic        bound_stream;
  logic        bound_spread;
  int          bound_turn;
  logic [16:0] bound_hot[4];

  initial begin
    bound_stream = 1'b0;
    bound_spread = 1'b0;
    bound_turn = 0;
  end

  always @(posedge sample_tick) begin
    if (bound_stream)
      while (u_credit.waiting() < 2) begin
        if (bound_spread) begin
          bound_turn = bound_turn % 3 + 1;
          send_grant(bound_hot[bound_turn], small_grant());
        end else begin
          send_grant(bound_hot[0], small_grant());
        end
      end
  end

  // Slice 0 gets five fill responses at X within a few cycles while every later grant hits
  // there, so the first goes to its register at the top and four wait in the store, the last of
  // them the response timed. The other slices' registers are kept full of young responses, so
  // that they take their turns at the port ahead of slice 0 and seldom ask for an empty credit
  // cycle: each of their records is held at the memory and released when that slice's previous
  // response leaves its register. A register whose response, or the next one in its store, has
  // waited 30 cycles is emptied by a grant of its queue, whose hit takes the response over
  // without a port cycle.
  task automatic run_fill_bound();
`ifdef VQC_STORE_PROBE
    logic [16:0] own[5];
    logic [16:0] supply[4][$];
    int          supply_count;
    int          released[4];
    int          removed[4];
    int          answer_base[4];
    longint      removed_at[4];
    logic        refreshing[4];
    int          base;
    int          refreshes;
    longint      start;
    longint      timed_x;
    longint      since;
    logic [16:0] timed;
    logic [16:0] held_queue;
    logic        all_read;
    logic [1:0]  rsp_slice;
    if (!$value$plusargs("supply=%d", supply_count))
      supply_count = 8;
    program_codec(traffic_codec);
    for (int index = 0; index < 4; index++) begin
      bound_hot[index] = qid_for(index, 60, 400);
      send_grant(bound_hot[index], 1);
    end
    drain("fill_bound warm");

    // the last fill response before the run is slice 0's, so the port's turn starts at slice 1
    send_grant(qid_for(0, 61, 400), 1);
    drain("fill_bound turn");

    // cold queues in sets of their own, so that no fill has a valid victim
    for (int k = 0; k < 5; k++) begin
      own[k] = qid_for(0, 8 + k, 410);
      u_memory.hold(own[k]);
      send_grant(own[k], small_grant());
    end
    for (int k = 0; k < supply_count; k++)
      for (int index = 1; index < 4; index++) begin
        supply[index].push_back(qid_for(index, 8 + k, 420));
        u_memory.hold(supply[index][k]);
        send_grant(supply[index][k], small_grant());
      end
    for (int index = 0; index < 4; index++) begin
      released[index] = 0;
      removed[index] = 0;
      removed_at[index] = 0;
      refreshing[index] = 1'b0;
      answer_base[index] = probe_answers[index];
    end
    bound_stream = 1'b1;
    start = cycle;
    all_read = 1'b0;
    while (!all_read && cycle - start < 400) begin
      @(posedge sample_tick);
      all_read = 1'b1;
      foreach (own[k])
        if (!read_cycle_of.exists(int'(own[k])))
          all_read = 1'b0;
      for (int index = 1; index < 4; index++)
        foreach (supply[index][k])
          if (!read_cycle_of.exists(int'(supply[index][k])))
            all_read = 1'b0;
    end
    if (!all_read)
      fail("fill_bound: cold queues not all read");

    // slice 0's five fills, with the grants moved to the other slices until they have issued
    base = probe_answers[0];
    bound_spread = 1'b1;
    foreach (own[k])
      u_memory.release_hold(own[k]);
    start = cycle;
    while (probe_answers[0] < base + 5 && cycle - start < 200)
      @(posedge sample_tick);
    bound_spread = 1'b0;
    if (probe_answers[0] < base + 5) begin
      fail("fill_bound: slice 0's five fills not at X");
      timed = own[4];
      timed_x = cycle;
    end else begin
      timed = probe_answer_queue[0][base + 4];
      timed_x = probe_answer_cycle[0][base + 4];
    end
    for (int k = 0; k < 5; k++)
      $display("bench: fill_bound slice 0 fill %0d of queue %05h at X in cycle %0d", k,
               probe_answer_queue[0][base + k], probe_answer_cycle[0][base + k]);

    // the other slices' supply: a first response for the register, a second for the store, then
    // one more each time that slice's register empties
    wait_cycles(8);
    for (int index = 1; index < 4; index++) begin
      u_memory.release_hold(supply[index][0]);
      released[index] = 1;
    end
    wait_cycles(20);
    for (int index = 1; index < 4; index++) begin
      u_memory.release_hold(supply[index][1]);
      released[index] = 2;
    end
    refreshes = 0;
    start = cycle;
    while (x_open.exists(int'(timed)) && cycle - start < 1000) begin
      @(posedge sample_tick);
      rsp_slice = slice_of(rsp_data[16:0]);
      // a response of the queue believed in a register: it left, or a hit took it over
      if (rsp_valid && rsp_ready && rsp_slice != 2'd0 &&
          probe_answers[rsp_slice] > answer_base[rsp_slice] + removed[rsp_slice] &&
          rsp_data[16:0] == probe_answer_queue[rsp_slice][answer_base[rsp_slice] + removed[rsp_slice]] &&
          (rsp_data[25] || rsp_data[24:17] > 8'd1)) begin
        if (tracing)
          $display("trace %0d fill_bound slice %0d register emptied by a %s response", cycle, rsp_slice,
                   rsp_data[25] ? "fill" : "hit");
        removed[rsp_slice]++;
        removed_at[rsp_slice] = cycle;
        refreshing[rsp_slice] = 1'b0;
        if (released[rsp_slice] < supply_count) begin
          u_memory.release_hold(supply[rsp_slice][released[rsp_slice]]);
          released[rsp_slice]++;
        end
      end

      // registers and stores kept young
      for (int index = 1; index < 4; index++)
        if (!refreshing[index] && probe_answers[index] > answer_base[index] + removed[index] + 1) begin
          since = probe_answer_cycle[index][answer_base[index] + removed[index]] + 3;
          if (removed_at[index] + 3 > since)
            since = removed_at[index] + 3;
          if (cycle - since >= 30 || cycle - probe_answer_cycle[index][answer_base[index] + removed[index] + 1] >= 30) begin
            held_queue = probe_answer_queue[index][answer_base[index] + removed[index]];
            if (tracing)
              $display("trace %0d fill_bound slice %0d register of queue %05h emptied by a grant", cycle, index,
                       held_queue);
            send_grant(held_queue, small_grant());
            refreshing[index] = 1'b1;
            refreshes++;
          end
        end

      // the record memory's 200-cycle bound
      for (int index = 1; index < 4; index++)
        while (released[index] < supply_count &&
               cycle - read_cycle_of[int'(supply[index][released[index]])] >= 185) begin
          u_memory.release_hold(supply[index][released[index]]);
          released[index]++;
        end
    end
    // A much shorter wait means the case no longer drives the response toward its bound.
    if (x_open.exists(int'(timed)) || !x_waited.exists(int'(timed)))
      fail($sformatf("fill_bound: the fill response of queue %05h never left", timed));
    else if (x_waited[int'(timed)] < 200)
      fail($sformatf("fill_bound: the fill response of queue %05h left %0d cycles after its X, under 200",
                     timed, x_waited[int'(timed)]));
    else
      $display("bench: fill_bound timed response of queue %05h, fill at X in cycle %0d, on the port %0d cycles later, %0d registers emptied by grants",
               timed, timed_x, x_waited[int'(timed)], refreshes);
    bound_stream = 1'b0;
    for (int index = 1; index < 4; index++)
      while (released[index] < supply_count) begin
        u_memory.release_hold(supply[index][released[index]]);
        released[index]++;
      end
    finish_clean("fill_bound");
    check_counters("fill_bound");
`else
    fail("test=fill_bound needs the bench built with VQC_STORE_PROBE, which times a fill from its X");
`endif
  endtask

  // MISSES, FILLS AND EVICTIONS
  task automatic run_misses();
    logic [16:0] ways[4];
    logic [16:0] newcomer;
    logic [16:0] target;
    logic [16:0] hot[4];
    int pairs_before;
    int absorbed_before;
    int absorbed_held;
    longint released;
    longint read_at;
    longint waited_from;
    logic [16:0] blocker;
    program_codec(traffic_codec);

    // an empty way is filled before any valid line is evicted
    fill_order(1, 9, 60, "fill order after reset");

    // grants of a queue at every offset from its fill
    fill_timing();

    // merges on cold queues of every slice
    for (int index = 0; index < 30; index++) begin
      for (int slice_index = 0; slice_index < 4; slice_index++) begin
        send_enqueue(qid_for(slice_index, 30, 70));
        send_grant(qid_for(slice_index, 30, 70), small_grant());
      end
    end
    drain("merges");

    // A fill evicts one of four busy ways while all four are being updated, and the
    // victim's queue misses again in the cycles after. Half the trials hold the write
    // channel, so the refetch has to wait for the writeback.
    for (int trial = 0; trial < 8; trial++) begin
      for (int way = 0; way < 4; way++) begin
        ways[way] = qid_for(trial % 4, 40 + trial, 80 + way);
        send_grant(ways[way], 7);
      end
      drain("victim set warm");
      newcomer = qid_for(trial % 4, 40 + trial, 90 + trial);
      send_grant(newcomer, 9);
      if (trial >= 4)
        send_grant(qid_for(trial % 4, 40 + trial, 100 + trial), 4);
      wait_cycles(35 + 5 * (trial % 4));
      hold_writes = trial % 2;
      for (int index = 0; index < 48; index++) begin
        send_enqueue(ways[index % 4]);
        send_grant(ways[(index + 1) % 4], small_grant());
      end
      wait_cycles(40);
      hold_writes = 1'b0;
      drain("victim in flight");
    end

    // A hit takes over the fill response of its queue until that response is shown at the port.
    // The port is held with another queue's hit in the output register, and the fill response of
    // a second queue of the target's slice takes that slice's register at the top, so the target's
    // fill response stays in the slice while hits of its queue arrive from 30 cycles after its
    // record's return. A fill response of the target shown after the release and followed by a hit
    // for a grant accepted 20 cycles before it was not taken over.
    absorbed_before = sb.absorbed_responses;
    for (int trial = 0; trial < 4; trial++) begin
      target = qid_for(trial, 50, 110);
      blocker = qid_for((trial + 1) % 4, 51, 111);
      send_grant(blocker, 1);
      drain("blocker warm");
      watch_queue = target;
      watch_log.delete();
      read_cycle_of.delete(int'(target));
      send_grant(qid_for(trial, 52, 112), 5);
      send_grant(target, 11);
      waited_from = cycle;
      while (!read_cycle_of.exists(int'(target)) && cycle - waited_from < 300)
        @(posedge sample_tick);
      read_at = read_cycle_of.exists(int'(target)) ? read_cycle_of[int'(target)] : cycle;
      wait_until(read_at + 36);
      send_grant(blocker, 2);
      wait_until(read_at + 38);
      rsp_hold = 1'b1;
      wait_until(read_at + 78 + 4 * trial);
      for (int index = 0; index < 30; index++)
        send_grant(target, 13 + index);
      wait_cycles(60);
      released = cycle;
      rsp_hold = 1'b0;
      drain("hit behind fill");
      foreach (watch_log[index]) begin
        if (index > 0 && watch_log[index - 1].fill && !watch_log[index].fill &&
            watch_log[index - 1].shown >= released && watch_log[index].grant_cycle <= released - 20)
          fail($sformatf("queue %05h: fill response (%0d grants) shown in cycle %0d, then a hit response for a grant accepted in cycle %0d while it waited in its slice",
                         target, watch_log[index - 1].grants, watch_log[index - 1].shown, watch_log[index].grant_cycle));
      end
    end
    watch_queue = '1;
    absorbed_held = sb.absorbed_responses - absorbed_before;

    // writebacks of one slice on consecutive cycles
    for (int set_index = 0; set_index < 64; set_index++)
      for (int way = 0; way < 4; way++)
        send_grant(qid_for(2, set_index, 120 + way), 1);
    drain("slice 2 warm");
    // The write channel is held in stretches, so the writeback buffer collects several
    // slice 2 records that can then leave on consecutive cycles.
    pairs_before = back_to_back_writes[2];
    single_slice = 1'b1;
    slice_choice = 2;
    cold_permille = 1000;
    grant_cold_permille = cold_permille;
    generating = 1'b1;
    for (int stretch = 0; stretch < 6; stretch++) begin
      hold_writes = 1'b1;
      wait_cycles(30);
      hold_writes = 1'b0;
      wait_cycles(30);
    end
    generating = 1'b0;
    single_slice = 1'b0;
    drain("slice 2 misses");
    $display("bench: %0d hit responses took over fill responses (%0d behind a held port), %0d queues fetched again soon after their writeback",
             sb.absorbed_responses, absorbed_held, refetches_after_write);
    if (absorbed_held == 0)
      fail("no hit response took over a fill response waiting behind the held port");
    if (refetches_after_write == 0)
      fail("no victim's queue was fetched again after its writeback");
    $display("bench: %0d pairs of slice 2 writebacks on consecutive cycles", back_to_back_writes[2] - pairs_before);
    if (back_to_back_writes[2] == pairs_before)
      fail("no two writebacks of one slice went out on consecutive cycles");

    // hit credits while the miss queue is nearly full of enqueue misses
    for (int index = 0; index < 4; index++) begin
      hot[index] = qid_for(3, index, 130);
      send_grant(hot[index], 2);
    end
    drain("hot queues warm");
    delay_min = 150;
    delay_max = 190;
    sb.strict_latency = 1'b1;
    for (int index = 0; index < 120; index++)
      send_enqueue(qid_for(3, $urandom_range(63, 4), 200 + index));
    wait_cycles(30);
    for (int index = 0; index < 150; index++) begin
      send_grant(hot[index % 4], small_grant());
      wait_cycles(2);
    end
    drain("full miss queue");

    // Hit credits with 1 to 3 miss entries free. The enqueue misses stay below the credit
    // reserve and grant misses take the entries beyond it, so a credit may then issue
    // whenever no update is in flight. The cache starts empty, so every cold queue misses.
    flush_engine("flush before the miss entry count");
    drain("after the flush");
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      int enqueue_misses;
      int grant_misses;
      enqueue_misses = 25 - 3 * slice_index;
      grant_misses = 29 + slice_index % 3 - enqueue_misses;
      for (int index = 0; index < 4; index++) begin
        hot[index] = qid_for(slice_index, index, 140);
        send_grant(hot[index], 2);
      end
      drain("hot queues warm");
      for (int index = 0; index < enqueue_misses; index++)
        send_enqueue(qid_for(slice_index, 4 + index, 210 + slice_index));
      wait_cycles(enqueue_misses + 10);
      for (int index = 0; index < grant_misses; index++)
        send_grant(qid_for(slice_index, 32 + index, 220 + slice_index), small_grant());
      wait_cycles(grant_misses + 12);
      for (int index = 0; index < 24; index++) begin
        send_grant(hot[index % 4], small_grant());
        wait_cycles(5);
      end
      drain("miss queue with a few entries free");
    end
    sb.strict_latency = 1'b0;
    delay_min = 48;
    delay_max = 48;

    // misses held for their writebacks, up to entry 22, at both parities of the FIFO place
    held_misses(1, 3, 16, 300);
    for (int parity = 0; parity < 2; parity++) begin
      int victims;
      victims = ((slice_writes[2] + 15) % 2 == parity) ? 16 : 15;
      held_misses(2, 23 - victims, victims, 310 + parity * 10);
    end

    // an enqueue merged into the last miss entry
    merge_into_last_entry(3, 340);

    // the last fill response store entry, late under a saturated credit stream and merged with a
    // second fill of its queue
    late_fill_in_last_entry(1, 360);
    merged_fill_in_last_entry(2, 370);

    // pkt_count at its largest value, merged and cached
    packet_count_limit();

    // victims by order of use, from an empty cache
    flush_engine("flush before the replacement orders");
    drain("after the flush before the replacement orders");
    replacement();
    finish_clean("misses");
    check_counters("misses");
  endtask

  // REPLACEMENT
  // The queues of one set in the order of their last use, oldest first, which gives each fill's
  // victim by the interface's rule alone.
  logic [16:0] recency[$];

  function automatic logic use_way(logic [16:0] qid, output logic [16:0] victim);
    victim = '0;
    for (int index = 0; index < recency.size(); index++) begin
      if (recency[index] == qid) begin
        recency.delete(index);
        recency.push_back(qid);
        return 1'b0;
      end
    end
    recency.push_back(qid);
    if (recency.size() <= 4)
      return 1'b0;
    victim = recency.pop_front();
    return 1'b1;
  endfunction

  function automatic logic cached(logic [16:0] qid);
    foreach (recency[index])
      if (recency[index] == qid)
        return 1'b1;
    return 1'b0;
  endfunction

  // Grants to queues of the set go back to back, then the engine drains. A queue not in the
  // set must be read, and the record writes must be exactly those of the victims that the
  // order of use gives. A streamed queue of the set is also enqueued in every cycle from the
  // first grant on, so that its hits sit in the pipeline right ahead of each fill and right
  // behind it, and its last use comes after the fills.
  task automatic replacement_step(logic [16:0] queues[$], string what, logic [16:0] streamed = '1);
    longint start;
    longint reads_before;
    longint writes_before;
    int misses;
    logic [16:0] victims[$];
    logic [16:0] victim;
    start = cycle;
    reads_before = sb.reads_accepted;
    writes_before = sb.writes_accepted;
    misses = 0;
    foreach (queues[index]) begin
      misses += int'(!cached(queues[index]));
      if (use_way(queues[index], victim))
        victims.push_back(victim);
      send_grant(queues[index], 1);
    end
    if (streamed != '1) begin
      if (!cached(streamed))
        fail($sformatf("%s: streamed queue %05h is not in the set", what, streamed));
      void'(use_way(streamed, victim));
      for (int index = 0; index < 120; index++)
        send_enqueue(streamed);
    end
    drain(what);
    if (sb.reads_accepted - reads_before != misses)
      fail($sformatf("%s: %0d record reads, expected %0d", what, sb.reads_accepted - reads_before, misses));
    if (sb.writes_accepted - writes_before != victims.size())
      fail($sformatf("%s: %0d record writes, expected %0d", what, sb.writes_accepted - writes_before, victims.size()));
    foreach (victims[index])
      if (!written_at.exists(int'(victims[index])) || written_at[int'(victims[index])] < start)
        fail($sformatf("%s: the least recently used queue %05h was not written back (last write of queue %05h)",
                       what, victims[index], last_write_queue));
  endtask

  // One grant a step, to the set's queues named by letter from A.
  task automatic replacement_order(int slice_index, int set_index, int upper, string steps, string name);
    logic [16:0] queues[$];
    for (int index = 0; index < steps.len(); index++) begin
      queues.delete();
      queues.push_back(qid_for(slice_index, set_index, upper + int'(steps[index]) - 65));
      replacement_step(queues, $sformatf("replacement %s, step %0d (%s)", name, index + 1, steps.substr(index, index)));
    end
  endtask

  // LINE ORDERS
  // Each set of each slice, a line (slice * 64 + set), takes grants in an order of its own. A
  // line has at most one grant out, and its next grant is sent only after the last one was
  // answered, so its victims follow from its own order of use. The lines' grants go back to
  // back, slices in turn, which keeps the misses of many sets in flight. Every record read and
  // write is checked against the line's order as it happens. One slice's writes keep their
  // order, so a line's victims must be written back in the order that they were evicted.
  localparam int POOL_SIZE = 6;
  logic        line_checking;
  string       line_phase;
  logic [16:0] line_victims[int][$];    // evicted by the order, not yet written back
  logic [16:0] line_queue[int];         // queue of the line's last grant
  int          line_grants[int];        // its accepted grants once that grant is in
  logic        line_reading[int];       // that grant missed, its read not yet seen
  int          line_of_queue[int];
  int          line_victims_checked;
  logic [16:0] line_recency[int][$];    // the line's queues, oldest first

  function automatic logic use_way_in(int line, logic [16:0] qid, output logic [16:0] victim);
    victim = '0;
    for (int index = 0; index < line_recency[line].size(); index++) begin
      if (line_recency[line][index] == qid) begin
        line_recency[line].delete(index);
        line_recency[line].push_back(qid);
        return 1'b0;
      end
    end
    line_recency[line].push_back(qid);
    if (line_recency[line].size() <= 4)
      return 1'b0;
    victim = line_recency[line].pop_front();
    return 1'b1;
  endfunction

  function automatic string line_name(int line);
    return $sformatf("set %0d of slice %0d", line % 64, line / 64);
  endfunction

  function automatic void line_write(logic [16:0] qid);
    int line;
    if (!line_of_queue.exists(int'(qid))) begin
      fail($sformatf("%s: queue %05h written back, which no set's order holds", line_phase, qid));
      return;
    end
    line = line_of_queue[int'(qid)];
    if (line_victims[line].size() == 0 || line_victims[line][0] != qid) begin
      fail($sformatf("%s: queue %05h of %s written back, not the least recently used (%0d victims due, next %05h)",
                     line_phase, qid, line_name(line), line_victims[line].size(),
                     line_victims[line].size() == 0 ? 17'h0 : line_victims[line][0]));
      return;
    end
    void'(line_victims[line].pop_front());
    line_victims_checked++;
  endfunction

  function automatic void line_read(logic [16:0] qid);
    int line;
    if (!line_of_queue.exists(int'(qid))) begin
      fail($sformatf("%s: queue %05h read, which no set's order holds", line_phase, qid));
      return;
    end
    line = line_of_queue[int'(qid)];
    if (!line_reading[line] || line_queue[line] != qid)
      fail($sformatf("%s: queue %05h of %s read, though the order of use keeps it cached", line_phase, qid,
                     line_name(line)));
    line_reading[line] = 1'b0;
  endfunction

  function automatic logic line_busy(int line);
    queue_history history;
    if (!line_queue.exists(line))
      return 1'b0;
    history = sb.lookup(line_queue[line]);
    return history.grants() < line_grants[line] || history.pending() != 0;
  endfunction

  // lines empty, after a flush
  function automatic void lines_clear();
    line_of_queue.delete();
    line_queue.delete();
    for (int line = 0; line < 256; line++) begin
      line_recency[line] = {};
      line_victims[line] = {};
      line_reading[line] = 1'b0;
    end
  endfunction

  task automatic line_wait(int line);
    while (line_busy(line))
      @(posedge sample_tick);
    if (line_reading[line])
      fail($sformatf("%s: grant of queue %05h of %s answered without a read", line_phase, line_queue[line],
                     line_name(line)));
  endtask

  task automatic line_grant(int line, logic [16:0] qid, output logic evicted, output logic [16:0] victim);
    line_reading[line] = 1'b1;
    foreach (line_recency[line][index])
      if (line_recency[line][index] == qid)
        line_reading[line] = 1'b0;
    evicted = use_way_in(line, qid, victim);
    if (evicted)
      line_victims[line].push_back(victim);
    line_queue[line] = qid;
    line_grants[line] = sb.lookup(qid).grants() + 1;
    send_grant(qid, small_grant());
  endtask

  // every miss read, every victim written back
  function automatic void lines_settled();
    for (int line = 0; line < 256; line++) begin
      if (line_reading[line])
        fail($sformatf("%s: grant of queue %05h of %s answered without a read", line_phase, line_queue[line],
                       line_name(line)));
      foreach (line_victims[line][place])
        fail($sformatf("%s: the least recently used queue %05h of %s was not written back", line_phase,
                       line_victims[line][place], line_name(line)));
    end
  endfunction

  // DIRECTED REPLACEMENT
  // Every line takes the same steps, named by way. A digit is a grant to the queue that the
  // line holds in that way, and a dash is a grant to a queue new to the set, which fills ways 0
  // to 3 in turn and then its victim's way. With these steps any comparator of a hit's or a
  // fill's touch that matches the wrong ways changes at least one victim, which
  // scripts/lru_steps.py checks on a model of one set's age matrix. Hitting every way last in
  // turn is not enough, because a matrix left with no oldest way gives way 0, which can be the
  // expected victim.
  localparam string DIRECTED_STEPS = "----1--2-0---2--0---2-23--3-1-1--3-";

  task automatic directed_replacement(int upper);
    longint start;
    int line;
    int fresh;
    int way;
    logic [16:0] line_ways[256][4];
    logic [16:0] qid;
    logic evicted;
    logic [16:0] victim;
    start = cycle;
    line_phase = "directed replacement";
    line_victims_checked = 0;
    lines_clear();
    line_checking = 1'b1;

    fresh = 0;
    for (int step = 0; step < DIRECTED_STEPS.len(); step++) begin
      for (int place = 0; place < 256; place++) begin
        line = (place % 4) * 64 + place / 4;
        line_wait(line);
        if (DIRECTED_STEPS[step] == "-") begin
          qid = qid_for(line / 64, line % 64, upper + fresh);
          line_of_queue[int'(qid)] = line;
          line_grant(line, qid, evicted, victim);
          way = fresh;
          for (int index = 0; index < 4; index++)
            if (evicted && line_ways[line][index] == victim)
              way = index;
          line_ways[line][way] = qid;
        end
        else
          line_grant(line, line_ways[line][DIRECTED_STEPS[step] - "0"], evicted, victim);
      end
      if (DIRECTED_STEPS[step] == "-")
        fresh++;
    end
    drain("directed replacement");
    line_checking = 1'b0;
    lines_settled();
    $display("bench: directed replacement orders, 256 sets, %0d victims checked in %0d cycles", line_victims_checked,
             cycle - start);
  endtask

  // RANDOM REPLACEMENT
  // Each line draws its grants from a pool of six queues of its own, never the queue of its
  // last grant, and goes on from the queues that the directed steps left in it.
  task automatic random_replacement(int steps, int upper);
    longint start;
    int line;
    int pick;
    int last_pick[256];
    logic evicted;
    logic [16:0] victim;
    start = cycle;
    line_phase = "random replacement";
    line_victims_checked = 0;
    for (line = 0; line < 256; line++) begin
      last_pick[line] = -1;
      for (pick = 0; pick < POOL_SIZE; pick++)
        line_of_queue[int'(qid_for(line / 64, line % 64, upper + pick))] = line;
    end
    line_checking = 1'b1;

    // one grant per line a round, never the line's last queue again
    for (int step = 0; step < steps; step++) begin
      for (int place = 0; place < 256; place++) begin
        line = (place % 4) * 64 + place / 4;
        line_wait(line);
        do
          pick = $urandom_range(POOL_SIZE - 1);
        while (pick == last_pick[line]);
        last_pick[line] = pick;
        line_grant(line, qid_for(line / 64, line % 64, upper + pick), evicted, victim);
      end
    end
    drain("random replacement");
    line_checking = 1'b0;
    lines_settled();
    $display("bench: random replacement, %0d steps in 256 sets, %0d victims checked in %0d cycles", steps * 256,
             line_victims_checked, cycle - start);
  endtask

  task automatic replacement();
    logic [16:0] queues[$];
    logic [16:0] hot;
    logic [16:0] victim;
    int steps;

    // C used third and fourth, so F evicts B; C to F then hit, and B evicts C
    recency.delete();
    replacement_order(0, 16, 420, "ABCCDEFCDEFB", "ABCCDEFCDEFB");

    // hits on the two oldest ways
    recency.delete();
    replacement_order(1, 17, 430, "ABCDBAEF", "ABCDBAEF");

    // E filled between hits of B
    recency.delete();
    replacement_order(2, 18, 440, "ABCDB", "ABCDB(E)FG");
    queues.push_back(qid_for(2, 18, 444));
    replacement_step(queues, "replacement ABCDB(E)FG, step E with B enqueued in every cycle", qid_for(2, 18, 441));
    replacement_order(2, 18, 440, "FG", "ABCDB(E)FG");

    // Two misses back to back. Their records are held at the memory and let go together, and
    // grants to a cached queue of the slice take every slot while the two records reach the
    // fill buffer, so that the two fills then issue in consecutive cycles.
    hot = qid_for(3, 20, 459);
    send_grant(hot, 1);
    drain("replacement, hot queue warm");
    recency.delete();
    replacement_order(3, 19, 450, "ABCDC", "ABCDC(EF)");
    queues.delete();
    queues.push_back(qid_for(3, 19, 454));
    queues.push_back(qid_for(3, 19, 455));
    foreach (queues[index]) begin
      u_memory.hold(queues[index]);
      read_cycle_of.delete(int'(queues[index]));
    end
    fork
      begin
        while (!read_cycle_of.exists(int'(queues[0])) || !read_cycle_of.exists(int'(queues[1])))
          @(posedge sample_tick);
        wait_cycles(60);
        u_memory.release_hold(queues[0]);
        u_memory.release_hold(queues[1]);
        wait_cycles(6);
        for (int index = 0; index < 7; index++)
          send_grant(hot, 1);
      end
    join_none
    replacement_step(queues, "replacement ABCDC(EF), E and F back to back");
    replacement_order(3, 19, 450, "DCEFA", "ABCDC(EF)");

    // C hit right ahead of the fill of E. The record of E is held until grants to C take every
    // slot, so that the fill issues in the cycle after the last of them. E evicts A either way,
    // and then F must evict C, used before E, and not E.
    recency.delete();
    replacement_order(0, 21, 460, "ABCD", "ABCD(CE)BDF");
    hot = qid_for(0, 21, 462);
    queues.delete();
    queues.push_back(qid_for(0, 21, 464));
    u_memory.hold(queues[0]);
    read_cycle_of.delete(int'(queues[0]));
    fork
      begin
        while (!read_cycle_of.exists(int'(queues[0])))
          @(posedge sample_tick);
        wait_cycles(60);
        u_memory.release_hold(queues[0]);
        wait_cycles(6);
        for (int index = 0; index < 7; index++)
          send_grant(hot, 1);
      end
    join_none
    void'(use_way(hot, victim));
    replacement_step(queues, "replacement ABCD(CE)BDF, step E with C hit in the cycles before it");
    replacement_order(0, 21, 460, "BDF", "ABCD(CE)BDF");

    // directed and then random orders in every set of every slice, from an empty cache
    flush_engine("flush before the line orders");
    drain("after the flush before the line orders");
    directed_replacement(486);
    if (!$value$plusargs("replacement_steps=%d", steps))
      steps = 32;
    random_replacement(steps, 480);
  endtask

  task automatic run_replacement();
    program_codec(traffic_codec);
    replacement();
    finish_clean("replacement");
    check_counters("replacement");
  endtask

  // Misses held while their queues' writebacks wait, placed in chosen miss entries. After a
  // flush the miss queue is empty and takes the lowest free entry first, so the padding misses,
  // whose returns are held, take the entries below first_held and the held misses the entries
  // from it upwards, in the order their victims joined the writeback FIFO. A held miss that asks
  // for its record before its write is accepted reads the old record and shows a wrong credit.
  task automatic held_misses(int slice_index, int first_held, int victims, int upper);
    logic [16:0] members[16][4];
    longint start;
    flush_engine("flush before the held misses");
    drain("after the flush before the held misses");

    // four queues in each victim set
    for (int set_index = 0; set_index < victims; set_index++) begin
      for (int way = 0; way < 4; way++) begin
        members[set_index][way] = qid_for(slice_index, set_index, upper + way);
        send_grant(members[set_index][way], 1);
      end
    end
    drain("held miss sets warm");

    // one eviction per set, with the writes held
    hold_writes = 1'b1;
    for (int set_index = 0; set_index < victims; set_index++)
      send_grant(qid_for(slice_index, set_index, upper + 4), 2);
    start = cycle;
    while ((u_credit.waiting() != 0 || sb.pending_grants() != 0) && cycle - start < 2000)
      @(posedge sample_tick);
    wait_cycles(20);

    // padding misses in empty sets, their returns held
    hold_returns = 1'b1;
    for (int index = 0; index < first_held; index++)
      send_grant(qid_for(slice_index, 32 + index, upper + 5), small_grant());
    wait_cycles(first_held + 20);

    // every member again, so each set's victim misses and is held
    for (int set_index = 0; set_index < victims; set_index++)
      for (int way = 0; way < 4; way++)
        send_grant(members[set_index][way], small_grant());
    wait_cycles(4 * victims + 60);
    hold_returns = 1'b0;
    wait_cycles(60);
    hold_writes = 1'b0;
    drain("held misses", 4000);
  endtask

  // The miss queue fills with grant misses whose returns are held, so the last grant takes the
  // last entry. An enqueue to that queue waits for the credit reserve and merges into the entry
  // once the first fills free it, so the fill takes the head pointer from the merged deltas.
  task automatic merge_into_last_entry(int slice_index, int upper);
    logic [16:0] last;
    flush_engine("flush before the full miss queue");
    drain("after the flush before the full miss queue");
    hold_returns = 1'b1;
    for (int index = 0; index < MISS_ENTRIES - 1; index++)
      send_grant(qid_for(slice_index, index, upper), small_grant());
    last = qid_for(slice_index, MISS_ENTRIES - 1, upper);
    send_grant(last, small_grant());
    while (u_credit.waiting() != 0)
      @(posedge sample_tick);
    wait_cycles(10);
    u_enqueue.push(enqueue_word(last, 5, 77, 20'h2A5));
    wait_cycles(2 * MISS_ENTRIES + 60);
    hold_returns = 1'b0;
    drain("merge into the last entry", 4000);
  endtask

  // Four fill responses of one slice wait while the port is held, with one fill response shown
  // there and the next in the slice's register at the top, so they take the slice's four store
  // entries in the order of their fills. Grants of the register's queue and of the first three
  // queues then lead a grant a cycle to cached queues of the slice, which takes every slot at X.
  // They take over those responses or follow them out, and none of it waits 48 cycles, so the
  // last entry's response stays alone in the store with the slice's fill credit back. It can then
  // leave only through the empty credit cycle that its slice asks for once it has waited 48
  // cycles. The bench allows it the specification's bound of 258 cycles after a fill, counted
  // here from the port's release.
  task automatic late_fill_in_last_entry(int slice_index, int upper);
    logic [16:0] early[2];
    logic [16:0] waiting[4];
    longint start;
    longint released;
    longint left_at;
    flush_engine("flush before the late fill in the last entry");
    drain("after the flush before the late fill in the last entry");
    for (int set_index = 0; set_index < 8; set_index++)
      send_grant(qid_for(slice_index, set_index, 230), 1);
    drain("late fill warm");

    rsp_hold = 1'b1;
    for (int k = 0; k < 2; k++) begin
      early[k] = qid_for(slice_index, 40 + k, upper);
      return_cycle_of.delete(int'(early[k]));
      send_grant(early[k], small_grant());
    end
    for (int k = 0; k < 4; k++) begin
      waiting[k] = qid_for(slice_index, 42 + k, upper);
      u_memory.hold(waiting[k]);
      send_grant(waiting[k], small_grant());
    end
    start = cycle;
    while (!return_cycle_of.exists(int'(early[1])) && cycle - start < 300)
      @(posedge sample_tick);
    wait_cycles(20);
    for (int k = 0; k < 4; k++) begin
      u_memory.release_hold(waiting[k]);
      wait_cycles(2);
    end
    wait_cycles(16);

    watch_queue = waiting[3];
    watch_log.delete();
    for (int k = 0; k < 3; k++)
      send_grant(waiting[k], small_grant());
    send_grant(early[1], small_grant());
    busy_slice = slice_index;
    busy_stream = 1'b1;
    wait_cycles(2);
    rsp_hold = 1'b0;
    released = cycle;
    left_at = -1;
    while (left_at < 0 && cycle - released <= FILL_X_WAIT_LIMIT) begin
      @(posedge sample_tick);
      foreach (watch_log[index])
        if (watch_log[index].fill)
          left_at = watch_log[index].cycle;
    end
    busy_stream = 1'b0;
    watch_queue = '1;
    if (left_at < 0)
      fail($sformatf("late fill in the last entry: the fill response of queue %05h still waits %0d cycles after the port's release, with every credit slot of its slice taken by a hit",
                     waiting[3], FILL_X_WAIT_LIMIT));
    else
      $display("bench: late fill response of queue %05h in the last store entry left %0d cycles after the port's release",
               waiting[3], left_at - released);
    drain("late fill in the last entry");
  endtask

  // Four fill responses take the slice's four store entries as above, hits take over the first
  // three, and the queue of the last is evicted by four enqueue misses of its own set while the port
  // stays held. Its next grant misses, so its second fill meets its first response still waiting
  // in the last entry, and the one response must then answer both grants.
  task automatic merged_fill_in_last_entry(int slice_index, int upper);
    logic [16:0] early[2];
    logic [16:0] waiting[4];
    logic [16:0] last;
    longint start;
    flush_engine("flush before the merged fill in the last entry");
    drain("after the flush before the merged fill in the last entry");

    rsp_hold = 1'b1;
    for (int k = 0; k < 2; k++) begin
      early[k] = qid_for(slice_index, 40 + k, upper);
      send_grant(early[k], small_grant());
    end
    for (int k = 0; k < 4; k++) begin
      waiting[k] = qid_for(slice_index, 42 + k, upper);
      u_memory.hold(waiting[k]);
      send_grant(waiting[k], small_grant());
    end
    last = waiting[3];
    written_at.delete(int'(last));
    wait_cycles(delay_min + 40);
    for (int k = 0; k < 4; k++) begin
      u_memory.release_hold(waiting[k]);
      wait_cycles(8);
    end
    wait_cycles(20);
    for (int k = 0; k < 3; k++)
      send_grant(waiting[k], small_grant());

    // The set was empty after the flush, so the last queue holds way 0 and the fourth enqueue
    // miss evicts it.
    for (int k = 0; k < 4; k++)
      send_enqueue(qid_for(slice_index, 45, upper + 1 + k));
    start = cycle;
    while (!written_at.exists(int'(last)) && cycle - start < 300)
      @(posedge sample_tick);
    if (!written_at.exists(int'(last)))
      fail($sformatf("merged fill in the last entry: queue %05h not written back", last));
    return_cycle_of.delete(int'(last));
    send_grant(last, small_grant());
    start = cycle;
    while (!return_cycle_of.exists(int'(last)) && cycle - start < 300)
      @(posedge sample_tick);
    wait_cycles(20);
    rsp_hold = 1'b0;
    drain("merged fill in the last entry");
  endtask

  // PACKET COUNT LIMIT
  // pkt_count holds at its largest value while every other field wraps. Records two below it
  // take five enqueues, merged into the miss entry of their fetch or applied to the cached line,
  // and a record at 0 takes five merged enqueues, of which only the first sets head. The codec
  // keeps every field that the cases reach, so each record is exact. A new codec drops the
  // bench's histories, so the records written so far are checked first.
  task automatic packet_count_limit();
    codec_t codec;
    flush_engine("flush before the packet count limit");
    drain("after the flush before the packet count limit");
    void'(sb.final_check());
    codec = '0;
    for (int format = 0; format < 8; format++) begin
      codec.masks[format][CLASS_LSB +: 3] = '1;
      codec.masks[format][PKT_LSB +: 18] = '1;
      codec.masks[format][DEPTH_LSB +: 12] = '1;
      codec.masks[format][CREDIT_LSB +: 8] = '1;
      codec.masks[format][HEAD_LSB +: 10] = '1;
      codec.masks[format][TAIL_LSB +: 10] = '1;
    end
    program_codec(codec);
    delay_min = 100;
    delay_max = 100;
    five_enqueues(0, PKT_MAX - 2, 1'b0, "merged at the limit");
    five_enqueues(1, PKT_MAX - 2, 1'b1, "cached at the limit");
    five_enqueues(2, 0, 1'b0, "merged from 0");
    delay_min = 48;
    delay_max = 48;
    $display("bench: packet count limit: %0d queue records checked", sb.final_check());
    program_codec(traffic_codec);
  endtask

  // Five enqueues, one a cycle, to a queue whose record holds start_count. A cached queue is
  // fetched first by a zero grant. Otherwise its record is held at the memory until 30 cycles
  // after the fifth enqueue, so that all five meet the miss entry of its one read.
  task automatic five_enqueues(int slice_index, int start_count, logic cached, string what);
    logic [16:0] qid;
    logic [127:0] start;
    logic [127:0] expected;
    logic [127:0] state;
    logic [63:0] record;
    bit overflow;
    longint reads_before;
    longint offered;
    int length;
    qid = qid_for(slice_index, 24, 400);
    start = '0;
    start[2:CLASS_LSB] = 3'd2;
    start[20:PKT_LSB] = 18'(start_count);
    start[46:DEPTH_LSB] = 26'd10;
    start[70:CREDIT_LSB] = 24'd40;
    start[90:HEAD_LSB] = 20'h111;
    start[110:TAIL_LSB] = 20'h222;
    record = pack_state(start, sb.codec, overflow);
    if (overflow)
      fail($sformatf("packet count limit, %s: the starting state packs only without a covering mask", what));
    u_memory.preload(qid, record);
    sb.preload(qid, record);
    read_cycle_of.delete(int'(qid));
    return_cycle_of.delete(int'(qid));
    reads_before = sb.reads_accepted;

    // cached, or held at the memory
    if (cached) begin
      send_grant(qid, 0);
      drain({"packet count limit, ", what, " fetch"});
    end
    else
      u_memory.hold(qid);

    // five enqueues
    expected = start;
    offered = cycle;
    for (int index = 0; index < 5; index++) begin
      length = 60 + 7 * index;
      u_enqueue.push(enqueue_word(qid, 2, length, 20'h300 + index));
      expected[46:DEPTH_LSB] = expected[46:DEPTH_LSB] + 26'(length);
    end
    while (u_enqueue.waiting() != 0 && cycle - offered < 100)
      @(posedge sample_tick);
    if (last_enqueue_cycle - offered != 5)
      fail($sformatf("packet count limit, %s: the five enqueues of queue %05h took %0d cycles", what, qid,
                     last_enqueue_cycle - offered));
    wait_cycles(30);
    if (!cached) begin
      if (!read_cycle_of.exists(int'(qid)) || return_cycle_of.exists(int'(qid)))
        fail($sformatf("packet count limit, %s: queue %05h not being fetched after its fifth enqueue (read %0b, returned %0b)",
                       what, qid, read_cycle_of.exists(int'(qid)), return_cycle_of.exists(int'(qid))));
      u_memory.release_hold(qid);
    end
    drain({"packet count limit, ", what});
    if (sb.reads_accepted - reads_before != 1)
      fail($sformatf("packet count limit, %s: %0d record reads, expected 1", what, sb.reads_accepted - reads_before));

    // the flushed record
    flush_engine({"packet count limit, ", what, " flush"});
    drain({"packet count limit, ", what, " after the flush"});
    expected[20:PKT_LSB] = (start_count + 5 > PKT_MAX) ? 18'(PKT_MAX) : 18'(start_count + 5);
    if (start_count == 0)
      expected[90:HEAD_LSB] = 20'h300;
    expected[110:TAIL_LSB] = 20'h304;
    expected[127:QID_LSB] = qid;
    state = unpack_record(u_memory.peek(qid), qid, sb.codec);
    $display("bench: packet count limit, %s: queue %05h record pkt_count %0d head %03h tail %03h depth %0d",
             what, qid, state[20:PKT_LSB], state[90:HEAD_LSB], state[110:TAIL_LSB], state[46:DEPTH_LSB]);
    if (state !== expected)
      fail($sformatf("packet count limit, %s: record of queue %05h is %016h, pkt_count %0d head %03h tail %03h depth %0d, expected %016h, %0d, %03h, %03h and %0d",
                     what, qid, u_memory.peek(qid), state[20:PKT_LSB], state[90:HEAD_LSB], state[110:TAIL_LSB],
                     state[46:DEPTH_LSB], pack_state(expected, sb.codec, overflow), expected[20:PKT_LSB],
                     expected[90:HEAD_LSB], expected[110:TAIL_LSB], expected[46:DEPTH_LSB]));
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    logic [31:0] word;
    run_merge_limit();
    program_codec(traffic_codec);
    read_ready_percent = 70;
    write_ready_percent = 60;
    delay_min = 10;
    delay_max = 190;
    rsp_ready_percent = 60;
    enqueue_valid_percent = 70;
    credit_valid_percent = 80;
    bready_percent = 40;
    rready_percent = 40;
    fork
      traffic(3000, 300);
      begin
        for (int index = 0; index < 12; index++) begin
          axi_read(REG_STATUS, word, OKAY, "status under traffic");
          axi_read(REG_READ_COUNT, word, OKAY, "count under traffic");
          hold_returns = index % 3 == 1;
          rsp_hold = index % 4 == 2;
          wait_cycles(150);
        end
        hold_returns = 1'b0;
        rsp_hold = 1'b0;
      end
    join
    read_ready_percent = 100;
    write_ready_percent = 100;
    rsp_ready_percent = 100;
    enqueue_valid_percent = 100;
    credit_valid_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    finish_clean("backpressure");
    check_counters("backpressure");
  endtask

  // MERGE LIMIT
  // A response answers at most 255 grants, and neither rsp_ready nor rm_wr_ready has a bound on
  // how long it stays low. Updates past what the engine can hold must wait at the ports.
  // The codec keeps every field that the two cases reach, so each record is exact.
  task automatic run_merge_limit();
    codec_t codec;
    codec = '0;
    for (int format = 0; format < 8; format++) begin
      codec.masks[format][CLASS_LSB +: 3] = '1;
      codec.masks[format][PKT_LSB +: 12] = '1;
      codec.masks[format][DEPTH_LSB +: 14] = '1;
      codec.masks[format][CREDIT_LSB +: 16] = '1;
      codec.masks[format][HEAD_LSB +: 8] = '1;
      codec.masks[format][TAIL_LSB +: 8] = '1;
    end
    program_codec(codec);
    merge_limit_response_port(1, 9'h120);
    merge_limit_write_channel(2, 9'h130);
  endtask

  // Ten fill responses of one slice fill its store, its register at the top and the output
  // register while rsp_ready is low, so the fills behind them wait. A grant a cycle to one more
  // cold queue of the slice is offered for 703 cycles meanwhile, more than a response can answer.
  task automatic merge_limit_response_port(int slice_index, int upper);
    logic [16:0] target;
    int accepted;
    int answered;
    int responses;
    target = qid_for(slice_index, 20, upper);
    watch_queue = target;
    watch_log.delete();
    rsp_hold = 1'b1;
    for (int index = 0; index < 10; index++)
      send_grant(qid_for(slice_index, index, upper), 1);
    wait_cycles(110);
    for (int index = 0; index < 703; index++)
      send_grant(target, 1);
    wait_cycles(703);
    u_credit.drop_unoffered();
    rsp_hold = 1'b0;
    drain("merge limit behind a held response port", 6000);
    accepted = sb.lookup(target).grants();
    answered = 0;
    responses = 0;
    foreach (watch_log[index]) begin
      answered += watch_log[index].grants;
      responses++;
    end
    $display("bench: merge limit, response port held: %0d grants of queue %05h accepted, %0d answered by %0d responses",
             accepted, target, answered, responses);
    if (answered != accepted)
      fail($sformatf("merge limit, response port held: %0d of %0d grants of queue %05h answered", answered, accepted,
                     target));
    watch_queue = '1;
  endtask

  // Every way of one slice is valid and the write channel is held, so the fills of further
  // misses take up the slice's writeback room. A cold queue then gets an enqueue of length 1 in
  // every cycle for 450 cycles, whose fill waits for writeback room. The flush after the release
  // must write its record with all of them.
  task automatic merge_limit_write_channel(int slice_index, int upper);
    logic [16:0] target;
    logic [127:0] state;
    for (int set_index = 0; set_index < 64; set_index++)
      for (int way = 0; way < 4; way++)
        u_enqueue.push(enqueue_word(qid_for(slice_index, set_index, upper + way), 1, 1, way));
    drain("merge limit ways warm");
    hold_writes = 1'b1;
    for (int index = 0; index < 24; index++)
      send_grant(qid_for(slice_index, index, upper + 4), 1);
    wait_cycles(120);
    target = qid_for(slice_index, 40, upper + 5);
    for (int index = 0; index < 450; index++)
      u_enqueue.push(enqueue_word(target, 2, 1, index % 256));
    wait_cycles(560);
    hold_writes = 1'b0;
    drain("merge limit behind a held write channel", 6000);
    flush_engine("flush after the merge limit");
    drain("after the merge limit flush");
    state = unpack_record(u_memory.peek(target), target, sb.codec);
    $display("bench: merge limit, write channel held: %0d enqueues of queue %05h accepted, record pkt_count %0d depth %0d",
             sb.lookup(target).enqueues(), target, state[20:PKT_LSB], state[46:DEPTH_LSB]);
    if (state[20:PKT_LSB] != 18'd450 || state[46:DEPTH_LSB] != 26'd450)
      fail($sformatf("merge limit, write channel held: record of queue %05h holds pkt_count %0d depth %0d, expected 450 and 450",
                     target, state[20:PKT_LSB], state[46:DEPTH_LSB]));
  endtask

  // CORE RESET
  task automatic run_reset_core();
    program_codec(traffic_codec);
    delay_min = 20;
    delay_max = 120;

    // alone in mid-traffic, with an AXI read and updates offered across it
    cold_permille = 400;
    grant_cold_permille = cold_permille;
    generating = 1'b1;
    wait_cycles(500);
    fork
      axi_expect(REG_ID, ID_VALUE, "read across the core reset");
    join_none
    core_reset(8);
    wait_cycles(500);
    generating = 1'b0;
    drain("after the first core reset");
    check_counters("after the first core reset");

    // two in quick succession with many reads out and late returns
    delay_min = 150;
    delay_max = 199;
    cold_permille = 700;
    grant_cold_permille = cold_permille;
    generating = 1'b1;
    wait_cycles(300);
    core_reset(6);
    wait_cycles(25);
    core_reset(6);
    wait_cycles(800);
    generating = 1'b0;
    drain("after two core resets");

    // returns held in the buffer and requests not yet taken when the reset comes
    delay_min = 5;
    delay_max = 20;
    read_ready_percent = 30;
    single_slice = 1'b1;
    slice_choice = 0;
    cold_permille = 800;
    grant_cold_permille = cold_permille;
    generating = 1'b1;
    wait_cycles(150);
    hold_returns = 1'b1;
    wait_cycles(60);
    hold_returns = 1'b0;
    wait_cycles(8);
    core_reset(6);
    read_ready_percent = 100;
    wait_cycles(300);
    generating = 1'b0;
    single_slice = 1'b0;
    delay_min = 48;
    delay_max = 48;
    $display("bench: %0d returns of reads from before a core reset", stale_returns);
    if (stale_returns == 0)
      fail("no read was outstanding across a core reset");
    finish_clean("reset_core");
    check_counters("reset_core");
  endtask

  // CONFIGURATION RESET
  task automatic run_reset_cfg();
    logic [1:0] response;
    codec_t cleared;
    int keys[$];
    int stale_before;
    program_codec(traffic_codec);
    cold_permille = 300;
    grant_cold_permille = cold_permille;
    generating = 1'b1;
    wait_cycles(300);

    // a write whose response is held back is abandoned by the reset
    bready_percent = 0;
    fork
      u_axi.write(REG_STATUS_CLEAR, 32'd0, response);
    join_none
    wait_cycles(16);
    @(posedge drive_tick);
    cfg_reset_countdown = 8;
    wait_cycles(3);
    fork
      axi_expect(REG_MASK + 12'h004, traffic_codec.masks[0][63:32], "read across the configuration reset");
    join_none
    wait_cycles(6);
    bready_percent = 100;
    wait_cycles(40);
    expect_codec(traffic_codec, "masks after the configuration reset");
    wait_cycles(400);
    generating = 1'b0;
    drain("after the configuration reset");

    // Every queue touched so far takes a zero grant, so each slice unpacks the records that were
    // written before the reset with its own copy of the masks, and the flush at the end packs
    // every line with it.
    foreach (sb.queues[key])
      if (sb.queues[key].touched)
        keys.push_back(key);
    foreach (keys[index])
      send_grant(17'(keys[index]), 0);
    drain("zero grants after the configuration reset", 40000);
    $display("bench: %0d queues fetched or hit after the configuration reset", keys.size());

    // The slot table keeps its stale marks: a core reset with late returns outstanding, then a
    // configuration reset alone while they are still due. Their returns must still be dropped.
    delay_min = 150;
    delay_max = 199;
    cold_permille = 700;
    grant_cold_permille = cold_permille;
    generating = 1'b1;
    wait_cycles(300);
    core_reset(6);
    wait_cycles(20);
    stale_before = stale_returns;
    @(posedge drive_tick);
    cfg_reset_countdown = 8;
    wait_cycles(400);
    generating = 1'b0;
    delay_min = 48;
    delay_max = 48;
    $display("bench: %0d returns of reads from before the core reset came after the configuration reset",
             stale_returns - stale_before);
    if (stale_returns == stale_before)
      fail("no return of a read from before the core reset came after the configuration reset");
    expect_codec(traffic_codec, "masks after the second configuration reset");
    finish_clean("reset_cfg");
    check_counters("reset_cfg");

    // both resets together clear the configuration
    @(posedge drive_tick);
    core_reset_countdown = 8;
    cfg_reset_countdown = 8;
    wait_cycles(20);
    cleared = '0;
    expect_codec(cleared, "masks after a full reset");
    sb.set_codec(cleared);
    axi_expect(REG_ID, ID_VALUE, "after a full reset");
    check_counters("after a full reset");

    // writes of MASK[0][0] and BASE[CUT_CLASS] cut by the configuration reset
    run_cut_writes();
    finish_clean("reset_cfg cut writes");
    check_counters("reset_cfg cut writes");
  endtask

  // WRITES CUT BY THE CONFIGURATION RESET
  // A write whose address and data were both accepted is applied whole, without a response, and
  // one whose address was not is dropped. Every slice's copy must hold what the register reads.
  // The pin falls a number of core cycles after the W handshake, while BRESP is held back, and
  // stays low for 10 cycles. A read is offered in the first cycle after the pin rises.
  localparam int CUT_CLASS = 1;
  localparam logic [31:0] CUT_MASK_OLD = 32'h1fe0_007f;
  localparam logic [31:0] CUT_MASK_NEW = 32'h1f1f_0080;
  localparam logic [31:0] CUT_BASE_OLD = 32'h00b1_b3c4;
  localparam logic [31:0] CUT_BASE_NEW = 32'h00fb_b334;
  logic cut_address_taken;   // handshakes seen since the cut write was offered
  logic cut_data_taken;

  // Mask 0 keeps only its low word, so that a record of format 0 depends on that word alone.
  function automatic codec_t cut_codec(logic [31:0] mask_word, logic [31:0] base);
    codec_t codec;
    codec = traffic_codec;
    codec.masks[0] = {96'd0, mask_word};
    codec.bases[CUT_CLASS] = base[23:0];
    return codec;
  endfunction

  task automatic run_cut_writes();
    int after[3] = '{1, 2, 10};
    int lags[3] = '{0, -3, -4};
    int lag;
    int upper;
    logic [31:0] mask_value;
    logic [31:0] base_value;
    upper = 400;
    program_codec(cut_codec(CUT_MASK_OLD, CUT_BASE_OLD));
    mask_value = CUT_MASK_OLD;
    base_value = CUT_BASE_OLD;

    // address and data together, then the address after the data, which a pin falling 1 or 2
    // cycles after the data may keep out
    foreach (lags[lag_index]) begin
      lag = lags[lag_index];
      foreach (after[index]) begin
        cut_write(REG_MASK, CUT_MASK_OLD, CUT_MASK_NEW, lag, after[index], mask_value);
        sb.set_codec(cut_codec(mask_value, base_value));
        check_slice_copies(upper++, $sformatf("MASK[0][0] cut %0d cycles after the W handshake, lag %0d", after[index],
                                              lag));
        cut_write(REG_BASE + 12'(4 * CUT_CLASS), CUT_BASE_OLD, CUT_BASE_NEW, lag, after[index], base_value);
        sb.set_codec(cut_codec(mask_value, base_value));
        check_slice_copies(upper++, $sformatf("BASE[%0d] cut %0d cycles after the W handshake, lag %0d", CUT_CLASS,
                                              after[index], lag));
      end
    end

    // a write waiting behind a read whose data is held back
    cut_behind_read(mask_value);
    sb.set_codec(cut_codec(mask_value, base_value));
    check_slice_copies(upper++, "MASK[0][0] cut while waiting behind a read");

    // a write refused while the engine is busy stays refused
    axi_write(REG_MASK, CUT_MASK_OLD, OKAY, "mask write before the refused write");
    sb.set_codec(cut_codec(CUT_MASK_OLD, base_value));
    cut_refused(mask_value);
    sb.set_codec(cut_codec(mask_value, base_value));
    check_slice_copies(upper++, "MASK[0][0] refused and cut");

    // a core reset alone lets the write finish; a full reset drops it and clears the copies
    write_across_core_reset();

    // a kept write that reaches the engine only after a core reset, then a write taken in the
    // first cycle after a core reset
    for (int gap = 1; gap <= 3; gap += 2) begin
      kept_across_core_reset(gap, mask_value);
      sb.set_codec(cut_codec(mask_value, base_value));
      check_slice_copies(upper++, $sformatf("MASK[0][0] kept, core reset %0d cycles after", gap));
    end
    for (int phase = 0; phase < 2; phase++) begin
      write_after_core_reset(phase, mask_value);
      sb.set_codec(cut_codec(mask_value, base_value));
      check_slice_copies(upper++, $sformatf("MASK[0][0] written after a core reset, phase %0d", phase));
    end
    for (int after = 2; after <= 3; after++) begin
      cut_by_full_reset(after, 0, REG_MASK, CUT_MASK_OLD);
      cut_by_full_reset(after, 0, REG_CONTROL, 32'd1);
      cut_by_full_reset(after, 1, REG_CONTROL, 32'd1);
    end
  endtask

  task automatic write_across_core_reset();
    logic [1:0] response;
    logic [31:0] value;
    bit completed;
    bit finished;
    string what;
    what = "write of MASK[0][0] across a core reset";
    axi_write(REG_MASK, CUT_MASK_OLD, OKAY, what);
    finished = 1'b0;
    fork
      begin
        u_axi.write_lagged(REG_MASK, CUT_MASK_NEW, 4'hF, 0, response, completed);
        finished = 1'b1;
      end
    join_none
    wait_data_taken();
    wait_cycles(2);
    core_reset_countdown = 10;
    while (!finished)
      @(posedge sample_tick);
    if (!completed || response !== OKAY)
      fail($sformatf("%s: answered %b, completed %0b", what, response, completed));
    axi_read(REG_MASK, value, OKAY, what);
    if (value !== CUT_MASK_NEW)
      fail($sformatf("%s: reads %08h, expected %08h", what, value, CUT_MASK_NEW));
    $display("bench: %s reads %08h", what, value);
  endtask

  // A read of another mask holds the engine while the configuration reset keeps the write, and a
  // core reset follows the configuration reset after the gap. The write is applied without a
  // response, since the engine is quiesced after the core reset.
  task automatic kept_across_core_reset(int gap, output logic [31:0] value);
    logic [1:0] read_response;
    logic [1:0] response;
    logic [31:0] word;
    bit read_completed;
    bit completed;
    string what;
    what = $sformatf("write of MASK[0][0] kept, core reset %0d cycles after the configuration reset", gap);
    axi_write(REG_MASK, CUT_MASK_OLD, OKAY, what);
    bready_percent = 0;
    rready_percent = 0;
    read_completed = 1'b0;
    completed = 1'b0;
    fork
      u_axi.read(REG_MASK + 12'd4, word, read_response, read_completed);
    join_none
    do
      @(posedge sample_tick);
    while (!(cfg_clk_en && cfg_arvalid && cfg_arready));
    fork
      u_axi.write_lagged(REG_MASK, CUT_MASK_NEW, 4'hF, 0, response, completed);
    join_none
    wait_data_taken();
    cfg_reset_countdown = 4;
    while (cfg_reset_countdown != 0 || !cfg_rst_n)
      @(posedge sample_tick);
    wait_cycles(gap - 1);
    core_reset_countdown = (gap == 1) ? 4 : 8;
    while (core_reset_countdown != 0 || !rst_n)
      @(posedge sample_tick);
    bready_percent = 100;
    rready_percent = 100;
    wait_cycles(20);
    axi_read(REG_MASK, value, OKAY, what);
    if (read_completed || completed)
      fail($sformatf("%s: the read or the write was answered across the resets", what));
    if (value !== CUT_MASK_NEW)
      fail($sformatf("%s: reads %08h, expected %08h", what, value, CUT_MASK_NEW));
    $display("bench: %s reads %08h", what, value);
  endtask

  // The write is offered during the core reset, so the port takes it at the first AXI edge at
  // which it is ready.
  task automatic write_after_core_reset(int phase, output logic [31:0] value);
    logic [1:0] response;
    bit completed;
    bit finished;
    longint rise;
    string what;
    what = $sformatf("write of MASK[0][0] in the first cycle after a core reset, phase %0d", phase);
    axi_write(REG_MASK, CUT_MASK_OLD, OKAY, what);
    wait_cycles(phase);
    core_reset_countdown = 8;
    while (!core_quiet)
      @(posedge sample_tick);
    finished = 1'b0;
    fork
      begin
        u_axi.write_lagged(REG_MASK, CUT_MASK_NEW, 4'hF, 0, response, completed);
        finished = 1'b1;
      end
    join_none
    while (!rst_n)
      @(posedge sample_tick);
    rise = cycle;
    while (!finished)
      @(posedge sample_tick);
    if (!completed || response !== OKAY)
      fail($sformatf("%s: answered %b, completed %0b", what, response, completed));
    axi_read(REG_MASK, value, OKAY, what);
    if (value !== CUT_MASK_NEW)
      fail($sformatf("%s: reads %08h, expected %08h", what, value, CUT_MASK_NEW));
    $display("bench: %s taken %0d cycles after the pin rose, answered %b, reads %08h", what,
             u_axi.write_accept_cycle - rise, response, value);
  endtask

  // The two pins overlap for one cycle at the end of the configuration reset, on either phase of
  // the AXI clock, after an odd and an even number of accesses. Neither the write in flight nor
  // the masks written before it survive, and no flush runs after the reset.
  task automatic cut_by_full_reset(int after, int extra, logic [11:0] address, logic [31:0] word);
    logic [1:0] response;
    logic [31:0] value;
    bit completed;
    codec_t cleared;
    string what;
    what = $sformatf("write of %08h at %03h cut by a full reset, pin %0d cycles after the W handshake, %0d more accesses",
                     word, address, after, extra);
    axi_write(REG_MASK, CUT_MASK_NEW, OKAY, what);
    axi_write(REG_BASE + 12'(4 * CUT_CLASS), CUT_BASE_NEW, OKAY, what);
    repeat (extra)
      axi_expect(REG_ID, ID_VALUE, what);
    bready_percent = 0;
    completed = 1'b0;
    fork
      u_axi.write_lagged(address, word, 4'hF, 0, response, completed);
    join_none
    wait_data_taken();
    wait_cycles(after);
    cfg_reset_countdown = 10;
    wait_cycles(9);
    core_reset_countdown = 10;
    while (core_reset_countdown != 0 || !rst_n || !cfg_rst_n)
      @(posedge sample_tick);
    bready_percent = 100;
    axi_read(REG_CONTROL, value, OKAY, what);
    if (value[0] !== 1'b0)
      fail($sformatf("%s: CONTROL reads %08h after the reset", what, value));
    axi_read(REG_MASK, value, OKAY, what);
    if (completed)
      fail($sformatf("%s: answered %b", what, response));
    if (value !== 32'd0)
      fail($sformatf("%s: MASK[0][0] reads %08h, expected 0", what, value));
    $display("bench: %s, MASK[0][0] reads %08h", what, value);
    cleared = '0;
    expect_codec(cleared, what);
    sb.set_codec(cleared);
    axi_write(REG_MASK, CUT_MASK_NEW, OKAY, what);
    axi_expect(REG_MASK, CUT_MASK_NEW, what);
    axi_write(REG_MASK, 32'd0, OKAY, what);
  endtask

  // Waits for the AXI edge of the W handshake.
  task automatic wait_data_taken();
    do
      @(posedge sample_tick);
    while (!(cfg_clk_en && cfg_wvalid && cfg_wready));
  endtask

  always @(posedge sample_tick) begin
    if (cfg_clk_en && cfg_awvalid && cfg_awready)
      cut_address_taken = 1'b1;
    if (cfg_clk_en && cfg_wvalid && cfg_wready)
      cut_data_taken = 1'b1;
  end

  // Pulls the pin low for 10 cycles, starting the given number of cycles after the last sample.
  task automatic pulse_cfg_reset(int after);
    wait_cycles(after);
    cfg_reset_countdown = 10;
    while (cfg_reset_countdown != 0 || !cfg_rst_n)
      @(posedge sample_tick);
  endtask

  task automatic cut_write(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value, int lag, int after,
                           output logic [31:0] value);
    logic [1:0] response;
    logic [31:0] expected;
    bit completed;
    string what;
    what = $sformatf("write of %08h over %08h at %03h, lag %0d, pin %0d cycles after the W handshake", new_value,
                     old_value, address, lag, after);
    axi_write(address, old_value, OKAY, what);
    axi_expect(address, old_value, what);
    bready_percent = 0;
    completed = 1'b0;
    cut_address_taken = 1'b0;
    cut_data_taken = 1'b0;
    fork
      u_axi.write_lagged(address, new_value, 4'hF, lag, response, completed);
    join_none
    wait_data_taken();
    pulse_cfg_reset(after);
    bready_percent = 100;
    axi_read(address, value, OKAY, what);
    expected = (cut_address_taken && cut_data_taken) ? new_value : old_value;
    if (completed)
      fail($sformatf("%s: answered %b", what, response));
    if (value !== expected)
      fail($sformatf("%s: reads %08h, expected %08h", what, value, expected));
    $display("bench: %s, address %0s, reads %08h", what, cut_address_taken ? "taken" : "not taken", value);
  endtask

  // The write waits while the read before it holds its data, and the reset abandons the read.
  task automatic cut_behind_read(output logic [31:0] value);
    logic [1:0] read_response;
    logic [1:0] response;
    logic [31:0] word;
    bit read_completed;
    bit completed;
    string what;
    what = "write of MASK[0][0] behind a held read";
    axi_write(REG_MASK, CUT_MASK_OLD, OKAY, what);
    rready_percent = 0;
    bready_percent = 0;
    read_completed = 1'b0;
    completed = 1'b0;
    fork
      u_axi.read(REG_ID, word, read_response, read_completed);
    join_none
    while (!cfg_rvalid)
      @(posedge sample_tick);
    fork
      u_axi.write_lagged(REG_MASK, CUT_MASK_NEW, 4'hF, 0, response, completed);
    join_none
    wait_data_taken();
    wait_cycles(20);
    pulse_cfg_reset(1);
    rready_percent = 100;
    bready_percent = 100;
    axi_read(REG_MASK, value, OKAY, what);
    if (read_completed || completed)
      fail($sformatf("%s: the read or the write was answered across the reset", what));
    if (value !== CUT_MASK_NEW)
      fail($sformatf("%s: reads %08h, expected %08h", what, value, CUT_MASK_NEW));
    $display("bench: %s reads %08h", what, value);
  endtask

  // A mask write while updates flow is refused; the reset drops its SLVERR and nothing changes.
  task automatic cut_refused(output logic [31:0] value);
    logic [1:0] response;
    bit completed;
    string what;
    what = "write of MASK[0][0] refused and cut";
    cold_permille = 300;
    grant_cold_permille = cold_permille;
    generating = 1'b1;
    wait_cycles(200);
    bready_percent = 0;
    completed = 1'b0;
    fork
      u_axi.write_lagged(REG_MASK, CUT_MASK_NEW, 4'hF, 0, response, completed);
    join_none
    wait_data_taken();
    pulse_cfg_reset(10);
    bready_percent = 100;
    generating = 1'b0;
    drain(what);
    flush_engine(what);
    drain(what);
    axi_read(REG_MASK, value, OKAY, what);
    if (completed)
      fail($sformatf("%s: answered %b across the reset", what, response));
    if (value !== CUT_MASK_OLD)
      fail($sformatf("%s: reads %08h, expected %08h", what, value, CUT_MASK_OLD));
    $display("bench: %s reads %08h", what, value);
  endtask

  // Each slice's copy against the bench's codec, through records. Per slice: a record of format 0
  // fetched by a zero grant, then an enqueue and a grant; a record of class CUT_CLASS in another
  // format, then a grant; and a state that mask 0 covers, in another format, which the flush packs
  // in format 0. The responses show the unpacked states and the flush the packed ones.
  task automatic check_slice_copies(int upper, string what);
    codec_t other;
    logic [127:0] state;
    logic [63:0] record;
    logic [16:0] qid;
    bit overflow;
    other = sb.codec;
    other.masks[0] = '0;
    for (int slice_index = 0; slice_index < 4; slice_index++) begin
      qid = qid_for(slice_index, 0, upper);
      record = {3'd0, 29'($urandom), $urandom};
      u_memory.preload(qid, record);
      sb.preload(qid, record);
      send_grant(qid, 0);
      send_enqueue(qid);
      send_grant(qid, small_grant());

      qid = qid_for(slice_index, 1, upper);
      state = '0;
      state[2:0] = 3'(CUT_CLASS);
      state[20:3] = 18'($urandom_range(3));
      state[70:47] = sb.codec.bases[CUT_CLASS] + 24'($urandom_range(2000)) - 24'd1000;
      record = pack_state(state, other, overflow);
      if (overflow)
        fail($sformatf("%s: bench state of class %0d packs only without a covering mask", what, CUT_CLASS));
      u_memory.preload(qid, record);
      sb.preload(qid, record);
      send_grant(qid, 0);
      send_grant(qid, small_grant());

      qid = qid_for(slice_index, 2, upper);
      state = '0;
      state[46:21] = 26'($urandom_range(31, 1)) << 3;
      state[70:47] = sb.codec.bases[0];
      record = pack_state(state, other, overflow);
      u_memory.preload(qid, record);
      sb.preload(qid, record);
      send_grant(qid, 0);
    end
    drain(what);
    flush_engine(what);
    drain(what);
    $display("bench: %s: %0d records checked in the four slices", what, sb.final_check());
  endtask

  // TAP RESET
  task automatic run_reset_tap();
    logic [3:0] captured;
    logic [63:0] value;
    logic [3:0] bypass_codes[3];
    program_codec(traffic_codec);

    // instruction capture, IDCODE and BYPASS
    u_tap.shift_ir(IR_IDCODE, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b", captured));
    expect_idcode("IDCODE");
    bypass_codes = '{IR_BYPASS, 4'h3, 4'h0};
    foreach (bypass_codes[index]) begin
      u_tap.shift_ir(bypass_codes[index], captured);
      u_tap.shift_dr(9, 64'h1A5, value);
      if (value[8:0] !== 9'h14A)
        fail($sformatf("bypass scan with instruction %h gave %03h, expected 14a", bypass_codes[index], value[8:0]));
    end

    // scans through Pause, and captures that shift nothing
    u_tap.shift_ir(IR_IDCODE, captured);
    u_tap.shift_paused(1'b0, 32, 13, 1'b1, 64'd0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE scan through Pause-DR gave %08h", value[31:0]));
    u_tap.capture_only(1'b0);
    u_tap.capture_only(1'b1);
    expect_idcode("IDCODE after captures that shifted nothing");
    u_tap.shift_paused(1'b1, 4, 2, 1'b1, {60'd0, IR_BYPASS}, value);
    if (value[3:0] !== 4'b0001)
      fail($sformatf("instruction scan through Pause-IR captured %b", value[3:0]));
    u_tap.shift_dr(9, 64'h1A5, value);
    if (value[8:0] !== 9'h14A)
      fail($sformatf("bypass scan after a paused instruction scan gave %03h", value[8:0]));
    u_tap.shift_paused(1'b1, 4, 4, 1'b0, {60'd0, IR_IDCODE}, value);
    u_tap.shift_paused(1'b0, 32, 32, 1'b0, 64'd0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE after scans that left Pause for Update gave %08h", value[31:0]));

    // TRST_N alone in mid-traffic, then a scan in the first TCK cycles after it
    cold_permille = 300;
    grant_cold_permille = cold_permille;
    generating = 1'b1;
    wait_cycles(200);
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.pulse_reset();
    expect_idcode("first scan after TRST_N");
    wait_cycles(200);

    // Test-Logic-Reset by TMS also selects IDCODE
    u_tap.shift_ir(IR_BYPASS, captured);
    u_tap.reset_by_tms();
    expect_idcode("after Test-Logic-Reset");
    wait_cycles(200);
    generating = 1'b0;
    finish_clean("reset_tap");
    check_counters("reset_tap");
  endtask

  // FLUSH
  task automatic run_flush();
    int keys[$];
    int checked;
    program_codec(traffic_codec);
    cold_permille = 300;
    grant_cold_permille = cold_permille;

    // flushes while updates are offered
    generating = 1'b1;
    wait_cycles(800);
    flush_engine("flush under traffic");
    wait_cycles(300);
    fork
      flush_engine("second flush under traffic");
      begin
        wait_cycles(6);
        axi_write(REG_CONTROL, 32'd1, OKAY, "flush written twice");
      end
    join
    wait_cycles(300);
    generating = 1'b0;

    // flush, core reset, then every queue is fetched again
    drain("before flush and reset");
    flush_engine("flush before the core reset");
    drain("after the flush");
    checked = sb.final_check();
    foreach (sb.queues[key])
      if (sb.queues[key].touched)
        keys.push_back(key);
    core_reset(8);
    wait_cycles(8);
    foreach (keys[index])
      send_grant(17'(keys[index]), 0);
    drain("refetch of every queue", 40000);
    $display("bench: %0d queues fetched again after the core reset", keys.size());
    traffic(300, 300);
    finish_clean("flush");
    check_counters("flush");
  endtask

  // MBIST
  task automatic run_mbist();
    logic [37:0] status;
    logic [37:0] previous;
    logic [33:0] expected_fail;
    logic [31:0] word;
    longint started;
    longint busy_seen;
    program_codec(traffic_codec);
    cold_permille = 300;
    grant_cold_permille = cold_permille;

    // refused in mid-traffic
    generating = 1'b1;
    wait_cycles(300);
    mbist_control(1'b1, 1'b0);
    mbist_status(status);
    if (status[2:0] !== 3'b010)
      fail($sformatf("start in mid-traffic: MBIST_STATUS %010h, expected refused only", status));
    wait_cycles(200);
    generating = 1'b0;
    drain("after the refused start");
    flush_engine("flush before BIST");
    drain("before BIST");
    axi_read(REG_STATUS, word, OKAY, "status before BIST");
    if (!word[QUIESCED_BIT])
      fail($sformatf("STATUS %08h: not quiesced before BIST", word));
    mbist_status(status);
    if (!status[3])
      fail($sformatf("MBIST_STATUS %010h: not quiesced before BIST", status));

    // a full run, with updates offered while it runs
    bist_window = 1'b1;
    sb.generation++;
    memory_generation++;
    mbist_control(1'b1, 1'b0);
    started = cycle;
    wait_cycles(100);
    axi_read(REG_STATUS, word, OKAY, "status during BIST");
    if (!word[BIST_ACTIVE_BIT])
      fail($sformatf("STATUS %08h during BIST: BIST_ACTIVE low", word));
    for (int index = 0; index < 6; index++) begin
      send_enqueue(qid_for(index % 4, 33, 150 + index));
      send_grant(qid_for(index % 4, 33, 150 + index), 5);
    end
    busy_seen = -1;
    forever begin
      mbist_status(status);
      if (status[0] || cycle - started > 20000)
        break;
      if (!status[2])
        fail($sformatf("MBIST_STATUS %010h: neither running nor done", status));
      if (busy_seen >= 0)
        check_no_activity(busy_seen, capture_cycle(), 1'b1, "BIST");
      busy_seen = capture_cycle();
    end
    $display("bench: BIST done between %0d and %0d cycles after the start", busy_seen - started, capture_cycle() - started);
    if (status[2:0] !== 3'b001 || status[37:4] !== '0)
      fail($sformatf("BIST: MBIST_STATUS %010h, expected done with no fail bit", status));
    if (busy_seen - started > BIST_CYCLE_LIMIT)
      fail($sformatf("BIST still running %0d cycles after its start", busy_seen - started));
    wait_cycles(10);
    bist_window = 1'b0;
    drain("updates held during BIST");

    // the cache comes out of BIST empty
    fill_order(0, 12, 160, "fill order after BIST");

    // A full run with one read cell stuck in every tag macro, which only the tag ways' fail bits
    // may show. The macro model holds the fault, armed for this run alone.
    flush_engine("flush before the stuck cell run");
    drain("before the stuck cell run");
    tag_macro_fault::word = 37;
    tag_macro_fault::position = 13;
    tag_macro_fault::value = 1'b1;
    tag_macro_fault::armed = 1'b1;
    bist_window = 1'b1;
    sb.generation++;
    memory_generation++;
    mbist_control(1'b1, 1'b0);
    started = cycle;
    forever begin
      mbist_status(status);
      if (status[0] || cycle - started > 20000)
        break;
    end
    expected_fail = '0;
    for (int slice_index = 0; slice_index < 4; slice_index++)
      expected_fail[8 * slice_index +: 4] = 4'hF;
    if (status[2:0] !== 3'b001 || status[37:4] !== expected_fail)
      fail($sformatf("BIST with a stuck cell in every tag macro: MBIST_STATUS %010h, expected %010h, done with the tag ways failing",
                     status, {expected_fail, 4'b0001}));
    tag_macro_fault::armed = 1'b0;
    wait_cycles(10);
    bist_window = 1'b0;
    drain("after the stuck cell run");

    // aborted by TRST_N
    traffic(300, 300);
    drain("before the aborted BIST");
    flush_engine("flush before the aborted BIST");
    drain("quiet before the aborted BIST");
    bist_window = 1'b1;
    sb.generation++;
    memory_generation++;
    mbist_control(1'b1, 1'b0);
    wait_cycles(400);
    mbist_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("BIST before TRST_N: MBIST_STATUS %010h, expected running", status));
    u_tap.pulse_reset();
    expect_idcode("after TRST_N during BIST");
    mbist_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("BIST after TRST_N: MBIST_STATUS %010h, expected stopped and not done", status));
    bist_window = 1'b0;
    traffic(300, 300);
    drain("traffic after the aborted BIST");

    // aborted through MBIST_CTRL
    flush_engine("flush before the second aborted BIST");
    drain("quiet before the second aborted BIST");
    bist_window = 1'b1;
    sb.generation++;
    memory_generation++;
    mbist_control(1'b1, 1'b0);
    wait_cycles(300);
    mbist_control(1'b0, 1'b1);
    mbist_status(status);
    previous = status;
    if (status[2:0] !== 3'b000)
      fail($sformatf("BIST after abort: MBIST_STATUS %010h, expected stopped and not done", status));
    bist_window = 1'b0;
    traffic(300, 300);
    finish_clean("mbist");
    check_counters("mbist");
  endtask

  // AXI REGISTERS
  task automatic run_axi();
    logic [31:0] word;
    logic [1:0] response;
    bit completed;
    logic [16:0] target;
    logic [11:0] unmapped[7];
    logic [11:0] read_only[5];
    logic [16:0] blocker;
    int checked_writes;

    // reset values
    axi_expect(REG_ID, ID_VALUE, "ID");
    axi_expect(REG_CONTROL, 32'd0, "CONTROL after reset");
    axi_expect(REG_STATUS, 32'd1, "STATUS when idle");
    check_counters("counters after reset");

    // byte strobes
    axi_write(REG_MASK, 32'hA5A5_5A5A, OKAY, "mask write");
    axi_expect(REG_MASK, 32'hA5A5_5A5A, "mask read back");
    u_axi.write_lagged(REG_MASK, 32'hFFFF_FFFF, 4'b0101, 0, response, completed);
    if (response !== OKAY)
      fail("strobed mask write not OKAY");
    axi_expect(REG_MASK, 32'hA5FF_5AFF, "mask after a strobed write");

    // every mask and base register
    for (int index = 0; index < 32; index++)
      axi_write(REG_MASK + 12'(4 * index), 32'h1357_9BDF ^ (32'h0101_0101 * index), OKAY, "mask pattern");
    for (int index = 0; index < 8; index++)
      axi_write(REG_BASE + 12'(4 * index), 32'hFFFF_FFF0 | index, OKAY, "base pattern");
    for (int index = 0; index < 32; index++)
      axi_expect(REG_MASK + 12'(4 * index), 32'h1357_9BDF ^ (32'h0101_0101 * index), "mask pattern");
    for (int index = 0; index < 8; index++)
      axi_expect(REG_BASE + 12'(4 * index), 32'h00FF_FFF0 | index, "base pattern");

    // address and data arriving apart
    u_axi.write_lagged(REG_MASK + 12'h024, 32'h0BAD_F00D, 4'hF, 3, response, completed);
    if (response !== OKAY)
      fail("write with late data not OKAY");
    u_axi.write_lagged(REG_MASK + 12'h028, 32'hFEED_0001, 4'hF, -3, response, completed);
    if (response !== OKAY)
      fail("write with late address not OKAY");
    axi_expect(REG_MASK + 12'h024, 32'h0BAD_F00D, "write with late data");
    axi_expect(REG_MASK + 12'h028, 32'hFEED_0001, "write with late address");

    // unmapped addresses
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h1A0, 12'h1FC, 12'h400, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_read(unmapped[index], word, DECERR, "unmapped read");
      if (word !== 32'd0)
        fail($sformatf("unmapped read of %03h gave %08h", unmapped[index], word));
    end
    axi_write(12'h01C, 32'hFFFF_FFFF, DECERR, "unmapped write");
    axi_write(12'h800, 32'hFFFF_FFFF, DECERR, "unmapped write");

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_OVERFLOW_COUNT, REG_READ_COUNT, REG_WRITE_COUNT};
    foreach (read_only[index])
      axi_write(read_only[index], 32'hFFFF_FFFF, OKAY, "read-only write");
    axi_expect(REG_ID, ID_VALUE, "ID after a write");
    axi_expect(REG_STATUS, 32'd1, "STATUS after a write");
    check_counters("counters after writes");

    // configuration refused while the engine is busy
    program_codec(traffic_codec);
    cold_permille = 300;
    grant_cold_permille = cold_permille;
    generating = 1'b1;
    wait_cycles(200);
    axi_write(REG_MASK + 12'h024, 32'hFFFF_FFFF, SLVERR, "mask write under traffic");
    axi_write(REG_BASE + 12'h00C, 32'h0012_3456, SLVERR, "base write under traffic");
    axi_expect(REG_MASK + 12'h024, traffic_codec.masks[2][63:32], "mask after a refused write");
    axi_expect(REG_BASE + 12'h00C, {8'd0, traffic_codec.bases[3]}, "base after a refused write");
    wait_cycles(200);
    generating = 1'b0;
    drain("after traffic");
    check_counters("counters after traffic");

    // A mask write accepted on the edge that accepts an update, or in the cycles after, takes
    // effect while that update is in the engine, so it must be refused. The update comes at
    // every offset around the write, on either stream, to a cached queue.
    target = qid_for(1, 9, 33);
    send_grant(target, 3);
    drain("warm the queue beside the writes");
    checked_writes = 0;
    for (int trial = 0; trial < 20; trial++) begin
      logic [1:0] code;
      longint update_cycle;
      while (cfg_clk_en)
        @(posedge sample_tick);
      fork
        begin
          wait_cycles(4);
          u_axi.write(REG_MASK + 12'h024, traffic_codec.masks[2][63:32], code);
        end
        begin
          wait_cycles(trial % 10);
          if (trial < 10)
            send_enqueue(target);
          else
            send_grant(target, small_grant());
        end
      join
      update_cycle = trial < 10 ? last_enqueue_cycle : last_grant_cycle;
      if (axi_write_accept_cycle >= update_cycle && axi_write_accept_cycle <= update_cycle + 5) begin
        checked_writes++;
        if (code !== SLVERR)
          fail($sformatf("mask write accepted in cycle %0d answered %b with the %s of cycle %0d in the engine",
                         axi_write_accept_cycle, code, trial < 10 ? "enqueue" : "grant", update_cycle));
      end
      drain("after a write beside an update");
    end
    if (checked_writes < 10)
      fail($sformatf("only %0d mask writes were accepted with an update in the engine", checked_writes));
    axi_expect(REG_MASK + 12'h024, traffic_codec.masks[2][63:32], "mask after the writes beside updates");

    // records packed without a covering mask
    for (int index = 0; index < 3; index++)
      u_enqueue.push(enqueue_word(qid_for(index, 60, 170), 1, 5, 20'hFFFFF - index));
    drain("overflow enqueues");
    flush_engine("flush of overflowing queues");
    drain("after the overflow flush");
    if (sb.overflow_writes - overflow_base != 3)
      fail($sformatf("bench codec packed %0d records without a covering mask, expected 3", sb.overflow_writes - overflow_base));
    check_counters("after overflow");
    axi_write(REG_STATUS_CLEAR, 32'h0000_0008, OKAY, "clear OVERFLOW");
    overflow_sticky_base = sb.overflow_writes;
    check_counters("after clearing OVERFLOW");

    // Grants of one queue offered for 300 cycles while its return is late beyond the memory's
    // limit, more than a miss entry can count. Its fill response then waits behind another
    // queue's hit held in the output register, and a later grant of its own queue follows.
    target = qid_for(2, 61, 171);
    blocker = qid_for(3, 62, 172);
    send_grant(blocker, 1);
    drain("blocker warm");
    hold_returns = 1'b1;
    for (int index = 0; index < 300; index++)
      send_grant(target, 1);
    wait_cycles(310);
    send_grant(blocker, 1);
    wait_cycles(2);
    rsp_hold = 1'b1;
    wait_cycles(20);
    hold_returns = 1'b0;
    wait_cycles(60);
    send_grant(target, 1);
    wait_cycles(30);
    rsp_hold = 1'b0;
    drain("grants past the merge count");
    check_counters("after grants past the merge count");

    // a core reset clears counters and sticky bits and keeps the configuration
    traffic(200, 300);
    drain("before the core reset");
    flush_engine("flush before the core reset");
    drain("after the flush");
    core_reset(8);
    wait_cycles(8);
    axi_expect(REG_STATUS, 32'd1, "STATUS after a core reset");
    check_counters("counters after a core reset");
    expect_codec(traffic_codec, "configuration after a core reset");
    traffic(200, 300);
    finish_clean("axi");
    check_counters("axi");
  endtask

  // MIXED
  // Phases of random load, back-pressure and memory timing, with flushes and core resets
  // dropped in between.
  task automatic run_mixed();
    int delays[3][2];
    int pick;
    logic [31:0] word;
    delays = '{'{48, 48}, '{10, 190}, '{100, 199}};
    program_codec(traffic_codec);
    for (int phase = 0; phase < 12; phase++) begin
      pick = $urandom_range(2);
      delay_min = delays[pick][0];
      delay_max = delays[pick][1];
      rsp_ready_percent = ($urandom_range(2) == 0) ? 50 : 100;
      read_ready_percent = ($urandom_range(2) == 0) ? 70 : 100;
      write_ready_percent = ($urandom_range(2) == 0) ? 60 : 100;
      enqueue_valid_percent = ($urandom_range(1) == 0) ? 60 : 100;
      credit_valid_percent = ($urandom_range(1) == 0) ? 80 : 100;
      bready_percent = $urandom_range(100, 30);
      rready_percent = $urandom_range(100, 30);
      cold_permille = $urandom_range(700);
      grant_cold_permille = cold_permille;
      generating = 1'b1;
      wait_cycles(150);
      axi_read(REG_STATUS, word, OKAY, "status under mixed traffic");
      wait_cycles(150);
      case ($urandom_range(5))
        0: flush_engine("flush under mixed traffic");
        1: core_reset($urandom_range(10, 4));
        default: ;
      endcase
      generating = 1'b0;
    end
    rsp_ready_percent = 100;
    read_ready_percent = 100;
    write_ready_percent = 100;
    enqueue_valid_percent = 100;
    credit_valid_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    delay_min = 48;
    delay_max = 48;
    finish_clean("mixed");
    check_counters("mixed");
  endtask

  // CODEC VECTORS
  task automatic run_codec();
    logic [127:0] cases[0:1023];
    logic [127:0] row[8];
    codec_t codec;
    int overflows;
    int overflow_start;
    logic [16:0] qid;
    $readmemh("tests/cases/codec_cases.hex", cases);
    for (int set_index = 0; set_index < 4; set_index++) begin
      load_codec("tests/cases/codec_config.hex", set_index, codec);
      program_codec(codec);

      // records as the model packed them, fetched by a zero grant
      for (int index = 0; index < 32; index++) begin
        qid = cases[8 * (32 * set_index + index)][16:0];
        u_memory.preload(qid, cases[8 * (32 * set_index + index) + 1][63:0]);
        sb.preload(qid, cases[8 * (32 * set_index + index) + 1][63:0]);
        if (sb.truth_of(qid) !== cases[8 * (32 * set_index + index) + 4])
          fail($sformatf("bench codec unpacks case %0d.%0d differently from the model: %032h, model %032h",
                         set_index, index, sb.truth_of(qid), cases[8 * (32 * set_index + index) + 4]));
        send_grant(qid, 0);
      end
      drain("codec fetch");

      // one enqueue and one grant, then the flush packs each state
      for (int index = 0; index < 32; index++) begin
        for (int word = 0; word < 8; word++)
          row[word] = cases[8 * (32 * set_index + index) + word];
        if (row[0][21])
          u_enqueue.push(row[2][63:0]);
      end
      drain("codec enqueues");
      for (int index = 0; index < 32; index++) begin
        for (int word = 0; word < 8; word++)
          row[word] = cases[8 * (32 * set_index + index) + word];
        if (row[0][20])
          u_credit.push(row[3][63:0]);
      end
      drain("codec grants");
      overflow_start = sb.overflow_writes;
      flush_engine("codec flush");
      drain("after the codec flush");
      overflows = 0;
      for (int index = 0; index < 32; index++) begin
        for (int word = 0; word < 8; word++)
          row[word] = cases[8 * (32 * set_index + index) + word];
        qid = row[0][16:0];
        overflows += row[7][0];
        if (sb.truth_of(qid) !== row[5])
          fail($sformatf("bench state of case %0d.%0d differs from the model", set_index, index));
        if (u_memory.peek(qid) !== row[6][63:0])
          fail($sformatf("case %0d.%0d queue %05h: record %016h written, model packs %016h",
                         set_index, index, qid, u_memory.peek(qid), row[6][63:0]));
      end
      if (sb.overflow_writes - overflow_start != overflows)
        fail($sformatf("codec set %0d: bench counted %0d overflow records, model %0d", set_index,
                       sb.overflow_writes - overflow_start, overflows));
      check_counters("codec set");
    end

    // random masks and records
    for (int round = 0; round < 2; round++)
      random_codec_round(400 + round);
    finish_clean("codec");
    check_counters("codec");
  endtask

  // Random masks below the queue ID with random records under them, so that the switches of
  // both networks see both settings under differing data. Formats 1 to 3 get up to 61 ones,
  // formats 4 to 7 about seven in eight bits, and format 0 the first 61 ones of format 7. A
  // record of format 7 fills only those 61 positions, since the payload runs out before the
  // mask, so the flush must pack its state in format 0. The zero grant shows the unpacked credit
  // and packet count.
  task automatic random_codec_round(int upper);
    codec_t codec;
    logic [16:0] qid;
    logic [63:0] record;
    int ones;
    codec = '0;
    for (int format = 1; format < 8; format++) begin
      ones = 0;
      for (int position = 0; position < QID_LSB; position++) begin
        if (format < 4 ? (ones < 61 && $urandom_range(1) == 1) : $urandom_range(7) != 0) begin
          codec.masks[format][position] = 1'b1;
          ones++;
        end
      end
    end
    ones = 0;
    for (int position = 0; position < QID_LSB; position++) begin
      if (codec.masks[7][position] && ones < 61) begin
        codec.masks[0][position] = 1'b1;
        ones++;
      end
    end
    for (int class_index = 0; class_index < 8; class_index++)
      codec.bases[class_index] = 24'($urandom);
    program_codec(codec);
    for (int index = 0; index < 32; index++) begin
      qid = qid_for(index % 4, index / 4, upper);
      record = {$urandom, $urandom};
      if (index % 2 == 0)
        record[63:61] = 3'd7;
      u_memory.preload(qid, record);
      sb.preload(qid, record);
      send_grant(qid, 0);
    end
    drain("random codec fetch");
    flush_engine("random codec flush");
    drain("after the random codec flush");
    void'(sb.final_check());
  endtask

  initial begin
    sb = new();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("fill_wait_limit=%d", sb.fill_wait_limit));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    load_codec("tests/cases/traffic_config.hex", 0, traffic_codec);
    start_up();
    case (test)
      "workload": run_workload();
      "same_queue": run_same_queue();
      "misses": run_misses();
      "fill_timing": run_fill_timing();
      "fill_bound": run_fill_bound();
      "replacement": run_replacement();
      "backpressure": run_backpressure();
      "merge_limit": begin
        run_merge_limit();
        finish_clean("merge limit");
        check_counters("merge limit");
      end
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_tap": run_reset_tap();
      "flush": run_flush();
      "mbist": run_mbist();
      "axi": run_axi();
      "codec": run_codec();
      "mixed": run_mixed();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
