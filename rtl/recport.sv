// Record memory port: refetch reads with their slot table, returns to the slices, and writebacks.
module recport
  import vqc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                full_rst_n,
  input  logic                                bist_exit,
  input  logic                                bist_sel,
  input  logic [SLICE_COUNT-1:0]              rreq_valid,
  input  logic [SLICE_COUNT-1:0][QID_W-1:0]   rreq_qid,
  input  logic [SLICE_COUNT-1:0][ENTRY_W-1:0] rreq_entry,
  output logic [SLICE_COUNT-1:0]              rreq_ready,
  output logic [SLICE_COUNT-1:0]              rret_valid,
  output logic [RECORD_W-1:0]                 rret_data,
  output logic [ENTRY_W-1:0]                  rret_entry,
  input  logic [SLICE_COUNT-1:0]              rret_credit,
  input  logic [SLICE_COUNT-1:0]              wb_valid,
  input  logic [SLICE_COUNT-1:0][31:0]        wb_data,
  output logic [SLICE_COUNT-1:0]              wb_ready,
  input  logic [SLICE_COUNT-1:0]              wb_head_valid,
  input  logic [SLICE_COUNT-1:0][QID_W-1:0]   wb_head_qid,
  output logic [SLICE_COUNT-1:0]              wb_head_ready,
  output logic [SLICE_COUNT-1:0]              wb_ack,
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
  input  logic                                buffer_bist_ren,
  input  logic                                buffer_bist_wen,
  input  logic [SLOT_W-1:0]                   buffer_bist_raddr,
  input  logic [SLOT_W-1:0]                   buffer_bist_waddr,
  input  logic [RECORD_W-1:0]                 buffer_bist_wdata,
  output logic [RECORD_W-1:0]                 return_buffer_rdata,
  output logic [RECORD_W-1:0]                 writeback_buffer_rdata,
  output logic                                read_event,
  output logic                                write_event,
  output logic                                stale,          // a slot waits for a return from before a core reset
  output logic                                idle
);

  // The slice's decompress pipeline and fill buffer hold this many records.
  localparam int RETURN_CREDITS = 4;

  logic [SLICE_COUNT-1:0]                     request_valid_q;
  logic [SLICE_COUNT-1:0][QID_W-1:0]          request_qid_q;
  logic [SLICE_COUNT-1:0][ENTRY_W-1:0]        request_entry_q;
  logic [SLICE_COUNT-1:0]                     request_ready_q;
  logic                                       port_valid_q;
  logic [QID_W-1:0]                           port_addr_q;
  logic [SLOT_W-1:0]                          port_tag_q;
  logic                                       skid_valid_q;
  logic [QID_W-1:0]                           skid_addr_q;
  logic [SLOT_W-1:0]                          skid_tag_q;
  logic                                       read_event_q;
  logic [SLOT_W-1:0]                          accept_slot_q;
  logic                                       return_ready_q;
  logic                                       return_valid_q;
  logic [SLOT_W-1:0]                          return_tag_q;
  logic                                       transfer_valid_q;
  logic [1:0]                                 transfer_slice_q;
  logic [ENTRY_W-1:0]                         transfer_entry_q;
  logic [SLICE_COUNT-1:0]                     rret_valid_q;
  logic [ENTRY_W-1:0]                         rret_entry_q;
  logic [RECORD_W-1:0]                        rret_data_q;
  logic [SLICE_COUNT-1:0][2:0]                credit_q;
  logic [SLICE_COUNT-1:0]                     credit_ok_q;

  logic                                       return_write;
  logic [SLICE_COUNT-1:0]                     request_take;
  logic [SLICE_COUNT-1:0]                     request_grant;
  logic [1:0]                                 request_index;
  logic [SLICE_COUNT-1:0]                     request_valid_next;
  logic [SLOT_W-1:0]                          request_slot;
  logic                                       issue;
  logic [SLICE_COUNT-1:0]                     issue_grant;
  logic                                       port_take;
  logic                                       pick_next;
  logic                                       pick_valid;
  logic [SLOT_W-1:0]                          pick_slot;
  logic                                       slots_idle;
  logic                                       buffer_wen;
  logic [SLOT_W-1:0]                          buffer_waddr;
  logic [RECORD_W-1:0]                        buffer_wdata;
  logic                                       buffer_ren;
  logic [SLOT_W-1:0]                          buffer_raddr;
  logic                                       writeback_idle;

  // REFETCH REQUESTS
  // One request per slice waits here, so the slices' ready comes from a register.
  assign request_take = rreq_valid & request_ready_q;
  assign request_valid_next = request_take | (request_valid_q & ~issue_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      request_ready_q <= '0;
    end else begin
      request_valid_q <= request_valid_next;
      request_ready_q <= ~request_valid_next;
    end
  end

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_request
    always_ff @(posedge clk) begin
      if (request_take[s]) begin
        request_qid_q[s] <= rreq_qid[s];
        request_entry_q[s] <= rreq_entry[s];
      end
    end
  end

  assign rreq_ready = request_ready_q;

  slice_round_robin u_read_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (request_valid_q),
    .advance     (issue),
    .grant       (request_grant),
    .grant_index (request_index)
  );

  assign issue = |request_valid_q & ~skid_valid_q & ~bist_sel;
  assign issue_grant = request_grant & {SLICE_COUNT{issue}};

  // Each miss entry has its own slot.
  assign request_slot = {request_index, request_entry_q[request_index]};

  // SLOT TABLE
  slot_table u_slot_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .full_rst_n    (full_rst_n),
    .accept        (read_event_q),
    .accept_slot   (accept_slot_q),
    .return_valid  (return_valid_q),
    .return_slot   (return_tag_q),
    .credit_ok     (credit_ok_q),
    .pick_next     (pick_next),
    .pick_valid    (pick_valid),
    .pick_slot     (pick_slot),
    .stale         (stale),
    .idle          (slots_idle)
  );

  // READ PORT
  // A skid register behind the port register keeps rm_rd_ready away from the request choice.
  assign port_take = ~port_valid_q | rm_rd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (port_take) begin
      port_valid_q <= skid_valid_q | issue;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q | issue;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      port_addr_q <= skid_valid_q ? skid_addr_q : request_qid_q[request_index];
      port_tag_q <= skid_valid_q ? skid_tag_q : request_slot;
    end
    if (!skid_valid_q) begin
      skid_addr_q <= request_qid_q[request_index];
      skid_tag_q <= request_slot;
    end
  end

  assign rm_rd_valid = port_valid_q & rst_n;
  assign rm_rd_addr = port_addr_q;
  assign rm_rd_tag = port_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_event_q <= 1'b0;
    end else begin
      read_event_q <= rm_rd_valid & rm_rd_ready;
    end
  end

  // The slot table marks a read when the record memory has taken it.
  always_ff @(posedge clk) begin
    accept_slot_q <= port_tag_q;
  end

  assign read_event = read_event_q;

  // RETURN PORT
  // Every return is written at its slot on the edge that accepts it; the buffer stands beside
  // the port pins and is the port's data register. The slot table sees the return one edge
  // later, so no transfer reads the slot before its word is written. A stale slot is only freed,
  // and its word is never read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ready_q <= 1'b1;
      return_valid_q <= 1'b0;
    end else begin
      return_ready_q <= ~bist_sel;
      return_valid_q <= return_write;
    end
  end

  always_ff @(posedge clk) begin
    return_tag_q <= rm_rdata_tag;
  end

  assign rm_rdata_ready = return_ready_q & rst_n;
  assign return_write = rm_rdata_valid & rm_rdata_ready;

  sram_state_128x64 u_return_buffer (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (pick_valid),
    .raddr      (pick_slot),
    .wen        (return_write),
    .waddr      (rm_rdata_tag),
    .wdata      (rm_rdata),
    .bist_ren   (buffer_bist_ren),
    .bist_raddr (buffer_bist_raddr),
    .bist_wen   (buffer_bist_wen),
    .bist_waddr (buffer_bist_waddr),
    .bist_wdata (buffer_bist_wdata),
    .rdata      (return_buffer_rdata)
  );

  // TRANSFER
  // A pick is charged to its slice's credits one edge later, so while a pick is in flight every
  // slice needs two credits to be chosen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_valid_q <= 1'b0;
      rret_valid_q <= '0;
    end else begin
      transfer_valid_q <= pick_valid;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        rret_valid_q[s] <= transfer_valid_q && transfer_slice_q == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    transfer_slice_q <= pick_slot[SLOT_W-1 -: 2];
    transfer_entry_q <= pick_slot[ENTRY_W-1:0];
    rret_entry_q <= transfer_entry_q;
    rret_data_q <= return_buffer_rdata;
  end

  assign rret_valid = rret_valid_q;
  assign rret_entry = rret_entry_q;
  assign rret_data = rret_data_q;

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_credit
    logic [2:0] credit_next;

    assign credit_next = credit_q[s] - 3'(pick_valid && pick_slot[SLOT_W-1 -: 2] == 2'(s)) + 3'(rret_credit[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[s] <= 3'(RETURN_CREDITS);
        credit_ok_q[s] <= 1'b1;
      end else begin
        credit_q[s] <= credit_next;
        credit_ok_q[s] <= credit_next >= (pick_next ? 3'd2 : 3'd1);
      end
    end
  end

  // WRITEBACK
  writeback_path u_writeback (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_sel      (bist_sel),
    .bist_exit     (bist_exit),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .wb_head_valid (wb_head_valid),
    .wb_head_qid   (wb_head_qid),
    .wb_head_ready (wb_head_ready),
    .wb_ack        (wb_ack),
    .buffer_wen    (buffer_wen),
    .buffer_waddr  (buffer_waddr),
    .buffer_wdata  (buffer_wdata),
    .buffer_ren    (buffer_ren),
    .buffer_raddr  (buffer_raddr),
    .buffer_rdata  (writeback_buffer_rdata),
    .rm_wr_valid   (rm_wr_valid),
    .rm_wr_ready   (rm_wr_ready),
    .rm_wr_addr    (rm_wr_addr),
    .rm_wr_data    (rm_wr_data),
    .write_event   (write_event),
    .idle          (writeback_idle)
  );

  sram_state_128x64 u_writeback_buffer (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (buffer_ren),
    .raddr      (buffer_raddr),
    .wen        (buffer_wen),
    .waddr      (buffer_waddr),
    .wdata      (buffer_wdata),
    .bist_ren   (buffer_bist_ren),
    .bist_raddr (buffer_bist_raddr),
    .bist_wen   (buffer_bist_wen),
    .bist_waddr (buffer_bist_waddr),
    .bist_wdata (buffer_bist_wdata),
    .rdata      (writeback_buffer_rdata)
  );

  assign idle = slots_idle & ~|request_valid_q & ~port_valid_q & ~skid_valid_q & ~read_event_q
              & ~return_valid_q & ~pick_valid & ~transfer_valid_q & ~|rret_valid_q & writeback_idle;

endmodule
