// Hit response queue shared by the slices: a ring in arrival order, banked by position, up to one arrival per slice a cycle.
module egress_hit_queue
  import vqc_pkg::*;
#(
  parameter int DEPTH = 10,
  parameter int ITEM_W = 63
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [SLICE_COUNT-1:0]             in_valid,
  input  logic [SLICE_COUNT-1:0][ITEM_W-1:0] in_item,
  output logic                               head_valid,
  output logic [ITEM_W-1:0]                  head_item,
  input  logic                               pop
);

  // The banks are the smallest divisor of the depth that is at least the slice count, so that the
  // arrivals of one cycle fall into distinct banks, also across the wrap. Ten entries take five
  // banks of two rather than four banks of three, which would add two entries.
  function automatic int bank_count(int depth);
    bank_count = depth;
    for (int banks = depth - 1; banks >= SLICE_COUNT; banks--) begin
      if (depth % banks == 0) begin
        bank_count = banks;
      end
    end
  endfunction

  localparam int BANKS = bank_count(DEPTH);
  localparam int ROWS = DEPTH / BANKS;
  localparam int BANK_W = $clog2(BANKS);
  localparam int ROW_W = ROWS > 1 ? $clog2(ROWS) : 1;
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [BANKS-1:0][ROWS-1:0][ITEM_W-1:0] item_q;
  logic [ROW_W-1:0]                       write_row_q;
  logic [BANK_W-1:0]                      write_bank_q;
  logic [ROW_W-1:0]                       read_row_q;
  logic [BANK_W-1:0]                      read_bank_q;
  logic [LEVEL_W-1:0]                     count_q;

  logic [SLICE_COUNT-1:0][1:0]            rank;
  logic [2:0]                             arrivals;
  logic [ROW_W-1:0]                       next_row;
  logic [BANK_W:0]                        bank_sum;
  logic                                   row_step;
  logic [LEVEL_W:0]                       count_in;
  logic [LEVEL_W:0]                       count_next;

  // RANKS
  always_comb begin
    arrivals = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      rank[s] = arrivals[1:0];
      arrivals = arrivals + 3'(in_valid[s]);
    end
  end

  assign next_row = write_row_q == ROW_W'(ROWS - 1) ? '0 : write_row_q + ROW_W'(1);

  // BANK WRITES
  // Arrivals of one cycle take consecutive positions from the write position, so each bank takes
  // at most one: bank b takes the rank of its distance from the write bank, in the write row if b
  // is at or beyond the write bank, else in the next row.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [BANK_W-1:0]      distance;
    logic [SLICE_COUNT-1:0] select;
    logic [ITEM_W-1:0]      chosen;
    logic [ROW_W-1:0]       row;

    assign distance = BANK_W'(b) >= write_bank_q ? BANK_W'(b) - write_bank_q
                                                 : BANK_W'(b + BANKS) - write_bank_q;
    assign row = BANK_W'(b) >= write_bank_q ? write_row_q : next_row;

    for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_select
      assign select[s] = in_valid[s] && BANK_W'(rank[s]) == distance;
    end

    always_comb begin
      chosen = '0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        chosen = chosen | ({ITEM_W{select[s]}} & in_item[s]);
      end
    end

    for (genvar i = 0; i < ROWS; i++) begin : g_entry
      always_ff @(posedge clk) begin
        if (|select && row == ROW_W'(i)) begin
          item_q[b][i] <= chosen;
        end
      end
    end
  end

  // POINTERS
  assign bank_sum = (BANK_W + 1)'(write_bank_q) + (BANK_W + 1)'(arrivals);
  assign row_step = bank_sum >= (BANK_W + 1)'(BANKS);
  // The count moves by the arrivals first, so that the late pop only selects.
  assign count_in = (LEVEL_W + 1)'(count_q) + (LEVEL_W + 1)'(arrivals);
  assign count_next = pop ? count_in - (LEVEL_W + 1)'(1) : count_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row_q <= '0;
      write_bank_q <= '0;
      read_row_q <= '0;
      read_bank_q <= '0;
      count_q <= '0;
    end else begin
      write_bank_q <= row_step ? BANK_W'(bank_sum - (BANK_W + 1)'(BANKS)) : BANK_W'(bank_sum);
      if (row_step) begin
        write_row_q <= next_row;
      end
      if (pop) begin
        if (read_bank_q == BANK_W'(BANKS - 1)) begin
          read_bank_q <= '0;
          read_row_q <= read_row_q == ROW_W'(ROWS - 1) ? '0 : read_row_q + ROW_W'(1);
        end else begin
          read_bank_q <= read_bank_q + BANK_W'(1);
        end
      end
      count_q <= count_next[LEVEL_W-1:0];
    end
  end

  assign head_valid = count_q != '0;
  assign head_item = item_q[read_bank_q][read_row_q];

  // CHECKS
  // The checks wait for the first reset, since the queue holds anything before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) count_next <= (LEVEL_W + 1)'(DEPTH))
    else $error("hit response queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !pop || head_valid)
    else $error("hit response queue popped while empty");

endmodule
