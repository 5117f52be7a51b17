// One update port: port register with a hold flag, slice steering and the input queue credits.
module ingress_lane
  import vqc_pkg::*;
#(
  parameter int DATA_W = 54,
  parameter int CREDITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   close,
  input  logic                   gap,        // the lane stays empty in this cycle
  input  logic                   gap_next,   // and in the next one
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [DATA_W-1:0]      in_data,
  output logic [SLICE_COUNT-1:0] lane_valid,
  output logic [DATA_W-1:0]      lane_data,
  input  logic [SLICE_COUNT-1:0] lane_credit,
  input  logic                   space,      // room for what the update will send back
  input  logic                   space_next, // that room on the next edge
  output logic                   lane_send,
  output logic                   idle
);

  localparam int CREDIT_COUNT_W = $clog2(CREDITS + 1);

  logic                                ready_q;
  logic                                held_q;     // the port register waits for a credit
  logic [DATA_W-1:0]                   data_q;
  logic [SLICE_COUNT-1:0]              valid_q;
  logic [SLICE_COUNT-1:0][CREDIT_COUNT_W-1:0] count_q;    // credits, not counting the update on the lane
  logic [SLICE_COUNT-1:0]              one_left_q;
  logic [SLICE_COUNT-1:0]              two_left_q;

  logic                                accept;
  logic [1:0]                          in_slice;
  logic [1:0]                          held_slice;
  logic [1:0]                          head_slice;
  logic                                head_valid;
  logic [SLICE_COUNT-1:0]              credit_ok;
  logic                                send;
  logic                                held_next;
  logic [SLICE_COUNT-1:0][CREDIT_COUNT_W-1:0] count_next;
  logic [SLICE_COUNT-1:0]              full;

  // PORT
  // The ready register comes out of reset already open, and the synchronized reset masks it,
  // so the first cycle after the reset can accept.
  assign in_ready = ready_q & rst_n;
  assign accept = in_valid & in_ready;

  // STEERING
  assign in_slice = queue_slice(in_data[QID_W-1:0]);
  assign held_slice = queue_slice(data_q[QID_W-1:0]);
  assign head_slice = held_q ? held_slice : in_slice;
  assign head_valid = held_q | accept;

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_credit_ok
    assign credit_ok[s] = valid_q[s] ? two_left_q[s] : one_left_q[s];
  end

  assign send = head_valid & credit_ok[head_slice] & space & ~gap;
  assign held_next = head_valid & ~send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= ~close;
      held_q <= 1'b0;
      valid_q <= '0;
    end else begin
      ready_q <= ~close & ~gap_next & ~held_next & space_next;
      held_q <= held_next;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        valid_q[s] <= send && head_slice == 2'(s);
      end
    end
  end

  // A held update stays in the port register until it is sent.
  always_ff @(posedge clk) begin
    if (!held_q) begin
      data_q <= in_data;
    end
  end

  assign lane_valid = valid_q;
  assign lane_data = data_q;
  assign lane_send = send;

  // CREDITS
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_count
    assign count_next[s] = count_q[s] - CREDIT_COUNT_W'(valid_q[s]) + CREDIT_COUNT_W'(lane_credit[s]);
    assign full[s] = count_q[s] == CREDIT_COUNT_W'(CREDITS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_q[s] <= CREDIT_COUNT_W'(CREDITS);
        one_left_q[s] <= 1'b1;
        two_left_q[s] <= 1'b1;
      end else begin
        count_q[s] <= count_next[s];
        one_left_q[s] <= count_next[s] >= CREDIT_COUNT_W'(1);
        two_left_q[s] <= count_next[s] >= CREDIT_COUNT_W'(2);
      end
    end
  end

  assign idle = ~held_q & ~|valid_q & &full;

endmodule
