// Shared room of a response queue: taken by each send to a slice, given back by releases.
module space_counter
  import vqc_pkg::*;
#(
  parameter int SIZE = 10,
  parameter int RELEASE_W = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   take,            // a send of the last edge, charged on this one
  input  logic                   take_next,       // a send on this edge
  input  logic [RELEASE_W-1:0]   release_count,
  input  logic [SLICE_COUNT-1:0] release_pulse,
  output logic                   room,            // a send may go on the next edge
  output logic                   room_next,       // the value that room takes on this edge
  output logic                   full
);

  localparam int LEVEL_W = $clog2(SIZE + 1);
  localparam int SUM_W = $clog2(SIZE + (1 << RELEASE_W) + SLICE_COUNT + 1) + 1;

  logic [LEVEL_W-1:0]     count_q;
  logic                   room_q;
  logic                   full_q;

  logic signed [SUM_W-1:0] released;
  logic signed [SUM_W-1:0] count_next;
  logic signed [SUM_W-1:0] needed;

  // COUNT
  always_comb begin
    released = SUM_W'(release_count);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      released = released + SUM_W'(release_pulse[s]);
    end
  end

  assign count_next = SUM_W'(count_q) - SUM_W'(take) + released;
  assign needed = take_next ? SUM_W'(2) : SUM_W'(1);

  // The send of this edge is folded into the flag, so a user needs no mux after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= LEVEL_W'(SIZE);
      room_q <= 1'b1;
      full_q <= 1'b1;
    end else begin
      count_q <= count_next[LEVEL_W-1:0];
      room_q <= room_next;
      full_q <= count_next == SUM_W'(SIZE);
    end
  end

  assign room_next = count_next >= needed;
  assign room = room_q;
  assign full = full_q;

  // CHECKS
  // The checks wait for the first reset, since the count holds anything before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) count_next >= 0)
    else $error("response room below zero");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) count_next <= SUM_W'(SIZE))
    else $error("response room above its size");

endmodule
