// State macros: two pairs of 64-bit halves, read at T and written at W.
module state
  import vqc_pkg::*;
(
  input  logic                  clk,
  input  logic                  bist_sel,

  // READ
  input  logic [1:0]            read_enable,
  input  logic [1:0][SET_W:0]   read_address,
  input  logic                  d_pair,
  output logic [STATE_W-1:0]    d_line,

  // WRITE
  input  logic                  write_enable,
  input  logic [SET_W-1:0]      write_set,
  input  logic [1:0]            write_way,
  input  logic [STATE_W-1:0]    write_line,

  // BIST (0 pair 0 low, 1 pair 0 high, 2 pair 1 low, 3 pair 1 high)
  input  logic [3:0]            bist_ren,
  input  logic [3:0]            bist_wen,
  input  logic [3:0][SET_W:0]   bist_raddr,
  input  logic [3:0][SET_W:0]   bist_waddr,
  input  logic [3:0][63:0]      bist_wdata,
  output logic [3:0][63:0]      bist_rdata
);

  logic [1:0]      pair_write;
  logic [SET_W:0]  write_address;
  logic [3:0][63:0] half_rdata;

  assign pair_write[0] = write_enable && !write_way[1];
  assign pair_write[1] = write_enable && write_way[1];
  assign write_address = {write_way[0], write_set};

  sram_state_128x64 u_pair0_low (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (read_enable[0]),
    .raddr      (read_address[0]),
    .wen        (pair_write[0]),
    .waddr      (write_address),
    .wdata      (write_line[63:0]),
    .bist_ren   (bist_ren[0]),
    .bist_raddr (bist_raddr[0]),
    .bist_wen   (bist_wen[0]),
    .bist_waddr (bist_waddr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (half_rdata[0])
  );

  sram_state_128x64 u_pair0_high (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (read_enable[0]),
    .raddr      (read_address[0]),
    .wen        (pair_write[0]),
    .waddr      (write_address),
    .wdata      (write_line[127:64]),
    .bist_ren   (bist_ren[1]),
    .bist_raddr (bist_raddr[1]),
    .bist_wen   (bist_wen[1]),
    .bist_waddr (bist_waddr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (half_rdata[1])
  );

  sram_state_128x64 u_pair1_low (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (read_enable[1]),
    .raddr      (read_address[1]),
    .wen        (pair_write[1]),
    .waddr      (write_address),
    .wdata      (write_line[63:0]),
    .bist_ren   (bist_ren[2]),
    .bist_raddr (bist_raddr[2]),
    .bist_wen   (bist_wen[2]),
    .bist_waddr (bist_waddr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (half_rdata[2])
  );

  sram_state_128x64 u_pair1_high (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ren        (read_enable[1]),
    .raddr      (read_address[1]),
    .wen        (pair_write[1]),
    .waddr      (write_address),
    .wdata      (write_line[127:64]),
    .bist_ren   (bist_ren[3]),
    .bist_raddr (bist_raddr[3]),
    .bist_wen   (bist_wen[3]),
    .bist_waddr (bist_waddr[3]),
    .bist_wdata (bist_wdata[3]),
    .rdata      (half_rdata[3])
  );

  // PAIR SELECT AT D
  assign d_line = d_pair ? {half_rdata[3], half_rdata[2]} : {half_rdata[1], half_rdata[0]};
  assign bist_rdata = half_rdata;

endmodule
