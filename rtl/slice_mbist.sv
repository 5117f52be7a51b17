// BIST of the slice's four tag and four state macros, all run together.
module slice_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_start,
  input  logic             bist_abort,
  output logic             bist_done,
  output logic [7:0]       bist_fail,
  output logic [3:0]       tag_ce,
  output logic [3:0]       tag_we,
  output logic [3:0][5:0]  tag_addr,
  output logic [3:0][27:0] tag_wdata,
  input  logic [3:0][27:0] tag_rdata,
  output logic [3:0]       st_ren,
  output logic [3:0]       st_wen,
  output logic [3:0][6:0]  st_raddr,
  output logic [3:0][6:0]  st_waddr,
  output logic [3:0][63:0] st_wdata,
  input  logic [3:0][63:0] st_rdata
);

  logic        tag_read;
  logic        tag_write;
  logic [5:0]  tag_addr_common;
  logic [27:0] tag_wdata_common;
  logic        tag_done;
  logic [3:0]  tag_fail;
  logic        state_read;
  logic        state_write;
  logic [6:0]  state_addr;
  logic [63:0] state_wdata;
  logic        state_done;
  logic [3:0]  state_fail;
  logic        done_q;

  // TAG ENGINE
  mbist_march #(
    .ADDR_W (6),
    .DATA_W (28),
    .MACROS (4)
  ) u_tag_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .abort     (bist_abort),
    .mem_read  (tag_read),
    .mem_write (tag_write),
    .mem_addr  (tag_addr_common),
    .mem_wdata (tag_wdata_common),
    .mem_rdata (tag_rdata),
    .done      (tag_done),
    .fail      (tag_fail)
  );

  assign tag_ce = {4{tag_read | tag_write}};
  assign tag_we = {4{tag_write}};
  assign tag_addr = {4{tag_addr_common}};
  assign tag_wdata = {4{tag_wdata_common}};

  // STATE ENGINE
  mbist_march #(
    .ADDR_W (7),
    .DATA_W (64),
    .MACROS (4)
  ) u_state_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (bist_start),
    .abort     (bist_abort),
    .mem_read  (state_read),
    .mem_write (state_write),
    .mem_addr  (state_addr),
    .mem_wdata (state_wdata),
    .mem_rdata (st_rdata),
    .done      (state_done),
    .fail      (state_fail)
  );

  assign st_ren = {4{state_read}};
  assign st_wen = {4{state_write}};
  assign st_raddr = {4{state_addr}};
  assign st_waddr = {4{state_addr}};
  assign st_wdata = {4{state_wdata}};

  // RESULT
  // The tag engine finishes first and holds its done until the state engine has finished too.
  always_ff @(posedge clk) begin
    if (!rst_n || bist_start || bist_abort) begin
      done_q <= 1'b0;
    end else begin
      done_q <= tag_done && state_done;
    end
  end

  assign bist_done = done_q;
  assign bist_fail = {state_fail, tag_fail};

endmodule
