// Writeback side of the record port: beat assembly, a buffer region per slice, address FIFOs and acknowledgments.
module writeback_path
  import vqc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              bist_sel,
  input  logic                              bist_exit,
  input  logic [SLICE_COUNT-1:0]            wb_valid,
  input  logic [SLICE_COUNT-1:0][31:0]      wb_data,
  output logic [SLICE_COUNT-1:0]            wb_ready,
  input  logic [SLICE_COUNT-1:0]            wb_head_valid,
  input  logic [SLICE_COUNT-1:0][QID_W-1:0] wb_head_qid,
  output logic [SLICE_COUNT-1:0]            wb_head_ready,
  output logic [SLICE_COUNT-1:0]            wb_ack,
  output logic                              buffer_wen,
  output logic [SLOT_W-1:0]                 buffer_waddr,
  output logic [RECORD_W-1:0]               buffer_wdata,
  output logic                              buffer_ren,
  output logic [SLOT_W-1:0]                 buffer_raddr,
  input  logic [RECORD_W-1:0]               buffer_rdata,
  output logic                              rm_wr_valid,
  input  logic                              rm_wr_ready,
  output logic [QID_W-1:0]                  rm_wr_addr,
  output logic [RECORD_W-1:0]               rm_wr_data,
  output logic                              write_event,
  output logic                              idle
);

  localparam int REGION_W = SLOT_W - 2;
  localparam int ADDRESS_DEPTH = 4;

  logic [SLICE_COUNT-1:0][31:0]             low_q;
  logic [SLICE_COUNT-1:0]                   low_valid_q;
  logic [SLICE_COUNT-1:0]                   ready_q;
  logic [SLICE_COUNT-1:0][REGION_W-1:0]     write_q;
  logic [SLICE_COUNT-1:0][REGION_W-1:0]     read_q;
  logic [SLICE_COUNT-1:0][REGION_W:0]       count_q;
  logic [SLICE_COUNT-1:0]                   have_q;           // a record and its address can go
  logic [SLICE_COUNT-1:0]                   have_two_q;       // and another behind them
  logic [SLICE_COUNT-1:0][ADDRESS_DEPTH-1:0][QID_W-1:0] address_q;
  logic [SLICE_COUNT-1:0][1:0]              address_write_q;
  logic [SLICE_COUNT-1:0][1:0]              address_read_q;
  logic [SLICE_COUNT-1:0][2:0]              address_count_q;
  logic [SLICE_COUNT-1:0]                   head_ready_q;
  logic                                     port_valid_q;
  logic [QID_W-1:0]                         port_addr_q;
  logic [1:0]                               port_slice_q;
  logic [SLICE_COUNT-1:0]                   ack_q;
  logic                                     write_event_q;
  logic                                     issue_q;
  logic [1:0]                               issue_region_q;

  logic [SLICE_COUNT-1:0]                   beat;
  logic [SLICE_COUNT-1:0]                   high_beat;
  logic [SLICE_COUNT-1:0]                   low_valid_next;
  logic [SLICE_COUNT-1:0]                   beat_grant;
  logic [1:0]                               high_index;
  logic [SLICE_COUNT-1:0]                   written;
  logic [SLICE_COUNT-1:0]                   head_take;
  logic [SLICE_COUNT-1:0]                   popped;
  logic [SLICE_COUNT-1:0]                   ready;
  logic [SLICE_COUNT-1:0][REGION_W-1:0]     read_head;
  logic [SLICE_COUNT-1:0][1:0]              address_head;
  logic [SLICE_COUNT-1:0]                   region_grant;
  logic [1:0]                               region;
  logic                                     issue;
  logic                                     port_free;
  logic                                     accept;

  // BEAT ASSEMBLY
  // A slice may always send a first beat; its second beat is taken only in a cycle granted to
  // it, so that at most one record reaches the buffer on an edge.
  assign beat = wb_valid & ready_q;
  assign high_beat = beat & low_valid_q;
  assign low_valid_next = low_valid_q ^ beat;

  slice_round_robin u_beat_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (low_valid_next),
    .advance     (1'b1),
    .grant       (beat_grant),
    .grant_index ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid_q <= '0;
      ready_q <= '0;
    end else begin
      low_valid_q <= low_valid_next;
      ready_q <= ~low_valid_next | beat_grant;
    end
  end

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_low
    always_ff @(posedge clk) begin
      if (beat[s] && !low_valid_q[s]) begin
        low_q[s] <= wb_data[s];
      end
    end
  end

  assign wb_ready = ready_q;

  // BUFFER WRITE
  // A record's second beat goes straight into the buffer together with its first; the macro is
  // the register at the end of the beat's path.
  always_comb begin
    high_index = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (high_beat[s]) begin
        high_index = 2'(s);
      end
    end
  end

  assign buffer_wen = |high_beat;
  assign buffer_waddr = {high_index, write_q[high_index]};
  assign buffer_wdata = {wb_data[high_index], low_q[high_index]};

  // REGIONS
  // Each slice's records take their own quarter of the buffer in arrival order, so a record
  // needs no slice number, and a record waiting for its address holds back only its own slice.
  // A read issued on the last edge is charged to the pointers and counts on this one, so that
  // rm_wr_ready reaches only the read enable and the port registers.
  assign head_take = wb_head_valid & head_ready_q;

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_region
    logic [REGION_W:0] count_plus;
    logic [2:0]        address_plus;

    assign written[s] = high_beat[s];
    assign popped[s] = issue_q && issue_region_q == 2'(s);
    assign ready[s] = popped[s] ? have_two_q[s] : have_q[s];
    assign read_head[s] = read_q[s] + REGION_W'(popped[s]);
    assign address_head[s] = address_read_q[s] + 2'(popped[s]);
    assign count_plus = count_q[s] + (REGION_W + 1)'(written[s]) - (REGION_W + 1)'(popped[s]);
    assign address_plus = address_count_q[s] + 3'(head_take[s]) - 3'(popped[s]);

    always_ff @(posedge clk) begin
      if (!rst_n || bist_exit) begin
        write_q[s] <= '0;
        read_q[s] <= '0;
        count_q[s] <= '0;
        have_q[s] <= 1'b0;
        have_two_q[s] <= 1'b0;
        address_write_q[s] <= '0;
        address_read_q[s] <= '0;
        address_count_q[s] <= '0;
        head_ready_q[s] <= 1'b0;
      end else begin
        write_q[s] <= write_q[s] + REGION_W'(written[s]);
        read_q[s] <= read_head[s];
        count_q[s] <= count_plus;
        address_write_q[s] <= address_write_q[s] + 2'(head_take[s]);
        address_read_q[s] <= address_head[s];
        address_count_q[s] <= address_plus;
        // The ready to the slice ignores a write issued on this edge, which costs a head one
        // cycle at most.
        head_ready_q[s] <= address_plus < 3'(ADDRESS_DEPTH);
        have_q[s] <= count_plus != '0 && address_plus != '0;
        have_two_q[s] <= count_plus > (REGION_W + 1)'(1) && address_plus > 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (head_take[s]) begin
        address_q[s][address_write_q[s]] <= wb_head_qid[s];
      end
    end
  end

  assign wb_head_ready = head_ready_q;

  // WRITE PORT
  // The buffer's read register is the port's data register and holds its record while the port
  // waits, so a read is issued only into a free or leaving port. rm_wr_ready then reaches the
  // read enable, the region choice and the address register, which is a shorter path than the
  // 64 enables of a skid register behind the port.
  slice_round_robin u_region_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (ready),
    .advance     (issue),
    .grant       (region_grant),
    .grant_index (region)
  );

  assign port_free = !port_valid_q || rm_wr_ready;
  assign issue = |ready && !bist_sel && port_free;
  assign buffer_ren = issue;
  assign buffer_raddr = {region, read_head[region]};
  assign accept = rm_wr_valid & rm_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_exit) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= issue | ~port_free;
    end
  end

  always_ff @(posedge clk) begin
    issue_region_q <= region;
    if (issue) begin
      port_addr_q <= address_q[region][address_head[region]];
      port_slice_q <= region;
    end
  end

  assign rm_wr_valid = port_valid_q & rst_n;
  assign rm_wr_addr = port_addr_q;
  assign rm_wr_data = buffer_rdata;

  // ACKNOWLEDGMENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= '0;
      write_event_q <= 1'b0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        ack_q[s] <= accept && port_slice_q == 2'(s);
      end
      write_event_q <= accept;
    end
  end

  assign wb_ack = ack_q;
  assign write_event = write_event_q;

  always_comb begin
    idle = ~port_valid_q & ~issue_q & ~|low_valid_q & ~|ack_q;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      idle = idle & ~|count_q[s] & ~|address_count_q[s];
    end
  end

  // CHECKS
  // The checks wait for the first reset, since the counts hold anything before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                     !(written[s] && count_q[s] == (REGION_W + 1)'(1 << REGION_W)))
      else $error("writeback region overflow");
  end

endmodule
