// BIST of the top's return and writeback buffers, placed beside them.
module buffer_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic        bist_abort,
  output logic        bist_done,
  output logic [1:0]  bist_fail,               // return buffer, writeback buffer
  output logic        buffer_bist_ren,         // to both buffer wrappers
  output logic        buffer_bist_wen,         // to both buffer wrappers
  output logic [6:0]  buffer_bist_raddr,       // to both buffer wrappers
  output logic [6:0]  buffer_bist_waddr,       // to both buffer wrappers
  output logic [63:0] buffer_bist_wdata,       // to both buffer wrappers, two distinct nets
  input  logic [63:0] return_buffer_rdata,
  input  logic [63:0] writeback_buffer_rdata
);

  logic       buffer_read;
  logic       buffer_write;
  logic [6:0] buffer_addr;

  // ENGINE
  mbist_march #(
    .ADDR_W (7),
    .DATA_W (64),
    .MACROS (2)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .abort     (bist_abort),
    .mem_read  (buffer_read),
    .mem_write (buffer_write),
    .mem_addr  (buffer_addr),
    .mem_wdata (buffer_bist_wdata),
    .mem_rdata ({writeback_buffer_rdata, return_buffer_rdata}),
    .done      (bist_done),
    .fail      (bist_fail)
  );

  assign buffer_bist_ren = buffer_read;
  assign buffer_bist_wen = buffer_write;
  assign buffer_bist_raddr = buffer_addr;
  assign buffer_bist_waddr = buffer_addr;

endmodule
