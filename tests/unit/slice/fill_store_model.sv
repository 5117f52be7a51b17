// Bench model of a slice's fill response store and of its fill credit, decided once a cycle at X.
package fill_store_model_pkg;
  import vqc_pkg::*;

  typedef struct {
    logic [QID_W-1:0]      qid;
    int                    grants;
    logic [CREDIT_W-1:0]   credit;
    logic [13:0]           pkt_count;
    longint                written;
  } waiting_t;

  typedef struct {
    bit                    valid;
    bit                    fill;
    logic [QID_W-1:0]      qid;
    int                    grants;
    logic [CREDIT_W-1:0]   credit;
    logic [13:0]           pkt_count;
  } response_t;

  class fill_store_model;
    int                    depth;
    waiting_t              waiting [$];
    bit                    credit_held;
    int                    taken_over;
    int                    merged;
    int                    sent;
    int                    past_limit;             // sums that passed 255 grants
    int                    overflowed;

    function new(int depth);
      this.depth = depth;
      taken_over = 0;
      merged = 0;
      sent = 0;
      past_limit = 0;
      overflowed = 0;
      reset();
    endfunction

    function void reset();
      waiting.delete();
      credit_held = 1'b1;
    endfunction

    function int find(logic [QID_W-1:0] qid);
      foreach (waiting[index]) begin
        if (waiting[index].qid == qid) begin
          return index;
        end
      end
      return -1;
    endfunction

    // Whether the oldest waiting response has spent FILL_LATE whole cycles here by cycle now.
    function bit late(longint now);
      foreach (waiting[index]) begin
        if (now - waiting[index].written > longint'(FILL_LATE)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit holds(logic [QID_W-1:0] qid);
      return find(qid) >= 0;
    endfunction

    // The operation at X in cycle now: a credit hit with its own state, a fill with the grants
    // it answers and its state, or neither. Gives the response that W shows in cycle now + 1.
    function response_t step(bit credit_hit, bit fill, logic [QID_W-1:0] qid, int grants,
                             logic [CREDIT_W-1:0] credit, logic [13:0] pkt_count, longint now);
      response_t response;
      int index;
      response = '{1'b0, 1'b0, '0, 0, '0, '0};
      if (credit_hit) begin
        response = '{1'b1, 1'b0, qid, 1, credit, pkt_count};
        index = find(qid);
        if (index >= 0) begin
          response.grants = waiting[index].grants + 1;
          if (response.grants > 255) begin
            past_limit++;
          end
          waiting.delete(index);
          taken_over++;
        end
      end else if (credit_held && waiting.size() > 0) begin
        response = '{1'b1, 1'b1, waiting[0].qid, waiting[0].grants, waiting[0].credit,
                     waiting[0].pkt_count};
        void'(waiting.pop_front());
        credit_held = 1'b0;
        sent++;
      end
      if (fill && grants > 0) begin
        index = find(qid);
        if (index >= 0) begin
          waiting[index].grants += grants;
          if (waiting[index].grants > 255) begin
            past_limit++;
          end
          waiting[index].credit = credit;
          waiting[index].pkt_count = pkt_count;
          merged++;
        end else begin
          if (waiting.size() >= depth) begin
            overflowed++;
          end
          waiting.push_back('{qid, grants, credit, pkt_count, now});
        end
      end
      return response;
    endfunction

    function void give_credit();
      credit_held = 1'b1;
    endfunction

  endclass

endpackage
