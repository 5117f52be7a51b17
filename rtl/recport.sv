// Record port core beside the record buffers: reads with their outstanding count, returns, pulled transfers and writes.
module recport
  import vqc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                full_rst_n,
  input  logic                                bist_exit,
  input  logic                                bist_sel,

  // FRONT ENDS, NORTH PAIR FIRST
  input  logic [1:0]                          request_valid,
  input  logic [1:0]                          request_slice,
  input  logic [1:0][QID_W-1:0]               request_qid,
  input  logic [1:0][ENTRY_W-1:0]             request_entry,
  output logic [SLICE_COUNT-1:0]              request_pop,
  input  logic [1:0]                          pull_valid,
  input  logic [1:0]                          pull_slice,
  input  logic [1:0][ENTRY_W-1:0]             pull_entry,
  output logic [SLICE_COUNT-1:0]              pull_pop,
  output logic [SLICE_COUNT-1:0]              transfer_valid,
  output logic [RECORD_W-1:0]                 transfer_data,
  output logic [ENTRY_W-1:0]                  transfer_entry,
  output logic [SLICE_COUNT-1:0]              notify_valid,
  output logic [ENTRY_W-1:0]                  notify_entry,
  output logic [1:0]                          record_turn,
  input  logic [1:0]                          record_valid,
  input  logic [1:0]                          record_slice,
  input  logic [1:0][RECORD_W-1:0]            record_data,
  input  logic [1:0]                          write_valid,
  input  logic [1:0]                          write_slice,
  input  logic [1:0][QID_W-1:0]               write_addr,
  output logic [1:0]                          write_pop,
  output logic [SLICE_COUNT-1:0]              write_ack,

  // RECORD MEMORY
  output logic                                rm_rd_valid,
  input  logic                                rm_rd_ready,
  output logic [QID_W-1:0]                    rm_rd_addr,
  output logic [SLOT_W-1:0]                   rm_rd_tag,
  input  logic                                rm_rdata_valid,
  output logic                                rm_rdata_ready,
  input  logic [RECORD_W-1:0]                 rm_rdata,
  input  logic [SLOT_W-1:0]                   rm_rdata_tag,
  output logic                                rm_wr_valid,
  input  logic                                rm_wr_ready,
  output logic [QID_W-1:0]                    rm_wr_addr,
  output logic [RECORD_W-1:0]                 rm_wr_data,

  // BUFFER BIST
  input  logic                                buffer_bist_ren,
  input  logic                                buffer_bist_wen,
  input  logic [SLOT_W-1:0]                   buffer_bist_addr,
  input  logic [1:0]                          buffer_bist_pattern,   // write data of the odd and the even bits

  // STATUS
  output logic                                read_event,
  output logic                                write_event,
  output logic                                drain,          // returns from before a core reset are still out
  output logic                                idle
);

  localparam int REGION_W = SLOT_W - 2;
  localparam int OUTSTANDING_W = SLOT_W + 1;

  logic [SLICE_COUNT-1:0]                     request_pop_q;
  logic                                       request_last_q;
  logic                                       port_valid_q;
  logic [QID_W-1:0]                           port_addr_q;
  logic [SLOT_W-1:0]                          port_tag_q;
  logic [OUTSTANDING_W-1:0]                   outstanding_q;
  logic                                       drain_q;
  logic                                       read_event_q;
  logic                                       return_ready_q;
  logic [SLICE_COUNT-1:0]                     notify_valid_q;
  logic [ENTRY_W-1:0]                         notify_entry_q;
  logic [SLICE_COUNT-1:0]                     pull_pop_q;
  logic                                       pull_last_q;
  logic [SLOT_W-1:0]                          pull_slot_q;
  logic [SLICE_COUNT-1:0]                     transfer_valid_q;
  logic [ENTRY_W-1:0]                         transfer_entry_q;
  logic                                       south_next_q;   // the south pair writes in the next cycle
  logic [SLICE_COUNT-1:0][REGION_W-1:0]       write_q;
  logic [SLICE_COUNT-1:0][REGION_W-1:0]       read_q;
  logic [1:0]                                 write_pop_q;
  logic                                       write_last_q;
  logic                                       wport_valid_q;
  logic [QID_W-1:0]                           wport_addr_q;
  logic [1:0]                                 wport_region_q;
  logic [SLICE_COUNT-1:0]                     ack_q;

  logic                                       request_pick;
  logic [1:0]                                 request_region;
  logic                                       port_free;
  logic                                       issue;
  logic                                       read_accept;
  logic                                       return_accept;
  logic [OUTSTANDING_W-1:0]                   outstanding_up;
  logic [OUTSTANDING_W-1:0]                   outstanding_down;
  logic [OUTSTANDING_W-1:0]                   outstanding_next;
  logic                                       none_next;      // no read outstanding after this edge
  logic                                       return_write;
  logic                                       pull_pick;
  logic [1:0]                                 pull_region;
  logic                                       transfer;
  logic                                       pull_read;
  logic                                       record_write;
  logic                                       record_pair;
  logic [1:0]                                 record_region;
  logic                                       write_pick;
  logic [1:0]                                 write_region;
  logic                                       wport_free;
  logic                                       write_issue;
  logic                                       write_accept;
  logic                                       writeback_empty;
  logic [RECORD_W-1:0]                        return_buffer_rdata;
  logic [RECORD_W-1:0]                        writeback_buffer_rdata;
  logic [RECORD_W-1:0]                        buffer_bist_wdata;

  // READ PORT
  // A request is taken straight from its slice's register into the port register. The pop
  // on the next edge is the slice's ready, and its front end stops offering that request.
  assign request_pick = request_valid[1] && (!request_valid[0] || !request_last_q);
  assign request_region = {request_pick, request_slice[request_pick]};
  assign port_free = !port_valid_q || rm_rd_ready;
  assign issue = |request_valid && port_free && !bist_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pop_q <= '0;
      request_last_q <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        request_pop_q[s] <= issue && request_region == 2'(s);
      end
      if (issue) begin
        request_last_q <= request_pick;
      end
      port_valid_q <= issue || !port_free;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      port_addr_q <= request_qid[request_pick];
      port_tag_q <= {request_region, request_entry[request_pick]};
    end
  end

  assign request_pop = request_pop_q;
  assign rm_rd_valid = port_valid_q & rst_n;
  assign rm_rd_addr = port_addr_q;
  assign rm_rd_tag = port_tag_q;

  // OUTSTANDING READS
  // The count survives a core reset, and the returns that it still expects are dropped after
  // it. A read left in the port register at the reset was never accepted, so it is not counted.
  // The port inputs arrive late, so they only choose among sums and tests made from the count.
  assign read_accept = rm_rd_valid & rm_rd_ready;
  assign return_accept = rm_rdata_valid & rm_rdata_ready;
  assign outstanding_up = outstanding_q + 1'b1;
  assign outstanding_down = outstanding_q - 1'b1;
  assign outstanding_next = read_accept == return_accept ? outstanding_q
                          : read_accept ? outstanding_up : outstanding_down;
  assign none_next = !read_accept && (return_accept ? outstanding_q == OUTSTANDING_W'(1) : outstanding_q == '0);

  always_ff @(posedge clk) begin
    if (!full_rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!full_rst_n) begin
      drain_q <= 1'b0;
    end else if (!rst_n) begin
      drain_q <= outstanding_q != '0;
    end else begin
      drain_q <= drain_q && !none_next;
    end
  end

  assign drain = drain_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_event_q <= 1'b0;
    end else begin
      read_event_q <= read_accept;
    end
  end

  assign read_event = read_event_q;

  // RETURNS
  // A return is written at its tag on the edge that accepts it; the buffer stands beside the
  // port pins and is the port's data register. Its slice hears of it from the register that
  // the edge loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ready_q <= 1'b1;
      notify_valid_q <= '0;
    end else begin
      return_ready_q <= ~bist_sel;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        notify_valid_q[s] <= return_write && rm_rdata_tag[SLOT_W-1 -: 2] == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    notify_entry_q <= rm_rdata_tag[ENTRY_W-1:0];
  end

  assign rm_rdata_ready = return_ready_q & rst_n;
  assign return_write = return_accept & ~drain_q;
  assign notify_valid = notify_valid_q;
  assign notify_entry = notify_entry_q;

  // TRANSFERS
  // One pull is served a cycle. The pop is the slice's ready; the buffer is read on the next
  // edge, and its read register carries the record to the slices one cycle after the pop.
  assign pull_pick = pull_valid[1] && (!pull_valid[0] || !pull_last_q);
  assign pull_region = {pull_pick, pull_slice[pull_pick]};
  assign transfer = |pull_valid && !bist_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_pop_q <= '0;
      pull_last_q <= 1'b0;
      transfer_valid_q <= '0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        pull_pop_q[s] <= transfer && pull_region == 2'(s);
      end
      if (transfer) begin
        pull_last_q <= pull_pick;
      end
      transfer_valid_q <= pull_pop_q;
    end
  end

  always_ff @(posedge clk) begin
    pull_slot_q <= {pull_region, pull_entry[pull_pick]};
    transfer_entry_q <= pull_slot_q[ENTRY_W-1:0];
  end

  assign pull_read = |pull_pop_q;
  assign pull_pop = pull_pop_q;
  assign transfer_valid = transfer_valid_q;
  assign transfer_data = return_buffer_rdata;
  assign transfer_entry = transfer_entry_q;

  assign buffer_bist_wdata = {(RECORD_W / 2){buffer_bist_pattern}};

  sram_state_128x64 u_return_buffer (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (pull_read),
    .raddr      (pull_slot_q),
    .wen        (return_write),
    .waddr      (rm_rdata_tag),
    .wdata      (rm_rdata),
    .bist_ren   (buffer_bist_ren),
    .bist_raddr (buffer_bist_addr),
    .bist_wen   (buffer_bist_wen),
    .bist_waddr (buffer_bist_addr),
    .bist_wdata (buffer_bist_wdata),
    .rdata      (return_buffer_rdata)
  );

  // RECORD WRITES
  // The pairs take the buffer's write port in alternate cycles, announced a cycle ahead so
  // that each front end can raise one slice's ready for its turn. Each slice's records take
  // their own quarter of the buffer in arrival order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_next_q <= 1'b0;
    end else begin
      south_next_q <= ~south_next_q;
    end
  end

  assign record_turn = {south_next_q, ~south_next_q};
  assign record_pair = ~south_next_q;
  assign record_write = record_valid[record_pair];
  assign record_region = {record_pair, record_slice[record_pair]};

  // WRITE PORT
  // The buffer's read register is the port's data register and holds its record while the
  // port waits, so a write is taken only into a free or leaving port.
  assign write_pick = write_valid[1] && (!write_valid[0] || !write_last_q);
  assign write_region = {write_pick, write_slice[write_pick]};
  assign wport_free = !wport_valid_q || rm_wr_ready;
  assign write_issue = |write_valid && wport_free && !bist_sel;
  assign write_accept = rm_wr_valid & rm_wr_ready;

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_region
    always_ff @(posedge clk) begin
      if (!rst_n || bist_exit) begin
        write_q[s] <= '0;
        read_q[s] <= '0;
      end else begin
        write_q[s] <= write_q[s] + REGION_W'(record_write && record_region == 2'(s));
        read_q[s] <= read_q[s] + REGION_W'(write_issue && write_region == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pop_q <= '0;
      write_last_q <= 1'b0;
      wport_valid_q <= 1'b0;
    end else begin
      write_pop_q[0] <= write_issue && !write_pick;
      write_pop_q[1] <= write_issue && write_pick;
      if (write_issue) begin
        write_last_q <= write_pick;
      end
      wport_valid_q <= write_issue || !wport_free;
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      wport_addr_q <= write_addr[write_pick];
      wport_region_q <= write_region;
    end
  end

  assign write_pop = write_pop_q;
  assign rm_wr_valid = wport_valid_q & rst_n;
  assign rm_wr_addr = wport_addr_q;
  assign rm_wr_data = writeback_buffer_rdata;

  sram_state_128x64 u_writeback_buffer (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (write_issue),
    .raddr      ({write_region, read_q[write_region]}),
    .wen        (record_write),
    .waddr      ({record_region, write_q[record_region]}),
    .wdata      (record_data[record_pair]),
    .bist_ren   (buffer_bist_ren),
    .bist_raddr (buffer_bist_addr),
    .bist_wen   (buffer_bist_wen),
    .bist_waddr (buffer_bist_addr),
    .bist_wdata (buffer_bist_wdata),
    .rdata      (writeback_buffer_rdata)
  );

  // ACKNOWLEDGMENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= '0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        ack_q[s] <= write_accept && wport_region_q == 2'(s);
      end
    end
  end

  assign write_ack = ack_q;
  assign write_event = |ack_q;

  always_comb begin
    writeback_empty = 1'b1;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      writeback_empty = writeback_empty && write_q[s] == read_q[s];
    end
  end

  assign idle = outstanding_q == '0 && !port_valid_q && !wport_valid_q && writeback_empty
              && notify_valid_q == '0 && pull_pop_q == '0 && transfer_valid_q == '0 && ack_q == '0;

  // CHECKS
  // The checks wait for the first reset, since the pointers hold anything before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   !record_valid[~record_pair])
    else $error("record offered outside its pair's turn");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   !(read_accept && outstanding_q == OUTSTANDING_W'(1 << SLOT_W)))
    else $error("more reads outstanding than return-buffer slots");

endmodule
