// The BIST engine of a slice with its eight macro wrappers, standing in for the slice in the BIST bench.
module bist_slice_harness (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_sel,
  input  logic       bist_start,
  input  logic       bist_abort,
  output logic       bist_done,
  output logic [7:0] bist_fail
);

  logic [3:0]       tag_ce;
  logic [3:0]       tag_we;
  logic [3:0][5:0]  tag_addr;
  logic [3:0][27:0] tag_wdata;
  logic [3:0][27:0] tag_rdata;
  logic [3:0]       st_ren;
  logic [3:0]       st_wen;
  logic [3:0][6:0]  st_raddr;
  logic [3:0][6:0]  st_waddr;
  logic [3:0][63:0] st_wdata;
  logic [3:0][63:0] st_rdata;

  slice_mbist u_slice_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_start (bist_start),
    .bist_abort (bist_abort),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .tag_ce     (tag_ce),
    .tag_we     (tag_we),
    .tag_addr   (tag_addr),
    .tag_wdata  (tag_wdata),
    .tag_rdata  (tag_rdata),
    .st_ren     (st_ren),
    .st_wen     (st_wen),
    .st_raddr   (st_raddr),
    .st_waddr   (st_waddr),
    .st_wdata   (st_wdata),
    .st_rdata   (st_rdata)
  );

  // TAG WAYS
  sram_tag_64x28 u_way0 (.clk(clk), .bist_sel(bist_sel), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .bist_ce(tag_ce[0]), .bist_we(tag_we[0]), .bist_addr(tag_addr[0]), .bist_wdata(tag_wdata[0]), .rdata(tag_rdata[0]));
  sram_tag_64x28 u_way1 (.clk(clk), .bist_sel(bist_sel), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .bist_ce(tag_ce[1]), .bist_we(tag_we[1]), .bist_addr(tag_addr[1]), .bist_wdata(tag_wdata[1]), .rdata(tag_rdata[1]));
  sram_tag_64x28 u_way2 (.clk(clk), .bist_sel(bist_sel), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .bist_ce(tag_ce[2]), .bist_we(tag_we[2]), .bist_addr(tag_addr[2]), .bist_wdata(tag_wdata[2]), .rdata(tag_rdata[2]));
  sram_tag_64x28 u_way3 (.clk(clk), .bist_sel(bist_sel), .ce(1'b0), .we(1'b0), .addr('0), .wdata('0), .bist_ce(tag_ce[3]), .bist_we(tag_we[3]), .bist_addr(tag_addr[3]), .bist_wdata(tag_wdata[3]), .rdata(tag_rdata[3]));

  // STATE MACROS
  sram_state_128x64 u_pair0_low (.clk(clk), .bist_sel(bist_sel), .ren(1'b0), .raddr('0), .wen(1'b0), .waddr('0), .wdata('0), .bist_ren(st_ren[0]), .bist_raddr(st_raddr[0]), .bist_wen(st_wen[0]), .bist_waddr(st_waddr[0]), .bist_wdata(st_wdata[0]), .rdata(st_rdata[0]));
  sram_state_128x64 u_pair0_high (.clk(clk), .bist_sel(bist_sel), .ren(1'b0), .raddr('0), .wen(1'b0), .waddr('0), .wdata('0), .bist_ren(st_ren[1]), .bist_raddr(st_raddr[1]), .bist_wen(st_wen[1]), .bist_waddr(st_waddr[1]), .bist_wdata(st_wdata[1]), .rdata(st_rdata[1]));
  sram_state_128x64 u_pair1_low (.clk(clk), .bist_sel(bist_sel), .ren(1'b0), .raddr('0), .wen(1'b0), .waddr('0), .wdata('0), .bist_ren(st_ren[2]), .bist_raddr(st_raddr[2]), .bist_wen(st_wen[2]), .bist_waddr(st_waddr[2]), .bist_wdata(st_wdata[2]), .rdata(st_rdata[2]));
  sram_state_128x64 u_pair1_high (.clk(clk), .bist_sel(bist_sel), .ren(1'b0), .raddr('0), .wen(1'b0), .waddr('0), .wdata('0), .bist_ren(st_ren[3]), .bist_raddr(st_raddr[3]), .bist_wen(st_wen[3]), .bist_waddr(st_waddr[3]), .bist_wdata(st_wdata[3]), .rdata(st_rdata[3]));

endmodule
