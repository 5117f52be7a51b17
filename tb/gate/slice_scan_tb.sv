module slice_scan_tb;

  localparam int CHAINS = vqc_pkg::SLICE_CHAINS;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift #(
    .CHAINS (CHAINS)
  ) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Port widths are not checked where the netlist is connected, so a netlist of other RTL
  // stops here.
  initial begin
    if ($bits(dut.scan_out) != CHAINS)
      $fatal(1, "SCAN FAIL: the netlist has %0d scan chains, the RTL %0d", $bits(dut.scan_out), CHAINS);
  end

  // Shift mode with every other input held low.
  vqc_slice dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .cfg_rst_n     (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .upd_enq_valid (1'b0),
    .upd_enq_data  (54'd0),
    .upd_enq_credit(),
    .upd_crd_valid (1'b0),
    .upd_crd_data  (37'd0),
    .upd_crd_credit(),
    .upd_crd_pause (),
    .rsp_valid     (),
    .rsp_data      (),
    .rsp_no_hit    (),
    .rsp_fill_credit(1'b0),
    .rreq_valid    (),
    .rreq_qid      (),
    .rreq_entry    (),
    .rreq_ready    (1'b0),
    .rret_valid    (1'b0),
    .rret_data     (64'd0),
    .rret_entry    (5'd0),
    .rret_notify_valid(1'b0),
    .rret_notify_entry(5'd0),
    .rret_pull_valid(),
    .rret_pull_entry(),
    .rret_pull_ready(1'b0),
    .wb_valid      (),
    .wb_data       (),
    .wb_ready      (1'b0),
    .wb_head_valid (),
    .wb_head_qid   (),
    .wb_head_ready (1'b0),
    .wb_ack        (1'b0),
    .cbus_we       (1'b0),
    .cbus_addr     (8'd0),
    .cbus_wdata    (8'd0),
    .cbus_rdata    (),
    .ctl_flush     (1'b0),
    .sts_idle      (),
    .sts_overflow  (),
    .bist_sel      (1'b0),
    .bist_start    (1'b0),
    .bist_abort    (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

endmodule
