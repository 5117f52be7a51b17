// Writeback side of the record port: beat assembly, buffer order, address FIFOs and acknowledgments.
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
  output logic                              rm_wr_valid,
  input  logic                              rm_wr_ready,
  output logic [QID_W-1:0]                  rm_wr_addr,
  output logic                              write_event,
  output logic                              idle
);

  localparam int DEPTH = 1 << SLOT_W;
  localparam int ADDRESS_DEPTH = 4;

  logic [SLICE_COUNT-1:0][31:0]             low_q;
  logic [SLICE_COUNT-1:0]                   low_valid_q;
  logic [SLICE_COUNT-1:0]                   ready_q;
  logic                                     stage_valid_q;
  logic [RECORD_W-1:0]                      stage_data_q;
  logic [1:0]                               stage_slice_q;
  logic [DEPTH-1:0][1:0]                    record_slice_q;
  logic [SLOT_W-1:0]                        write_pointer_q;
  logic [SLOT_W-1:0]                        read_pointer_q;
  logic [SLOT_W:0]                          count_q;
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
  logic                                     have_record_q;

  logic [SLICE_COUNT-1:0]                   beat;
  logic [SLICE_COUNT-1:0]                   high_beat;
  logic [SLICE_COUNT-1:0]                   low_valid_next;
  logic [SLICE_COUNT-1:0]                   beat_grant;
  logic [1:0]                               high_index;
  logic [SLOT_W-1:0]                        head_pointer;
  logic [SLOT_W-1:0]                        next_pointer;
  logic [SLOT_W:0]                          pending;
  logic [SLOT_W:0]                          pending_written;
  logic [1:0]                               head_slice;
  logic [1:0]                               kept_slice;
  logic [1:0]                               next_slice;
  logic [SLICE_COUNT-1:0]                   head_take;
  logic [SLICE_COUNT-1:0]                   popped;
  logic [SLICE_COUNT-1:0][1:0]              address_read;
  logic [SLICE_COUNT-1:0][2:0]              address_count;
  logic [SLICE_COUNT-1:0][2:0]              address_count_kept;
  logic                                     have_kept;
  logic                                     have_popped;
  logic                                     issue;
  logic                                     accept;

  // BEAT ASSEMBLY
  // A slice may always send a first beat; its second beat is taken only in a cycle granted to
  // it, so that at most one record reaches the write stage on an edge.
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

  // WRITE STAGE
  always_comb begin
    high_index = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (high_beat[s]) begin
        high_index = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= |high_beat;
    end
  end

  always_ff @(posedge clk) begin
    stage_data_q <= {wb_data[high_index], low_q[high_index]};
    stage_slice_q <= high_index;
  end

  assign buffer_wen = stage_valid_q;
  assign buffer_waddr = write_pointer_q;
  assign buffer_wdata = stage_data_q;

  // BUFFER ORDER
  // A read issued on the last edge is charged to the pointers and counts on this one, so that
  // rm_wr_ready reaches only the read enable and the port registers.
  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      record_slice_q[write_pointer_q] <= stage_slice_q;
    end
  end

  assign head_pointer = read_pointer_q + SLOT_W'(issue_q);
  assign next_pointer = head_pointer + SLOT_W'(1);
  assign pending = count_q - (SLOT_W + 1)'(issue_q);
  assign pending_written = pending + (SLOT_W + 1)'(stage_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_exit) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      issue_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + SLOT_W'(stage_valid_q);
      read_pointer_q <= head_pointer;
      count_q <= pending_written;
      issue_q <= issue;
    end
  end

  assign head_slice = record_slice_q[head_pointer];
  assign kept_slice = (stage_valid_q && write_pointer_q == head_pointer) ? stage_slice_q : head_slice;
  assign next_slice = (stage_valid_q && write_pointer_q == next_pointer) ? stage_slice_q
                    : record_slice_q[next_pointer];

  // ADDRESS FIFOS
  // The ready to the slices ignores a read on this edge, which costs a head one cycle at most.
  assign head_take = wb_head_valid & head_ready_q;

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_address
    assign popped[s] = issue_q && port_slice_q == 2'(s);
    assign address_read[s] = address_read_q[s] + 2'(popped[s]);
    assign address_count[s] = address_count_q[s] - 3'(popped[s]);
    assign address_count_kept[s] = address_count[s] + 3'(head_take[s]);

    always_ff @(posedge clk) begin
      if (!rst_n || bist_exit) begin
        address_write_q[s] <= '0;
        address_read_q[s] <= '0;
        address_count_q[s] <= '0;
        head_ready_q[s] <= 1'b0;
      end else begin
        address_write_q[s] <= address_write_q[s] + 2'(head_take[s]);
        address_read_q[s] <= address_read[s];
        address_count_q[s] <= address_count_kept[s];
        head_ready_q[s] <= address_count_kept[s] < 3'(ADDRESS_DEPTH);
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
  // The buffer's read register is the port's data register: a record is read only when the
  // port is free or is taken on this edge, and the macro output holds while it waits. Whether
  // a record can go next is kept in a register for both outcomes of this edge.
  assign have_kept = |pending_written && |address_count_kept[kept_slice];
  assign have_popped = pending_written > (SLOT_W + 1)'(1)
                    && (next_slice == head_slice ? address_count_kept[next_slice] > 3'd1
                                                 : |address_count_kept[next_slice]);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_exit) begin
      have_record_q <= 1'b0;
    end else begin
      have_record_q <= issue ? have_popped : have_kept;
    end
  end

  assign issue = have_record_q && !bist_sel && (!port_valid_q || rm_wr_ready);
  assign buffer_ren = issue;
  assign buffer_raddr = head_pointer;
  assign accept = rm_wr_valid & rm_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else begin
      port_valid_q <= issue | (port_valid_q & ~rm_wr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      port_addr_q <= address_q[head_slice][address_read[head_slice]];
      port_slice_q <= head_slice;
    end
  end

  assign rm_wr_valid = port_valid_q & rst_n;
  assign rm_wr_addr = port_addr_q;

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
    idle = ~stage_valid_q & ~port_valid_q & ~|pending & ~|low_valid_q & ~|ack_q;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      idle = idle & ~|address_count[s];
    end
  end

endmodule
