// AXI4-Lite slave on the AXI clock, passing one access at a time to the core-clock register engine.
module axi_slave (
  input  logic        clk,
  input  logic        rst_n,           // configuration reset
  input  logic        full_rst_n,      // both resets together, held for an AXI edge
  input  logic        core_ready,      // the core reset is not active
  input  logic        awvalid,
  output logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [11:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        done_toggle,
  input  logic [1:0]  done_resp,
  input  logic [31:0] done_rdata
);

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held_q;
  logic [9:0]  aw_word_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_held_q;
  logic [9:0]  ar_word_q;
  logic        busy_q;
  logic        write_q;
  logic        last_write_q;
  logic        toggle_q;
  logic        done_seen_q;
  logic        quiet_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        free;
  logic        start_write;
  logic        start_read;
  logic        done;
  logic        write_done;
  logic        read_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        busy_next;
  logic        write_kept;
  logic        quiet_next;

  // ADDRESS AND DATA
  // The low two address bits are ignored, since every access is a whole word.
  assign aw_take = awvalid & awready_q;
  assign w_take = wvalid & wready_q;
  assign ar_take = arvalid & arready_q;

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_word_q <= awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= wdata;
      w_strb_q <= wstrb;
    end
    if (ar_take) begin
      ar_word_q <= araddr[11:2];
    end
  end

  // ACCESS ORDER
  // Reads and writes alternate when both wait.
  assign free = ~busy_q & ~bvalid_q & ~rvalid_q;
  assign start_write = free & aw_held_q & w_held_q & (~ar_held_q | ~last_write_q);
  assign start_read = free & ar_held_q & ~start_write;
  assign done = busy_q & (done_toggle ^ done_seen_q);
  assign write_done = done & write_q;
  assign read_done = done & ~write_q;

  assign aw_held_next = (aw_held_q & ~write_done) | aw_take;
  assign w_held_next = (w_held_q & ~write_done) | w_take;
  assign ar_held_next = (ar_held_q & ~read_done) | ar_take;
  assign busy_next = (busy_q & ~done) | start_write | start_read;

  // CONFIGURATION RESET
  // A write whose address and data have both been taken, this edge included, is kept and carried
  // out whole, so a mask or base write is never cut between its bytes. The access in progress
  // and the kept write get no response, and the ports stay closed until both are done.
  assign write_kept = aw_held_next & w_held_next;
  assign quiet_next = (quiet_q | ~rst_n) & (busy_next | write_kept);

  always_ff @(posedge clk) begin
    if (!full_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      ar_held_q <= 1'b0;
      quiet_q <= 1'b0;
    end else if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_held_q <= write_kept;
      w_held_q <= write_kept;
      ar_held_q <= 1'b0;
      quiet_q <= quiet_next;
    end else begin
      awready_q <= core_ready & ~aw_held_next & ~quiet_next;
      wready_q <= core_ready & ~w_held_next & ~quiet_next;
      arready_q <= core_ready & ~ar_held_next & ~quiet_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      ar_held_q <= ar_held_next;
      quiet_q <= quiet_next;
    end
  end

  // The request handshake with the register engine clears only on a full reset, which also
  // clears the engine, so both ends stay in step.
  always_ff @(posedge clk) begin
    if (!full_rst_n) begin
      busy_q <= 1'b0;
      write_q <= 1'b0;
      last_write_q <= 1'b0;
      toggle_q <= 1'b0;
      done_seen_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      if (start_write || start_read) begin
        write_q <= start_write;
        last_write_q <= start_write;
        toggle_q <= ~toggle_q;
      end
      if (done) begin
        done_seen_q <= done_toggle;
      end
    end
  end

  assign request_toggle = toggle_q;
  assign request_write = write_q;
  assign request_word = write_q ? aw_word_q : ar_word_q;
  assign request_wdata = w_data_q;
  assign request_wstrb = w_strb_q;

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n || !full_rst_n) begin
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      bvalid_q <= (write_done & ~quiet_q) | (bvalid_q & ~bready);
      rvalid_q <= (read_done & ~quiet_q) | (rvalid_q & ~rready);
    end
  end

  always_ff @(posedge clk) begin
    if (write_done) begin
      bresp_q <= done_resp;
    end
    if (read_done) begin
      rdata_q <= done_rdata;
      rresp_q <= done_resp;
    end
  end

  assign awready = awready_q;
  assign wready = wready_q;
  assign arready = arready_q;
  assign bvalid = bvalid_q;
  assign bresp = bresp_q;
  assign rvalid = rvalid_q;
  assign rdata = rdata_q;
  assign rresp = rresp_q;

endmodule
