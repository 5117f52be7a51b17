module axi_lite_driver (
  input  logic        drive_tick,
  input  logic        sample_tick,
  input  logic        checking,
  input  logic        abandon,
  input  int          bready_percent,
  input  int          rready_percent,
  output logic        cfg_clk_en,
  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [11:0] cfg_awaddr,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  input  logic [1:0]  cfg_bresp,
  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  output logic [11:0] cfg_araddr,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp,
  output int          errors,
  output longint      read_address_cycle,
  output longint      write_accept_cycle
);

  longint      now;
  logic        address_wanted;
  logic        data_wanted;
  logic        write_open;
  logic        response_seen;
  logic [1:0]  response_code;
  logic [11:0] write_address;
  logic [31:0] write_word;
  logic [3:0]  write_strobe;
  int          address_lag;
  int          data_lag;
  logic        read_wanted;
  logic        read_open;
  logic        read_seen;
  logic [11:0] read_address;
  logic [31:0] read_word;
  logic [1:0]  read_code;
  logic        response_stalled;
  logic [1:0]  stalled_response;
  logic        read_stalled;
  logic [33:0] stalled_read;
  logic        abandoned;

  initial begin
    now = 0;
    errors = 0;
    cfg_clk_en = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_awaddr = '0;
    cfg_wvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = '0;
    cfg_rready = 1'b0;
    address_wanted = 1'b0;
    data_wanted = 1'b0;
    write_open = 1'b0;
    response_seen = 1'b0;
    read_wanted = 1'b0;
    read_open = 1'b0;
    read_seen = 1'b0;
    response_stalled = 1'b0;
    read_stalled = 1'b0;
    address_lag = 0;
    data_lag = 0;
    read_address_cycle = 0;
    write_accept_cycle = 0;
    abandoned = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR AXI, cycle %0d: %s", now, text);
  endfunction

  // DRIVE
  // The clock controller enables every other core edge. Inputs change only just after an
  // AXI edge, so they are steady for the two core cycles before the next one.
  always @(posedge drive_tick) begin
    now++;
    cfg_clk_en = !cfg_clk_en;
    // a configuration reset abandons the accesses in progress, and new ones wait for its end
    if (abandon && !abandoned) begin
      address_wanted = 1'b0;
      data_wanted = 1'b0;
      read_wanted = 1'b0;
      write_open = 1'b0;
      read_open = 1'b0;
      response_stalled = 1'b0;
      read_stalled = 1'b0;
    end
    abandoned = abandon;
    if (!cfg_clk_en) begin
      if (address_lag > 0)
        address_lag--;
      if (data_lag > 0)
        data_lag--;
      cfg_awvalid = address_wanted && address_lag == 0;
      cfg_awaddr = cfg_awvalid ? write_address : 12'($urandom);
      cfg_wvalid = data_wanted && data_lag == 0;
      cfg_wdata = cfg_wvalid ? write_word : $urandom;
      cfg_wstrb = cfg_wvalid ? write_strobe : 4'($urandom);
      cfg_bready = $urandom_range(99) < bready_percent;
      cfg_arvalid = read_wanted;
      cfg_araddr = cfg_arvalid ? read_address : 12'($urandom);
      cfg_rready = $urandom_range(99) < rready_percent;
    end
  end

  // SAMPLE AT AXI EDGES
  always @(posedge sample_tick) begin
    if (cfg_clk_en) begin
      if (checking) begin
        if (response_stalled && (!cfg_bvalid || cfg_bresp != stalled_response))
          fail("write response changed before it was taken");
        if (read_stalled && (!cfg_rvalid || {cfg_rresp, cfg_rdata} != stalled_read))
          fail("read data changed before it was taken");
        if (cfg_bvalid && (!write_open || address_wanted || data_wanted))
          fail("write response with no write address and data taken");
        if (cfg_rvalid && (!read_open || read_wanted))
          fail("read data with no read address taken");
      end
      response_stalled = checking && cfg_bvalid && !cfg_bready;
      stalled_response = cfg_bresp;
      read_stalled = checking && cfg_rvalid && !cfg_rready;
      stalled_read = {cfg_rresp, cfg_rdata};

      if (cfg_awvalid && cfg_awready)
        address_wanted = 1'b0;
      if (cfg_wvalid && cfg_wready)
        data_wanted = 1'b0;
      if (((cfg_awvalid && cfg_awready) || (cfg_wvalid && cfg_wready)) && !address_wanted && !data_wanted)
        write_accept_cycle = now;
      if (cfg_bvalid && cfg_bready && write_open) begin
        response_seen = 1'b1;
        response_code = cfg_bresp;
        write_open = 1'b0;
      end
      if (cfg_arvalid && cfg_arready) begin
        read_wanted = 1'b0;
        read_address_cycle = now;
      end
      if (cfg_rvalid && cfg_rready && read_open) begin
        read_seen = 1'b1;
        read_word = cfg_rdata;
        read_code = cfg_rresp;
        read_open = 1'b0;
      end
    end
  end

  // TRANSACTIONS
  // A negative lag holds the write address back, a positive one the write data.
  task automatic write_lagged(input logic [11:0] address, input logic [31:0] word, input logic [3:0] strobe,
                              input int lag, output logic [1:0] response, output bit completed);
    while (write_open)
      @(posedge sample_tick);
    write_address = address;
    write_word = word;
    write_strobe = strobe;
    address_lag = (lag < 0) ? -lag : 0;
    data_lag = (lag > 0) ? lag : 0;
    response_seen = 1'b0;
    write_open = 1'b1;
    address_wanted = 1'b1;
    data_wanted = 1'b1;
    while (write_open)
      @(posedge sample_tick);
    completed = response_seen;
    response = response_seen ? response_code : 2'bxx;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] word, output logic [1:0] response);
    bit completed;
    write_lagged(address, word, 4'hF, 0, response, completed);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] word, output logic [1:0] response,
                      output bit completed);
    while (read_open)
      @(posedge sample_tick);
    read_address = address;
    read_seen = 1'b0;
    read_open = 1'b1;
    read_wanted = 1'b1;
    while (read_open)
      @(posedge sample_tick);
    completed = read_seen;
    word = read_word;
    response = read_seen ? read_code : 2'bxx;
  endtask

endmodule
