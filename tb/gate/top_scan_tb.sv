module top_scan_tb;

  localparam int CHAINS = vqc_pkg::SCAN_CHAINS;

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

  // Shift mode with the TAP in reset and every other input held low. The slice chains run
  // from the top's scan ports through each slice.
  vqc_top dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .cfg_rst_n      (1'b0),
    .cfg_clk_en     (1'b0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .enq_valid      (1'b0),
    .enq_ready      (),
    .enq_data       (64'd0),
    .crd_valid      (1'b0),
    .crd_ready      (),
    .crd_data       (64'd0),
    .rsp_valid      (),
    .rsp_ready      (1'b0),
    .rsp_data       (),
    .rm_rd_valid    (),
    .rm_rd_ready    (1'b0),
    .rm_rd_addr     (),
    .rm_rd_tag      (),
    .rm_rdata_valid (1'b0),
    .rm_rdata_ready (),
    .rm_rdata       (64'd0),
    .rm_rdata_tag   (7'd0),
    .rm_wr_valid    (),
    .rm_wr_ready    (1'b0),
    .rm_wr_addr     (),
    .rm_wr_data     (),
    .cfg_awvalid    (1'b0),
    .cfg_awready    (),
    .cfg_awaddr     (12'd0),
    .cfg_wvalid     (1'b0),
    .cfg_wready     (),
    .cfg_wdata      (32'd0),
    .cfg_wstrb      (4'd0),
    .cfg_bvalid     (),
    .cfg_bready     (1'b0),
    .cfg_bresp      (),
    .cfg_arvalid    (1'b0),
    .cfg_arready    (),
    .cfg_araddr     (12'd0),
    .cfg_rvalid     (),
    .cfg_rready     (1'b0),
    .cfg_rdata      (),
    .cfg_rresp      (),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            ()
  );

endmodule
