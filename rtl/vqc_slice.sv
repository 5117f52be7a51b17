// One cache slice: 4-way, 64-set cache of decompressed queue states with its miss queue and codec.
module vqc_slice
  import vqc_pkg::*;
#(
  parameter int MISS_DEPTH = 32,
  parameter int ENQ_DEPTH = 8,
  parameter int CRD_DEPTH = 4,
  parameter int FILL_DEPTH = 4,
  parameter int PENDING_DEPTH = 16,
  parameter int PENDING_AHEAD = 2,
  parameter int FILL_RSP_DEPTH = 4
) (
  // CLOCK AND TEST
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_rst_n,
  input  logic                     scan_en,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out,

  // UPDATES
  input  logic                     upd_enq_valid,
  input  logic [ENQ_LANE_W-1:0]    upd_enq_data,
  output logic                     upd_enq_credit,
  input  logic                     upd_crd_valid,
  input  logic [CRD_LANE_W-1:0]    upd_crd_data,
  output logic                     upd_crd_credit,
  output logic                     upd_crd_pause,

  // RESPONSES
  output logic                     rsp_valid,
  output logic [63:0]              rsp_data,
  output logic                     rsp_no_hit,
  input  logic                     rsp_fill_credit,

  // RECORD PORT
  output logic                     rreq_valid,
  output logic [QID_W-1:0]         rreq_qid,
  output logic [ENTRY_W-1:0]       rreq_entry,
  input  logic                     rreq_ready,
  input  logic                     rret_valid,
  input  logic [RECORD_W-1:0]      rret_data,
  input  logic [ENTRY_W-1:0]       rret_entry,
  input  logic                     rret_notify_valid,
  input  logic [ENTRY_W-1:0]       rret_notify_entry,
  output logic                     rret_pull_valid,
  output logic [ENTRY_W-1:0]       rret_pull_entry,
  input  logic                     rret_pull_ready,
  output logic                     wb_valid,
  output logic [RECORD_W-1:0]      wb_data,
  input  logic                     wb_ready,
  output logic                     wb_head_valid,
  output logic [QID_W-1:0]         wb_head_qid,
  input  logic                     wb_head_ready,
  input  logic                     wb_ack,

  // CONFIGURATION AND STATUS
  input  logic                     cbus_we,
  input  logic [7:0]               cbus_addr,
  input  logic [7:0]               cbus_wdata,
  output logic [7:0]               cbus_rdata,
  input  logic                     ctl_flush,
  output logic                     sts_idle,
  output logic                     sts_overflow,

  // BIST
  input  logic                     bist_sel,
  input  logic                     bist_start,
  input  logic                     bist_abort,
  output logic                     bist_done,
  output logic [7:0]               bist_fail
);

  localparam int OPERAND_W = POINTER_W + LENGTH_W + CLASS_W;
  localparam int FREE_W = $clog2(MISS_DEPTH + 1);
  localparam int RESPONSE_FREE_W = $clog2(FILL_RSP_DEPTH + 1);

  // L STAGE
  logic [FREE_W-1:0]                   free_count;
  logic                                fill_ready;
  logic [QID_W-1:0]                    fill_qid;
  logic [SET_W-1:0]                    fill_set;
  logic                                writeback_room;
  logic                                missq_empty;
  logic                                writeback_idle;
  logic [RESPONSE_FREE_W-1:0]          response_free;
  logic                                response_empty;
  logic                                response_late;
  logic [SET_W-1:0]                    lookup_set;
  logic [WAY_COUNT-1:0]                lookup_valid;
  logic                                flush_clear;
  logic                                issue_credit;
  logic                                issue_enqueue;
  logic                                issue_fill;
  logic                                issue_evict;
  logic [QID_W-1:0]                    issue_qid;
  logic [SET_W-1:0]                    issue_set;
  logic [1:0]                          issue_way;
  logic [OPERAND_W-1:0]                issue_operand;
  logic                                reserve_victim;

  // T AND D STAGES
  logic [1:0]                          read_enable;
  logic [1:0][SET_W:0]                 read_address;
  logic                                d_credit;
  logic                                d_enqueue;
  logic                                d_fill;
  logic                                d_evict;
  logic [QID_W-1:0]                    d_qid;
  logic [SET_W-1:0]                    d_set;
  logic [1:0]                          d_way;
  logic                                d_hit;
  logic                                d_victim_valid;
  logic [OPERAND_W-1:0]                d_operand;
  logic [STATE_W-1:0]                  d_line;

  // X AND W STAGES
  logic                                miss_valid;
  logic                                miss_enqueue;
  logic [QID_W-1:0]                    miss_qid;
  logic [OPERAND_W-1:0]                miss_operand;
  logic                                fill_done;
  logic [STATE_W-1:0]                  fill_record;
  logic [COUNT_W-1:0]                  merge_count;
  logic [DEPTH_W-1:0]                  merge_bytes;
  logic [POINTER_W-1:0]                merge_first;
  logic [POINTER_W-1:0]                merge_last;
  logic [CLASS_W-1:0]                  merge_class;
  logic [CREDIT_W-1:0]                 merge_credit;
  logic [COUNT_W-1:0]                  merge_grants;
  logic                                victim_valid;
  logic [STATE_W-1:0]                  victim_line;
  logic                                write_enable;
  logic [SET_W-1:0]                    write_set;
  logic [1:0]                          write_way;
  logic [STATE_W-1:0]                  write_line;
  logic [COUNT_W-1:0]                  enqueues_applied;

  // CODEC
  logic [FORMAT_COUNT-1:0][STATE_W-1:0] cfg_mask;
  logic [CLASS_COUNT-1:0][CREDIT_W-1:0] cfg_base;
  logic                                record_valid;
  logic [RECORD_W-1:0]                 record;
  logic                                record_overflow;
  logic                                decode_valid;
  logic [RECORD_W-1:0]                 decode_record;
  logic [ENTRY_W-1:0]                  decode_entry;
  logic                                decoded_valid;
  logic [STATE_W-1:0]                  decoded_state;
  logic [ENTRY_W-1:0]                  decoded_entry;

  // BIST
  logic [WAY_COUNT-1:0]                tag_bist_ce;
  logic [WAY_COUNT-1:0]                tag_bist_we;
  logic [WAY_COUNT-1:0][SET_W-1:0]     tag_bist_addr;
  logic [WAY_COUNT-1:0][27:0]          tag_bist_wdata;
  logic [WAY_COUNT-1:0][27:0]          tag_bist_rdata;
  logic [3:0]                          state_bist_ren;
  logic [3:0]                          state_bist_wen;
  logic [3:0][SET_W:0]                 state_bist_raddr;
  logic [3:0][SET_W:0]                 state_bist_waddr;
  logic [3:0][63:0]                    state_bist_wdata;
  logic [3:0][63:0]                    state_bist_rdata;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // INPUT QUEUES AND ARBITER
  // While the macros are on BIST the valid bits, LRU and every buffer pointer are held clear,
  // so the slice leaves BIST empty.
  slice_in #(
    .MISS_DEPTH     (MISS_DEPTH),
    .ENQ_DEPTH      (ENQ_DEPTH),
    .CRD_DEPTH      (CRD_DEPTH),
    .FILL_RSP_DEPTH (FILL_RSP_DEPTH)
  ) u_slice_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (bist_sel),
    .upd_enq_valid    (upd_enq_valid),
    .upd_enq_data     (upd_enq_data),
    .upd_enq_credit   (upd_enq_credit),
    .upd_crd_valid    (upd_crd_valid),
    .upd_crd_data     (upd_crd_data),
    .upd_crd_credit   (upd_crd_credit),
    .upd_crd_pause    (upd_crd_pause),
    .free_count       (free_count),
    .fill_ready       (fill_ready),
    .fill_qid         (fill_qid),
    .fill_set         (fill_set),
    .writeback_room   (writeback_room),
    .missq_empty      (missq_empty),
    .writeback_idle   (writeback_idle),
    .response_free    (response_free),
    .response_empty   (response_empty),
    .response_late    (response_late),
    .rsp_valid        (rsp_valid),
    .rsp_fill         (rsp_data[RSP_FILL_BIT]),
    .rsp_grants       (rsp_data[RSP_GRANTS_LSB +: COUNT_W]),
    .rsp_fill_credit  (rsp_fill_credit),
    .enqueues_applied (enqueues_applied),
    .ctl_flush        (ctl_flush),
    .lookup_set       (lookup_set),
    .lookup_valid     (lookup_valid),
    .flush_clear      (flush_clear),
    .sts_idle         (sts_idle),
    .issue_credit     (issue_credit),
    .issue_enqueue    (issue_enqueue),
    .issue_fill       (issue_fill),
    .issue_evict      (issue_evict),
    .issue_qid        (issue_qid),
    .issue_set        (issue_set),
    .issue_way        (issue_way),
    .issue_operand    (issue_operand)
  );

  // TAGS
  tag u_tag (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (bist_sel),
    .flush_clear    (flush_clear),
    .issue_credit   (issue_credit),
    .issue_enqueue  (issue_enqueue),
    .issue_fill     (issue_fill),
    .issue_evict    (issue_evict),
    .issue_qid      (issue_qid),
    .issue_set      (issue_set),
    .issue_way      (issue_way),
    .issue_operand  (issue_operand),
    .reserve_victim (reserve_victim),
    .lookup_set     (lookup_set),
    .lookup_valid   (lookup_valid),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .d_credit       (d_credit),
    .d_enqueue      (d_enqueue),
    .d_fill         (d_fill),
    .d_evict        (d_evict),
    .d_qid          (d_qid),
    .d_set          (d_set),
    .d_way          (d_way),
    .d_hit          (d_hit),
    .d_victim_valid (d_victim_valid),
    .d_operand      (d_operand),
    .bist_sel       (bist_sel),
    .bist_ce        (tag_bist_ce),
    .bist_we        (tag_bist_we),
    .bist_addr      (tag_bist_addr),
    .bist_wdata     (tag_bist_wdata),
    .bist_rdata     (tag_bist_rdata)
  );

  // STATE
  state u_state (
    .clk          (clk),
    .bist_sel     (bist_sel),
    .read_enable  (read_enable),
    .read_address (read_address),
    .d_pair       (d_way[1]),
    .d_line       (d_line),
    .write_enable (write_enable),
    .write_set    (write_set),
    .write_way    (write_way),
    .write_line   (write_line),
    .bist_ren     (state_bist_ren),
    .bist_wen     (state_bist_wen),
    .bist_raddr   (state_bist_raddr),
    .bist_waddr   (state_bist_waddr),
    .bist_wdata   (state_bist_wdata),
    .bist_rdata   (state_bist_rdata)
  );

  // BYPASS, ALU AND RESPONSES
  update #(.FILL_RSP_DEPTH(FILL_RSP_DEPTH)) u_update (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (bist_sel),
    .d_credit           (d_credit),
    .d_enqueue          (d_enqueue),
    .d_fill             (d_fill),
    .d_evict            (d_evict),
    .d_qid              (d_qid),
    .d_set              (d_set),
    .d_way              (d_way),
    .d_hit              (d_hit),
    .d_victim_valid     (d_victim_valid),
    .d_operand          (d_operand),
    .d_line             (d_line),
    .miss_valid         (miss_valid),
    .miss_enqueue       (miss_enqueue),
    .miss_qid           (miss_qid),
    .miss_operand       (miss_operand),
    .fill_done          (fill_done),
    .fill_record        (fill_record),
    .merge_count        (merge_count),
    .merge_bytes        (merge_bytes),
    .merge_first        (merge_first),
    .merge_last         (merge_last),
    .merge_class        (merge_class),
    .merge_credit       (merge_credit),
    .merge_grants       (merge_grants),
    .victim_valid       (victim_valid),
    .victim_line        (victim_line),
    .write_enable       (write_enable),
    .write_set          (write_set),
    .write_way          (write_way),
    .write_line         (write_line),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_no_hit         (rsp_no_hit),
    .rsp_fill_credit    (rsp_fill_credit),
    .response_free      (response_free),
    .response_empty     (response_empty),
    .response_late      (response_late),
    .enqueues_applied   (enqueues_applied)
  );

  // MISS QUEUE
  missq #(
    .MISS_DEPTH    (MISS_DEPTH),
    .FILL_DEPTH    (FILL_DEPTH),
    .PENDING_DEPTH (PENDING_DEPTH),
    .PENDING_AHEAD (PENDING_AHEAD)
  ) u_missq (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (bist_sel),
    .issue_fill        (issue_fill),
    .reserve_victim    (reserve_victim),
    .free_count        (free_count),
    .fill_ready        (fill_ready),
    .fill_qid          (fill_qid),
    .fill_set          (fill_set),
    .writeback_room    (writeback_room),
    .missq_empty       (missq_empty),
    .writeback_idle    (writeback_idle),
    .d_miss            ((d_credit || d_enqueue) && !d_hit),
    .d_qid             (d_qid),
    .miss_valid        (miss_valid),
    .miss_enqueue      (miss_enqueue),
    .miss_qid          (miss_qid),
    .miss_operand      (miss_operand),
    .fill_done         (fill_done),
    .fill_record       (fill_record),
    .merge_count       (merge_count),
    .merge_bytes       (merge_bytes),
    .merge_first       (merge_first),
    .merge_last        (merge_last),
    .merge_class       (merge_class),
    .merge_credit      (merge_credit),
    .merge_grants      (merge_grants),
    .victim_valid      (victim_valid),
    .victim_qid        (victim_line[ST_QID_LSB +: QID_W]),
    .record_valid      (record_valid),
    .record            (record),
    .decode_valid      (decode_valid),
    .decode_record     (decode_record),
    .decode_entry      (decode_entry),
    .decoded_valid     (decoded_valid),
    .decoded_state     (decoded_state),
    .decoded_entry     (decoded_entry),
    .rreq_valid        (rreq_valid),
    .rreq_qid          (rreq_qid),
    .rreq_entry        (rreq_entry),
    .rreq_ready        (rreq_ready),
    .rret_valid        (rret_valid),
    .rret_data         (rret_data),
    .rret_entry        (rret_entry),
    .rret_notify_valid (rret_notify_valid),
    .rret_notify_entry (rret_notify_entry),
    .rret_pull_valid   (rret_pull_valid),
    .rret_pull_entry   (rret_pull_entry),
    .rret_pull_ready   (rret_pull_ready),
    .wb_valid          (wb_valid),
    .wb_data           (wb_data),
    .wb_ready          (wb_ready),
    .wb_head_valid     (wb_head_valid),
    .wb_head_qid       (wb_head_qid),
    .wb_head_ready     (wb_head_ready),
    .wb_ack            (wb_ack)
  );

  // CODEC
  compress u_compress (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (victim_valid),
    .in_state     (victim_line),
    .in_tag       (1'b0),
    .cfg_mask     (cfg_mask),
    .cfg_base     (cfg_base),
    .out_valid    (record_valid),
    .out_record   (record),
    .out_tag      (),
    .out_overflow (record_overflow)
  );

  decompress #(.TAG_W(ENTRY_W)) u_decompress (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (decode_valid),
    .in_record (decode_record),
    .in_tag    (decode_entry),
    .cfg_mask  (cfg_mask),
    .cfg_base  (cfg_base),
    .out_valid (decoded_valid),
    .out_state (decoded_state),
    .out_tag   (decoded_entry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_overflow <= 1'b0;
    end else begin
      sts_overflow <= record_valid && record_overflow;
    end
  end

  slice_cfg u_slice_cfg (
    .clk        (clk),
    .rst_n      (cfg_rst_n),
    .cbus_we    (cbus_we),
    .cbus_addr  (cbus_addr),
    .cbus_wdata (cbus_wdata),
    .cbus_rdata (cbus_rdata),
    .cfg_mask   (cfg_mask),
    .cfg_base   (cfg_base)
  );

  // BIST
  slice_mbist u_slice_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_start (bist_start),
    .bist_abort (bist_abort),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .tag_ce     (tag_bist_ce),
    .tag_we     (tag_bist_we),
    .tag_addr   (tag_bist_addr),
    .tag_wdata  (tag_bist_wdata),
    .tag_rdata  (tag_bist_rdata),
    .st_ren     (state_bist_ren),
    .st_wen     (state_bist_wen),
    .st_raddr   (state_bist_raddr),
    .st_waddr   (state_bist_waddr),
    .st_wdata   (state_bist_wdata),
    .st_rdata   (state_bist_rdata)
  );

endmodule
