// Queue IDs of victims whose writes the record memory has not yet accepted, sent ahead to the top.
module wb_pending
  import vqc_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int AHEAD = 4,
  localparam int PLACE_W = $clog2(DEPTH) + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // ROOM, RESERVED AT L FOR EVERY VALID VICTIM
  input  logic                  reserve,
  output logic                  room,
  output logic                  empty,

  // VICTIM AT X
  input  logic                  push,
  input  logic [QID_W-1:0]      push_qid,
  output logic [PLACE_W-1:0]    tail,

  // SEARCH AT D
  input  logic [QID_W-1:0]      search_qid,
  output logic                  search_match,
  output logic [PLACE_W-1:0]    search_pointer,

  // OCCUPANCY FOR HELD MISSES
  output logic [PLACE_W-1:0]    head,
  output logic [PLACE_W-1:0]    count,

  // TOP
  output logic                  wb_head_valid,
  output logic [QID_W-1:0]      wb_head_qid,
  input  logic                  wb_head_ready,
  input  logic                  wb_ack
);

  localparam int INDEX_W = PLACE_W - 1;

  logic [QID_W-1:0]      store [DEPTH];
  logic [DEPTH-1:0]      slot_valid;
  logic [PLACE_W-1:0]    sent;
  logic [PLACE_W-1:0]    reserved;
  logic                  send;
  logic [DEPTH-1:0]      slot_match;
  logic [INDEX_W-1:0]    match_index;

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      store[tail[INDEX_W-1:0]] <= push_qid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      tail <= '0;
      slot_valid <= '0;
    end else begin
      head <= head + PLACE_W'(wb_ack);
      tail <= tail + PLACE_W'(push);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push && tail[INDEX_W-1:0] == INDEX_W'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end else if (wb_ack && head[INDEX_W-1:0] == INDEX_W'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  assign count = tail - head;
  assign empty = reserved == '0;

  // ROOM
  // Victims count from their fill's L, since they join only at X.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + PLACE_W'(reserve) - PLACE_W'(wb_ack);
    end
  end

  assign room = reserved < PLACE_W'(DEPTH);

  // SEARCH
  // A queue is in the FIFO at most once, since it is refetched only after its write is accepted.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_match[slot] = slot_valid[slot] && store[slot] == search_qid;
    end
  end

  always_comb begin
    match_index = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (slot_match[slot]) begin
        match_index = INDEX_W'(slot);
      end
    end
  end

  assign search_match = slot_match != '0;
  assign search_pointer = {head[INDEX_W] ^ (match_index < head[INDEX_W-1:0]), match_index};

  // HEADS SENT AHEAD
  assign send = (!wb_head_valid || wb_head_ready)
             && sent != tail
             && PLACE_W'(sent - head) < PLACE_W'(AHEAD);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sent <= '0;
      wb_head_valid <= 1'b0;
    end else begin
      sent <= sent + PLACE_W'(send);
      if (send) begin
        wb_head_valid <= 1'b1;
      end else if (wb_head_ready) begin
        wb_head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      wb_head_qid <= store[sent[INDEX_W-1:0]];
    end
  end

endmodule
