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
  output logic [6:0]  buffer_bist_addr,        // to both buffer wrappers
  output logic [1:0]  buffer_bist_pattern,     // write data of the odd and the even bits, to both
  input  logic [63:0] return_buffer_rdata,
  input  logic [63:0] writeback_buffer_rdata
);

  logic        second_q;        // the march checks the writeback buffer
  logic        return_fail_q;
  logic        buffer_read;
  logic        buffer_write;
  logic [6:0]  buffer_addr;
  logic [63:0] buffer_wdata;
  logic        march_start;
  logic        march_done;
  logic        march_fail;
  logic        restart;
  logic [63:0] checked_rdata;

  // PASSES
  // Both buffers take every write and read of both passes, and only the compare follows the
  // buffer under test, so one comparator serves both.
  assign restart = march_done && !second_q;
  assign march_start = bist_start || restart;
  assign checked_rdata = second_q ? writeback_buffer_rdata : return_buffer_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_start) begin
      second_q <= 1'b0;
      return_fail_q <= 1'b0;
    end else if (restart) begin
      second_q <= 1'b1;
      return_fail_q <= march_fail;
    end
  end

  // ENGINE
  mbist_march #(
    .ADDR_W (7),
    .DATA_W (64),
    .MACROS (1)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .abort     (bist_abort),
    .mem_read  (buffer_read),
    .mem_write (buffer_write),
    .mem_addr  (buffer_addr),
    .mem_wdata (buffer_wdata),
    .mem_rdata (checked_rdata),
    .done      (march_done),
    .fail      (march_fail)
  );

  assign bist_done = march_done & second_q;
  assign bist_fail = {march_fail, return_fail_q};
  assign buffer_bist_ren = buffer_read;
  assign buffer_bist_wen = buffer_write;

  // The engine's write data has one value for the even bits and one for the odd, so the
  // buffers take those two bits and repeat them.
  assign buffer_bist_addr = buffer_addr;
  assign buffer_bist_pattern = buffer_wdata[1:0];

endmodule
