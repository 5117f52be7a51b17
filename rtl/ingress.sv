// Update ports of the engine: enqueue and credit lanes steered to the slices by queue hash.
module ingress
  import vqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   close,
  input  logic                   enq_valid,
  output logic                   enq_ready,
  input  logic [63:0]            enq_data,
  input  logic                   crd_valid,
  output logic                   crd_ready,
  input  logic [63:0]            crd_data,
  output logic [SLICE_COUNT-1:0] upd_enq_valid,
  output logic [53:0]            upd_enq_data,   // bits 53:0 of the enqueue format
  input  logic [SLICE_COUNT-1:0] upd_enq_credit,
  output logic [SLICE_COUNT-1:0] upd_crd_valid,
  output logic [36:0]            upd_crd_data,   // {grant, qid}
  input  logic [SLICE_COUNT-1:0] upd_crd_credit,
  input  logic [SLICE_COUNT-1:0] upd_crd_pause,  // a slice asks for an empty credit cycle
  input  logic                   hit_release,
  input  logic [SLICE_COUNT-1:0] rsp_no_hit,
  input  logic [SLICE_COUNT-1:0] fill_late,      // a fill register at the port has waited too long
  output logic                   idle
);

  // Only the fields that the slices use are carried.
  localparam int ENQ_W = ENQ_POINTER_LSB + POINTER_W;
  localparam int CRD_W = QID_W + GRANT_W;
  localparam int GAP_WINDOW = 8;

  logic [ENQ_W-1:0]      enq_lane;
  logic [CRD_W-1:0]      crd_lane;
  logic                  enq_idle;
  logic                  crd_idle;
  logic                  crd_send;
  logic                  hit_room;
  logic                  hit_room_next;
  logic                  hit_full;
  logic [GAP_WINDOW-2:0] gaps_q;    // empty credit cycles made in the cycles before this one
  logic                  gap_q;
  logic [3:0]            asked;
  logic [3:0]            given;
  logic                  gap_next;

  // ENQUEUE LANE
  ingress_lane #(
    .DATA_W  (ENQ_W),
    .CREDITS (8)
  ) u_enq_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .close       (close),
    .gap         (1'b0),
    .gap_next    (1'b0),
    .in_valid    (enq_valid),
    .in_ready    (enq_ready),
    .in_data     (enq_data[ENQ_W-1:0]),
    .lane_valid  (upd_enq_valid),
    .lane_data   (enq_lane),
    .lane_credit (upd_enq_credit),
    .space       (1'b1),
    .space_next  (1'b1),
    .lane_send   (),
    .idle        (enq_idle)
  );

  assign upd_enq_data = enq_lane;

  // EMPTY CREDIT CYCLES
  // A slice's aged op or late fill response, and a fill register that has waited too long, each
  // ask for an empty cycle of the credit lane, since credits take every slot and hits go first at
  // the response port. While more are asked for than the lane has left empty in the last
  // GAP_WINDOW cycles, this one included, the credit port closes and the lane stays empty for one
  // more cycle.
  always_comb begin
    asked = '0;
    given = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      asked = asked + 4'(upd_crd_pause[s]) + 4'(fill_late[s]);
    end
    for (int i = 0; i < GAP_WINDOW - 1; i++) begin
      given = given + 4'(gaps_q[i]);
    end
  end

  assign gap_next = asked > given;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gaps_q <= '0;
      gap_q <= 1'b0;
    end else begin
      gaps_q <= {gaps_q[GAP_WINDOW-3:0], gap_next};
      gap_q <= gap_next;
    end
  end

  // CREDIT LANE
  ingress_lane #(
    .DATA_W  (CRD_W),
    .CREDITS (4)
  ) u_crd_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .close       (close),
    .gap         (gap_q),
    .gap_next    (gap_next),
    .in_valid    (crd_valid),
    .in_ready    (crd_ready),
    .in_data     ({crd_data[CRD_GRANT_LSB +: GRANT_W], crd_data[QID_W-1:0]}),
    .lane_valid  (upd_crd_valid),
    .lane_data   (crd_lane),
    .lane_credit (upd_crd_credit),
    .space       (hit_room),
    .space_next  (hit_room_next),
    .lane_send   (crd_send),
    .idle        (crd_idle)
  );

  // HIT RESPONSE ROOM
  // Each credit sent holds an entry of the shared hit response queue until its response leaves
  // the port or the slice reports a miss. The credit port opens only with room for the next
  // send, so an accepted grant never waits for room, and the room bounds the hit latency.
  space_counter #(
    .SIZE      (10),
    .RELEASE_W (1)
  ) u_hit_room (
    .clk           (clk),
    .rst_n         (rst_n),
    .take          (|upd_crd_valid),
    .take_next     (crd_send),
    .release_count (hit_release),
    .release_pulse (rsp_no_hit),
    .room          (hit_room),
    .room_next     (hit_room_next),
    .full          (hit_full)
  );

  assign upd_crd_data = crd_lane;

  assign idle = enq_idle & crd_idle & hit_full;

endmodule
