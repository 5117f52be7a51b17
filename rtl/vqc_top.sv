// Top of the VOQ state cache: four cache slices with the update, response, record memory, configuration and test units.
module vqc_top
  import vqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_clk_en,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   enq_valid,
  output logic                   enq_ready,
  input  logic [63:0]            enq_data,
  input  logic                   crd_valid,
  output logic                   crd_ready,
  input  logic [63:0]            crd_data,
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [63:0]            rsp_data,
  output logic                   rm_rd_valid,
  input  logic                   rm_rd_ready,
  output logic [16:0]            rm_rd_addr,
  output logic [6:0]             rm_rd_tag,
  input  logic                   rm_rdata_valid,
  output logic                   rm_rdata_ready,
  input  logic [63:0]            rm_rdata,
  input  logic [6:0]             rm_rdata_tag,
  output logic                   rm_wr_valid,
  input  logic                   rm_wr_ready,
  output logic [16:0]            rm_wr_addr,
  output logic [63:0]            rm_wr_data,
  input  logic                   cfg_awvalid,
  output logic                   cfg_awready,
  input  logic [11:0]            cfg_awaddr,
  input  logic                   cfg_wvalid,
  output logic                   cfg_wready,
  input  logic [31:0]            cfg_wdata,
  input  logic [3:0]             cfg_wstrb,
  output logic                   cfg_bvalid,
  input  logic                   cfg_bready,
  output logic [1:0]             cfg_bresp,
  input  logic                   cfg_arvalid,
  output logic                   cfg_arready,
  input  logic [11:0]            cfg_araddr,
  output logic                   cfg_rvalid,
  input  logic                   cfg_rready,
  output logic [31:0]            cfg_rdata,
  output logic [1:0]             cfg_rresp,
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo
);

  // RESETS AND CLOCKS
  logic                                core_rst_n;
  logic                                config_rst_n;
  logic                                full_rst_n;
  logic                                axi_clk;

  // SLICE INTERFACES
  logic [SLICE_COUNT-1:0]              upd_enq_valid;
  logic [53:0]                         upd_enq_data;
  logic [SLICE_COUNT-1:0]              upd_enq_credit;
  logic [SLICE_COUNT-1:0]              upd_crd_valid;
  logic [36:0]                         upd_crd_data;
  logic [SLICE_COUNT-1:0]              upd_crd_credit;
  logic [SLICE_COUNT-1:0]              upd_crd_pause;
  logic [SLICE_COUNT-1:0]              slice_rsp_valid;
  logic [SLICE_COUNT-1:0][63:0]        slice_rsp_data;
  logic [SLICE_COUNT-1:0]              rsp_no_hit;
  logic [SLICE_COUNT-1:0]              rsp_fill_credit;
  logic [SLICE_COUNT-1:0]              rreq_valid;
  logic [SLICE_COUNT-1:0][QID_W-1:0]   rreq_qid;
  logic [SLICE_COUNT-1:0][ENTRY_W-1:0] rreq_entry;
  logic [SLICE_COUNT-1:0]              rret_pull_valid;
  logic [SLICE_COUNT-1:0][ENTRY_W-1:0] rret_pull_entry;
  logic [SLICE_COUNT-1:0]              wb_valid;
  logic [SLICE_COUNT-1:0][RECORD_W-1:0] wb_data;
  logic [SLICE_COUNT-1:0]              wb_ready;
  logic [SLICE_COUNT-1:0]              wb_head_valid;
  logic [SLICE_COUNT-1:0][QID_W-1:0]   wb_head_qid;
  logic [SLICE_COUNT-1:0]              wb_head_ready;
  logic                                cbus_we;
  logic [7:0]                          cbus_addr;
  logic [7:0]                          cbus_wdata;
  logic [SLICE_COUNT-1:0][7:0]         cbus_rdata;
  logic                                ctl_flush;
  logic [SLICE_COUNT-1:0]              sts_idle;
  logic [SLICE_COUNT-1:0]              sts_overflow;
  logic [SLICE_COUNT-1:0]              bist_done;
  logic [SLICE_COUNT-1:0][7:0]         bist_fail;

  // TOP UNITS
  logic                                close;
  logic                                cfg_close;
  logic                                ingress_idle;
  logic                                egress_idle;
  logic                                recport_idle;
  logic [1:0]                          front_idle;
  logic                                record_idle;
  logic                                record_drain;
  logic                                hit_release;
  logic [SLICE_COUNT-1:0]              fill_late;
  logic                                read_event;
  logic                                write_event;
  logic                                quiesced;

  // RECORD FRONT ENDS TO THE CORE, NORTH PAIR FIRST
  logic [1:0]                          request_valid;
  logic [1:0]                          request_slice;
  logic [1:0][QID_W-1:0]               request_qid;
  logic [1:0][ENTRY_W-1:0]             request_entry;
  logic [SLICE_COUNT-1:0]              request_pop;
  logic [1:0]                          pull_valid;
  logic [1:0]                          pull_slice;
  logic [1:0][ENTRY_W-1:0]             pull_entry;
  logic [SLICE_COUNT-1:0]              pull_pop;
  logic [SLICE_COUNT-1:0]              transfer_valid;
  logic [RECORD_W-1:0]                 transfer_data;
  logic [ENTRY_W-1:0]                  transfer_entry;
  logic [SLICE_COUNT-1:0]              notify_valid;
  logic [ENTRY_W-1:0]                  notify_entry;
  logic [1:0]                          record_turn;
  logic [1:0]                          record_valid;
  logic [1:0]                          record_slice;
  logic [1:0][RECORD_W-1:0]            record_data;
  logic [1:0]                          write_valid;
  logic [1:0]                          write_slice;
  logic [1:0][QID_W-1:0]               write_addr;
  logic [1:0]                          write_pop;
  logic [SLICE_COUNT-1:0]              write_ack;

  // BIST
  logic                                tap_start_toggle;
  logic                                tap_abort_toggle;
  logic                                tap_reset;
  logic                                status_done;
  logic                                status_refused;
  logic                                status_running;
  logic                                status_quiesced;
  logic [33:0]                         status_fail;
  logic                                bist_busy;
  logic                                bist_exit;
  logic                                bist_sel;
  logic                                bist_start;
  logic                                bist_abort;
  logic                                buffer_bist_done;
  logic [1:0]                          buffer_bist_fail;
  logic                                buffer_bist_ren;
  logic                                buffer_bist_wen;
  logic [SLOT_W-1:0]                   buffer_bist_addr;
  logic [1:0]                          buffer_bist_pattern;

  // RESET SYNCHRONIZERS
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (cfg_rst_n),
    .rst_out_n (config_rst_n)
  );

  // The configuration copies clear only while both resets are active together.
  assign full_rst_n = core_rst_n | config_rst_n;

  // AXI CLOCK
  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (cfg_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // UPDATES
  // The update ports stay closed after a core reset while reads from before it are still out.
  assign close = cfg_close | bist_busy | record_drain;

  ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .close          (close),
    .enq_valid      (enq_valid),
    .enq_ready      (enq_ready),
    .enq_data       (enq_data),
    .crd_valid      (crd_valid),
    .crd_ready      (crd_ready),
    .crd_data       (crd_data),
    .upd_enq_valid  (upd_enq_valid),
    .upd_enq_data   (upd_enq_data),
    .upd_enq_credit (upd_enq_credit),
    .upd_crd_valid  (upd_crd_valid),
    .upd_crd_data   (upd_crd_data),
    .upd_crd_credit (upd_crd_credit),
    .upd_crd_pause  (upd_crd_pause),
    .hit_release    (hit_release),
    .rsp_no_hit     (rsp_no_hit),
    .fill_late      (fill_late),
    .idle           (ingress_idle)
  );

  // RESPONSES
  egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_data  (slice_rsp_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .hit_release     (hit_release),
    .rsp_fill_credit (rsp_fill_credit),
    .fill_late       (fill_late),
    .idle            (egress_idle)
  );

  // RECORD MEMORY
  // Each pair's front end stands in the arm that its record pins face; the core stands beside
  // the buffers and the record memory pins in the north arm. Pops, returns, notifications and
  // acknowledgments go from the core's registers and the return buffer's read register straight
  // to the slices, and reach the south pair within the slices' input budget.
  record_front u_record_north (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_exit         (bist_exit),
    .rreq_valid        (rreq_valid[1:0]),
    .rreq_qid          (rreq_qid[1:0]),
    .rreq_entry        (rreq_entry[1:0]),
    .rret_pull_valid   (rret_pull_valid[1:0]),
    .rret_pull_entry   (rret_pull_entry[1:0]),
    .wb_valid          (wb_valid[1:0]),
    .wb_data           (wb_data[1:0]),
    .wb_ready          (wb_ready[1:0]),
    .wb_head_valid     (wb_head_valid[1:0]),
    .wb_head_qid       (wb_head_qid[1:0]),
    .wb_head_ready     (wb_head_ready[1:0]),
    .request_valid     (request_valid[0]),
    .request_slice     (request_slice[0]),
    .request_qid       (request_qid[0]),
    .request_entry     (request_entry[0]),
    .request_pop       (request_pop[1:0]),
    .pull_valid        (pull_valid[0]),
    .pull_slice        (pull_slice[0]),
    .pull_entry        (pull_entry[0]),
    .pull_pop          (pull_pop[1:0]),
    .record_turn       (record_turn[0]),
    .record_valid      (record_valid[0]),
    .record_slice      (record_slice[0]),
    .record_data       (record_data[0]),
    .write_valid       (write_valid[0]),
    .write_slice       (write_slice[0]),
    .write_addr        (write_addr[0]),
    .write_pop         (write_pop[0]),
    .idle              (front_idle[0])
  );

  record_front u_record_south (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_exit         (bist_exit),
    .rreq_valid        (rreq_valid[3:2]),
    .rreq_qid          (rreq_qid[3:2]),
    .rreq_entry        (rreq_entry[3:2]),
    .rret_pull_valid   (rret_pull_valid[3:2]),
    .rret_pull_entry   (rret_pull_entry[3:2]),
    .wb_valid          (wb_valid[3:2]),
    .wb_data           (wb_data[3:2]),
    .wb_ready          (wb_ready[3:2]),
    .wb_head_valid     (wb_head_valid[3:2]),
    .wb_head_qid       (wb_head_qid[3:2]),
    .wb_head_ready     (wb_head_ready[3:2]),
    .request_valid     (request_valid[1]),
    .request_slice     (request_slice[1]),
    .request_qid       (request_qid[1]),
    .request_entry     (request_entry[1]),
    .request_pop       (request_pop[3:2]),
    .pull_valid        (pull_valid[1]),
    .pull_slice        (pull_slice[1]),
    .pull_entry        (pull_entry[1]),
    .pull_pop          (pull_pop[3:2]),
    .record_turn       (record_turn[1]),
    .record_valid      (record_valid[1]),
    .record_slice      (record_slice[1]),
    .record_data       (record_data[1]),
    .write_valid       (write_valid[1]),
    .write_slice       (write_slice[1]),
    .write_addr        (write_addr[1]),
    .write_pop         (write_pop[1]),
    .idle              (front_idle[1])
  );

  recport u_recport (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .full_rst_n             (full_rst_n),
    .bist_exit              (bist_exit),
    .bist_sel               (bist_sel),
    .request_valid          (request_valid),
    .request_slice          (request_slice),
    .request_qid            (request_qid),
    .request_entry          (request_entry),
    .request_pop            (request_pop),
    .pull_valid             (pull_valid),
    .pull_slice             (pull_slice),
    .pull_entry             (pull_entry),
    .pull_pop               (pull_pop),
    .transfer_valid         (transfer_valid),
    .transfer_data          (transfer_data),
    .transfer_entry         (transfer_entry),
    .notify_valid           (notify_valid),
    .notify_entry           (notify_entry),
    .record_turn            (record_turn),
    .record_valid           (record_valid),
    .record_slice           (record_slice),
    .record_data            (record_data),
    .write_valid            (write_valid),
    .write_slice            (write_slice),
    .write_addr             (write_addr),
    .write_pop              (write_pop),
    .write_ack              (write_ack),
    .rm_rd_valid            (rm_rd_valid),
    .rm_rd_ready            (rm_rd_ready),
    .rm_rd_addr             (rm_rd_addr),
    .rm_rd_tag              (rm_rd_tag),
    .rm_rdata_valid         (rm_rdata_valid),
    .rm_rdata_ready         (rm_rdata_ready),
    .rm_rdata               (rm_rdata),
    .rm_rdata_tag           (rm_rdata_tag),
    .rm_wr_valid            (rm_wr_valid),
    .rm_wr_ready            (rm_wr_ready),
    .rm_wr_addr             (rm_wr_addr),
    .rm_wr_data             (rm_wr_data),
    .buffer_bist_ren        (buffer_bist_ren),
    .buffer_bist_wen        (buffer_bist_wen),
    .buffer_bist_addr       (buffer_bist_addr),
    .buffer_bist_pattern    (buffer_bist_pattern),
    .read_event             (read_event),
    .write_event            (write_event),
    .drain                  (record_drain),
    .idle                   (recport_idle)
  );

  assign record_idle = recport_idle & front_idle[0] & front_idle[1];

  // CONFIGURATION
  // MASK and BASE reads come from slice 0's copy; the other copies are written alike.
  cfg u_cfg (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (core_rst_n),
    .cfg_rst_n        (config_rst_n),
    .awvalid          (cfg_awvalid),
    .awready          (cfg_awready),
    .awaddr           (cfg_awaddr),
    .wvalid           (cfg_wvalid),
    .wready           (cfg_wready),
    .wdata            (cfg_wdata),
    .wstrb            (cfg_wstrb),
    .bvalid           (cfg_bvalid),
    .bready           (cfg_bready),
    .bresp            (cfg_bresp),
    .arvalid          (cfg_arvalid),
    .arready          (cfg_arready),
    .araddr           (cfg_araddr),
    .rvalid           (cfg_rvalid),
    .rready           (cfg_rready),
    .rdata            (cfg_rdata),
    .rresp            (cfg_rresp),
    .cbus_we          (cbus_we),
    .cbus_addr        (cbus_addr),
    .cbus_wdata       (cbus_wdata),
    .cbus_rdata       (cbus_rdata[0]),
    .ctl_flush        (ctl_flush),
    .close            (cfg_close),
    .ingress_idle     (ingress_idle),
    .egress_idle      (egress_idle),
    .recport_idle     (record_idle),
    .slice_idle       (sts_idle),
    .bist_busy        (bist_busy),
    .bist_sel         (bist_sel),
    .slice_overflow   (sts_overflow),
    .read_event       (read_event),
    .write_event      (write_event),
    .quiesced         (quiesced)
  );

  // TEST ACCESS PORT
  tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .start_toggle    (tap_start_toggle),
    .abort_toggle    (tap_abort_toggle),
    .tap_reset       (tap_reset),
    .status_done     (status_done),
    .status_refused  (status_refused),
    .status_running  (status_running),
    .status_quiesced (status_quiesced),
    .status_fail     (status_fail)
  );

  // MEMORY BIST
  mbist_ctrl u_mbist_ctrl (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .tap_start_toggle       (tap_start_toggle),
    .tap_abort_toggle       (tap_abort_toggle),
    .tap_reset              (tap_reset),
    .status_done            (status_done),
    .status_refused         (status_refused),
    .status_running         (status_running),
    .status_quiesced        (status_quiesced),
    .status_fail            (status_fail),
    .quiesced               (quiesced),
    .bist_busy              (bist_busy),
    .bist_exit              (bist_exit),
    .bist_sel               (bist_sel),
    .bist_start             (bist_start),
    .bist_abort             (bist_abort),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .buffer_done            (buffer_bist_done),
    .buffer_fail            (buffer_bist_fail)
  );

  // The record buffers' engine stands beside them, so only its start, abort, done and fail bits
  // cross to the controller.
  buffer_mbist u_buffer_bist (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .bist_start             (bist_start),
    .bist_abort             (bist_abort),
    .bist_done              (buffer_bist_done),
    .bist_fail              (buffer_bist_fail),
    .buffer_bist_ren        (buffer_bist_ren),
    .buffer_bist_wen        (buffer_bist_wen),
    .buffer_bist_addr       (buffer_bist_addr),
    .buffer_bist_pattern    (buffer_bist_pattern),
    .return_buffer_rdata    (transfer_data),
    .writeback_buffer_rdata (rm_wr_data)
  );

  // SLICES
  vqc_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_rst_n         (full_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .upd_enq_valid     (upd_enq_valid[0]),
    .upd_enq_data      (upd_enq_data),
    .upd_enq_credit    (upd_enq_credit[0]),
    .upd_crd_valid     (upd_crd_valid[0]),
    .upd_crd_data      (upd_crd_data),
    .upd_crd_credit    (upd_crd_credit[0]),
    .upd_crd_pause     (upd_crd_pause[0]),
    .rsp_valid         (slice_rsp_valid[0]),
    .rsp_data          (slice_rsp_data[0]),
    .rsp_no_hit        (rsp_no_hit[0]),
    .rsp_fill_credit   (rsp_fill_credit[0]),
    .rreq_valid        (rreq_valid[0]),
    .rreq_qid          (rreq_qid[0]),
    .rreq_entry        (rreq_entry[0]),
    .rreq_ready        (request_pop[0]),
    .rret_valid        (transfer_valid[0]),
    .rret_data         (transfer_data),
    .rret_entry        (transfer_entry),
    .rret_notify_valid (notify_valid[0]),
    .rret_notify_entry (notify_entry),
    .rret_pull_valid   (rret_pull_valid[0]),
    .rret_pull_entry   (rret_pull_entry[0]),
    .rret_pull_ready   (pull_pop[0]),
    .wb_valid          (wb_valid[0]),
    .wb_data           (wb_data[0]),
    .wb_ready          (wb_ready[0]),
    .wb_head_valid     (wb_head_valid[0]),
    .wb_head_qid       (wb_head_qid[0]),
    .wb_head_ready     (wb_head_ready[0]),
    .wb_ack            (write_ack[0]),
    .cbus_we           (cbus_we),
    .cbus_addr         (cbus_addr),
    .cbus_wdata        (cbus_wdata),
    .cbus_rdata        (cbus_rdata[0]),
    .ctl_flush         (ctl_flush),
    .sts_idle          (sts_idle[0]),
    .sts_overflow      (sts_overflow[0]),
    .bist_sel          (bist_sel),
    .bist_start        (bist_start),
    .bist_abort        (bist_abort),
    .bist_done         (bist_done[0]),
    .bist_fail         (bist_fail[0])
  );

  vqc_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_rst_n         (full_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .upd_enq_valid     (upd_enq_valid[1]),
    .upd_enq_data      (upd_enq_data),
    .upd_enq_credit    (upd_enq_credit[1]),
    .upd_crd_valid     (upd_crd_valid[1]),
    .upd_crd_data      (upd_crd_data),
    .upd_crd_credit    (upd_crd_credit[1]),
    .upd_crd_pause     (upd_crd_pause[1]),
    .rsp_valid         (slice_rsp_valid[1]),
    .rsp_data          (slice_rsp_data[1]),
    .rsp_no_hit        (rsp_no_hit[1]),
    .rsp_fill_credit   (rsp_fill_credit[1]),
    .rreq_valid        (rreq_valid[1]),
    .rreq_qid          (rreq_qid[1]),
    .rreq_entry        (rreq_entry[1]),
    .rreq_ready        (request_pop[1]),
    .rret_valid        (transfer_valid[1]),
    .rret_data         (transfer_data),
    .rret_entry        (transfer_entry),
    .rret_notify_valid (notify_valid[1]),
    .rret_notify_entry (notify_entry),
    .rret_pull_valid   (rret_pull_valid[1]),
    .rret_pull_entry   (rret_pull_entry[1]),
    .rret_pull_ready   (pull_pop[1]),
    .wb_valid          (wb_valid[1]),
    .wb_data           (wb_data[1]),
    .wb_ready          (wb_ready[1]),
    .wb_head_valid     (wb_head_valid[1]),
    .wb_head_qid       (wb_head_qid[1]),
    .wb_head_ready     (wb_head_ready[1]),
    .wb_ack            (write_ack[1]),
    .cbus_we           (cbus_we),
    .cbus_addr         (cbus_addr),
    .cbus_wdata        (cbus_wdata),
    .cbus_rdata        (cbus_rdata[1]),
    .ctl_flush         (ctl_flush),
    .sts_idle          (sts_idle[1]),
    .sts_overflow      (sts_overflow[1]),
    .bist_sel          (bist_sel),
    .bist_start        (bist_start),
    .bist_abort        (bist_abort),
    .bist_done         (bist_done[1]),
    .bist_fail         (bist_fail[1])
  );

  vqc_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_rst_n         (full_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .upd_enq_valid     (upd_enq_valid[2]),
    .upd_enq_data      (upd_enq_data),
    .upd_enq_credit    (upd_enq_credit[2]),
    .upd_crd_valid     (upd_crd_valid[2]),
    .upd_crd_data      (upd_crd_data),
    .upd_crd_credit    (upd_crd_credit[2]),
    .upd_crd_pause     (upd_crd_pause[2]),
    .rsp_valid         (slice_rsp_valid[2]),
    .rsp_data          (slice_rsp_data[2]),
    .rsp_no_hit        (rsp_no_hit[2]),
    .rsp_fill_credit   (rsp_fill_credit[2]),
    .rreq_valid        (rreq_valid[2]),
    .rreq_qid          (rreq_qid[2]),
    .rreq_entry        (rreq_entry[2]),
    .rreq_ready        (request_pop[2]),
    .rret_valid        (transfer_valid[2]),
    .rret_data         (transfer_data),
    .rret_entry        (transfer_entry),
    .rret_notify_valid (notify_valid[2]),
    .rret_notify_entry (notify_entry),
    .rret_pull_valid   (rret_pull_valid[2]),
    .rret_pull_entry   (rret_pull_entry[2]),
    .rret_pull_ready   (pull_pop[2]),
    .wb_valid          (wb_valid[2]),
    .wb_data           (wb_data[2]),
    .wb_ready          (wb_ready[2]),
    .wb_head_valid     (wb_head_valid[2]),
    .wb_head_qid       (wb_head_qid[2]),
    .wb_head_ready     (wb_head_ready[2]),
    .wb_ack            (write_ack[2]),
    .cbus_we           (cbus_we),
    .cbus_addr         (cbus_addr),
    .cbus_wdata        (cbus_wdata),
    .cbus_rdata        (cbus_rdata[2]),
    .ctl_flush         (ctl_flush),
    .sts_idle          (sts_idle[2]),
    .sts_overflow      (sts_overflow[2]),
    .bist_sel          (bist_sel),
    .bist_start        (bist_start),
    .bist_abort        (bist_abort),
    .bist_done         (bist_done[2]),
    .bist_fail         (bist_fail[2])
  );

  vqc_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_rst_n         (full_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .upd_enq_valid     (upd_enq_valid[3]),
    .upd_enq_data      (upd_enq_data),
    .upd_enq_credit    (upd_enq_credit[3]),
    .upd_crd_valid     (upd_crd_valid[3]),
    .upd_crd_data      (upd_crd_data),
    .upd_crd_credit    (upd_crd_credit[3]),
    .upd_crd_pause     (upd_crd_pause[3]),
    .rsp_valid         (slice_rsp_valid[3]),
    .rsp_data          (slice_rsp_data[3]),
    .rsp_no_hit        (rsp_no_hit[3]),
    .rsp_fill_credit   (rsp_fill_credit[3]),
    .rreq_valid        (rreq_valid[3]),
    .rreq_qid          (rreq_qid[3]),
    .rreq_entry        (rreq_entry[3]),
    .rreq_ready        (request_pop[3]),
    .rret_valid        (transfer_valid[3]),
    .rret_data         (transfer_data),
    .rret_entry        (transfer_entry),
    .rret_notify_valid (notify_valid[3]),
    .rret_notify_entry (notify_entry),
    .rret_pull_valid   (rret_pull_valid[3]),
    .rret_pull_entry   (rret_pull_entry[3]),
    .rret_pull_ready   (pull_pop[3]),
    .wb_valid          (wb_valid[3]),
    .wb_data           (wb_data[3]),
    .wb_ready          (wb_ready[3]),
    .wb_head_valid     (wb_head_valid[3]),
    .wb_head_qid       (wb_head_qid[3]),
    .wb_head_ready     (wb_head_ready[3]),
    .wb_ack            (write_ack[3]),
    .cbus_we           (cbus_we),
    .cbus_addr         (cbus_addr),
    .cbus_wdata        (cbus_wdata),
    .cbus_rdata        (cbus_rdata[3]),
    .ctl_flush         (ctl_flush),
    .sts_idle          (sts_idle[3]),
    .sts_overflow      (sts_overflow[3]),
    .bist_sel          (bist_sel),
    .bist_start        (bist_start),
    .bist_abort        (bist_abort),
    .bist_done         (bist_done[3]),
    .bist_fail         (bist_fail[3])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
