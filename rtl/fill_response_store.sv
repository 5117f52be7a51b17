// Fill responses that wait for the top's fill credit or for a hit of their queue to take them over.
module fill_response_store
  import vqc_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int LATE = FILL_LATE,
  localparam int FREE_W = $clog2(DEPTH + 1)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // OPERATION AT X
  input  logic                        x_credit_hit,
  input  logic                        x_fill,
  input  logic [QID_W-1:0]            x_qid,
  input  logic [COUNT_W-1:0]          fill_grants,
  input  logic [CREDIT_W-1:0]         fill_credit,
  input  logic [RSP_PKT_COUNT_W-1:0]  fill_pkt_count,

  // HIT RESPONSE
  output logic [COUNT_W-1:0]          hit_grants,

  // FILL RESPONSE SENT
  output logic                        send,
  output logic [QID_W-1:0]            send_qid,
  output logic [COUNT_W-1:0]          send_grants,
  output logic [CREDIT_W-1:0]         send_credit,
  output logic [RSP_PKT_COUNT_W-1:0]  send_pkt_count,

  // TOP
  input  logic                        rsp_fill_credit,
  output logic                        late,

  // STATUS
  output logic [FREE_W-1:0]           free_count,
  output logic                        empty
);

  localparam int WAIT_W = $clog2(LATE);
  localparam int COUNT_MAX = (1 << COUNT_W) - 1;

  logic [DEPTH-1:0]              entry_valid;
  logic [QID_W-1:0]              entry_qid [DEPTH];
  logic [COUNT_W-1:0]            entry_grants [DEPTH];
  logic [CREDIT_W-1:0]           entry_credit [DEPTH];
  logic [RSP_PKT_COUNT_W-1:0]    entry_pkt_count [DEPTH];
  logic [WAIT_W-1:0]             entry_wait [DEPTH];
  // Age matrix, one flop a pair of entries: bit pair_bit(i, j), for i < j, is set if entry i is older.
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  logic [PAIRS-1:0]              ahead;
  logic                          credit_held;

  logic [DEPTH-1:0]              match;
  logic [DEPTH-1:0]              oldest;
  logic [DEPTH-1:0]              sent;
  logic [DEPTH-1:0]              taken;
  logic [DEPTH-1:0]              leave;
  logic [DEPTH-1:0]              merge;
  logic [DEPTH-1:0]              first_free;
  logic [DEPTH-1:0]              allocate;
  logic                          answers;
  logic [COUNT_W-1:0]            taken_grants;
  logic [COUNT_W-1:0]            merge_base;
  logic [COUNT_W:0]              merge_sum;

  // Position of pair (i, j), i < j, in the age vector: pairs are numbered row by row.
  function automatic int pair_bit(input int i, input int j);
    return i * DEPTH - (i * (i + 1)) / 2 + (j - i - 1);
  endfunction

  // QUEUE MATCH AT X
  // Every term comes from flops, so the compare starts at the clock edge.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      match[entry] = entry_valid[entry] && entry_qid[entry] == x_qid;
    end
  end

  // OLDEST ENTRY
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      oldest[entry] = entry_valid[entry];
      for (int other = 0; other < DEPTH; other++) begin
        if (other < entry) begin
          oldest[entry] = oldest[entry] && (!entry_valid[other] || !ahead[pair_bit(other, entry)]);
        end else if (other > entry) begin
          oldest[entry] = oldest[entry] && (!entry_valid[other] || ahead[pair_bit(entry, other)]);
        end
      end
    end
  end

  // SEND OR TAKE-OVER
  // A credit hit at X owns the response register, so a waiting response is either taken over
  // by it or sent, never both.
  assign send = credit_held && !x_credit_hit && entry_valid != '0;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      sent[entry] = send && oldest[entry];
      taken[entry] = x_credit_hit && match[entry];
      leave[entry] = sent[entry] || taken[entry];
    end
  end

  always_comb begin
    send_qid = '0;
    send_grants = '0;
    send_credit = '0;
    send_pkt_count = '0;
    taken_grants = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (oldest[entry]) begin
        send_qid = send_qid | entry_qid[entry];
        send_grants = send_grants | entry_grants[entry];
        send_credit = send_credit | entry_credit[entry];
        send_pkt_count = send_pkt_count | entry_pkt_count[entry];
      end
      if (match[entry]) begin
        taken_grants = taken_grants | entry_grants[entry];
      end
    end
  end

  // HIT GRANTS
  // With no waiting response of its queue the hit answers its own grant alone.
  assign hit_grants = taken_grants + 1'b1;

  // FILL WRITE
  // A fill joins the waiting response of its queue unless that one leaves on this edge; it then
  // takes a free entry, which its reservation at L holds for it.
  assign answers = x_fill && fill_grants != '0;

  always_comb begin
    merge_base = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      merge[entry] = answers && match[entry] && !sent[entry];
      if (match[entry] && !sent[entry]) begin
        merge_base = merge_base | entry_grants[entry];
      end
    end
  end

  always_comb begin
    first_free = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        first_free = '0;
        first_free[entry] = 1'b1;
      end
    end
  end

  assign allocate = (answers && merge == '0) ? first_free : '0;
  assign merge_sum = merge_base + fill_grants;

  // ENTRIES
  // A merge replaces the older state and keeps the entry's age and place in the order.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (merge[entry] || allocate[entry]) begin
        entry_qid[entry] <= x_qid;
        entry_grants[entry] <= merge_sum[COUNT_W-1:0];
        entry_credit[entry] <= fill_credit;
        entry_pkt_count[entry] <= fill_pkt_count;
      end
      if (allocate[entry]) begin
        entry_wait[entry] <= '0;
      end else if (entry_valid[entry] && entry_wait[entry] != WAIT_W'(LATE - 1)) begin
        entry_wait[entry] <= entry_wait[entry] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = entry + 1; other < DEPTH; other++) begin
        if (allocate[entry]) begin
          ahead[pair_bit(entry, other)] <= 1'b0;
        end else if (allocate[other]) begin
          ahead[pair_bit(entry, other)] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      free_count <= FREE_W'(DEPTH);
    end else begin
      entry_valid <= (entry_valid & ~leave) | allocate;
      free_count <= free_count + FREE_W'(leave != '0) - FREE_W'(allocate != '0);
    end
  end

  assign empty = entry_valid == '0;

  // FILL CREDIT
  // The slice holds one fill credit after reset, and the top returns it when its fill response
  // register empties.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_held <= 1'b1;
    end else begin
      credit_held <= (credit_held && !send) || rsp_fill_credit;
    end
  end

  // LATE RESPONSE
  // Set when a response that stays past this edge will have spent LATE whole cycles here. The
  // slice registers it into its pause request.
  always_comb begin
    late = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry] && !leave[entry] && entry_wait[entry] == WAIT_W'(LATE - 1)) begin
        late = 1'b1;
      end
    end
  end

  // CHECKS
  // The checks wait for the first reset, since the store holds anything before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(answers && merge == '0 && entry_valid == '1))
    else $error("fill response store overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(send && taken != '0))
    else $error("fill response both taken over and sent");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(rsp_fill_credit && credit_held))
    else $error("fill credit returned while the slice holds it");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                   !(x_credit_hit && taken_grants == COUNT_W'(COUNT_MAX)) && !(answers && merge_sum[COUNT_W]))
    else $error("fill response grants past their limit");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) int'(free_count) == DEPTH - $countones(entry_valid))
    else $error("fill response store free count");

  for (genvar first = 0; first < DEPTH; first++) begin : g_first
    for (genvar second = first + 1; second < DEPTH; second++) begin : g_second
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                       !(entry_valid[first] && entry_valid[second] && entry_qid[first] == entry_qid[second]))
        else $error("two fill responses of one queue");
    end
  end

endmodule
