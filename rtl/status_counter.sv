// 32-bit event counter in two halves, wrapping or saturating, with the carry between the halves looked ahead.
module status_counter #(
  parameter int STEP_W = 1,
  parameter bit SATURATE = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [STEP_W-1:0] step,
  output logic [31:0]       count
);

  logic [15:0]       low_q;
  logic [15:0]       high_q;
  logic              low_top_ones_q;   // low_q[15:STEP_W] all ones, so the next step may carry
  logic              high_ones_q;

  logic [STEP_W:0]   low_part;
  logic              carry;
  logic [15:0]       low_next;
  logic [15:0]       high_next;
  logic              overflow;
  logic              high_carry_ones;

  // The carry needs only the low bits of the half and a flag kept from the last edge, and the
  // high half's all-ones flag is chosen by the carry rather than taken from the sum.
  assign low_part = {1'b0, low_q[STEP_W-1:0]} + {1'b0, step};
  assign carry = low_top_ones_q & low_part[STEP_W];
  assign overflow = SATURATE & high_ones_q & carry;
  assign low_next = overflow ? '1 : low_q + 16'(step);
  assign high_next = overflow ? '1 : high_q + 16'(carry);
  assign high_carry_ones = high_q == 16'hFFFE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      low_top_ones_q <= 1'b0;
      high_ones_q <= 1'b0;
    end else begin
      low_q <= low_next;
      high_q <= high_next;
      low_top_ones_q <= &low_next[15:STEP_W];
      high_ones_q <= overflow | (carry ? high_carry_ones : high_ones_q);
    end
  end

  assign count = {high_q, low_q};

endmodule
