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
  output logic [63:0]            upd_enq_data,
  input  logic [SLICE_COUNT-1:0] upd_enq_credit,
  output logic [SLICE_COUNT-1:0] upd_crd_valid,
  output logic [63:0]            upd_crd_data,
  input  logic [SLICE_COUNT-1:0] upd_crd_credit,
  input  logic                   hit_release,
  input  logic [SLICE_COUNT-1:0] rsp_no_hit,
  input  logic [SLICE_COUNT-1:0] rsp_fill_late,  // a slice's oldest waiting fill response is late
  input  logic                   fill_late,      // a fill register at the port is late
  output logic                   idle
);

  // Only the fields that the slices use are carried; the ignored bits go out as 0.
  localparam int ENQ_W = ENQ_POINTER_LSB + POINTER_W;
  localparam int CRD_W = QID_W + GRANT_W;
  localparam int HOLE_SPACING = 8;
  localparam int SPACING_W = $clog2(HOLE_SPACING);

  logic [ENQ_W-1:0]     enq_lane;
  logic [CRD_W-1:0]     crd_lane;
  logic                 enq_idle;
  logic                 crd_idle;
  logic                 crd_send;
  logic                 hit_room;
  logic                 hit_room_next;
  logic                 hit_full;
  logic [SPACING_W-1:0] spacing_q;  // cycles left before another hole may be made
  logic                 hole;
  logic                 crd_close;

  // ENQUEUE LANE
  ingress_lane #(
    .DATA_W  (ENQ_W),
    .CREDITS (8)
  ) u_enq_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .close       (close),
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

  assign upd_enq_data = {{(64 - ENQ_W){1'b0}}, enq_lane};

  // LATE FILL RESPONSES
  // Hits go first at the response port, and the credit stream can fill it, so a late fill
  // response gets a cycle without a grant: the credit port closes for one cycle, at most once in
  // HOLE_SPACING cycles.
  assign hole = (fill_late | |rsp_fill_late) & spacing_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_q <= '0;
    end else if (hole) begin
      spacing_q <= SPACING_W'(HOLE_SPACING - 1);
    end else if (spacing_q != '0) begin
      spacing_q <= spacing_q - SPACING_W'(1);
    end
  end

  assign crd_close = close | hole;

  // CREDIT LANE
  ingress_lane #(
    .DATA_W  (CRD_W),
    .CREDITS (4)
  ) u_crd_lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .close       (crd_close),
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

  assign upd_crd_data = {{(64 - CRD_GRANT_LSB - GRANT_W){1'b0}}, crd_lane[QID_W +: GRANT_W],
                         {(CRD_GRANT_LSB - QID_W){1'b0}}, crd_lane[QID_W-1:0]};

  assign idle = enq_idle & crd_idle & hit_full;

endmodule
