// Compressed victim records waiting for the writeback port, sent whole, one a beat.
module wb_out
  import vqc_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // ROOM, RESERVED AT L FOR EVERY VALID VICTIM
  input  logic                  reserve,
  output logic                  room,
  output logic                  empty,

  // RECORDS FROM COMPRESS
  input  logic                  record_valid,
  input  logic [RECORD_W-1:0]   record,

  // TOP
  output logic                  wb_valid,
  output logic [RECORD_W-1:0]   wb_data,
  input  logic                  wb_ready
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int LEVEL_W = INDEX_W + 1;

  logic [RECORD_W-1:0]   store [DEPTH];
  logic [INDEX_W-1:0]    head;
  logic [INDEX_W-1:0]    tail;
  logic [LEVEL_W-1:0]    count;
  logic [LEVEL_W-1:0]    reserved;
  logic                  pop;

  // RECORD FIFO
  always_ff @(posedge clk) begin
    if (record_valid) begin
      store[tail] <= record;
    end
  end

  assign pop = (!wb_valid || wb_ready) && count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      tail <= tail + INDEX_W'(record_valid);
      head <= head + INDEX_W'(pop);
      count <= count + LEVEL_W'(record_valid) - LEVEL_W'(pop);
      reserved <= reserved + LEVEL_W'(reserve) - LEVEL_W'(pop);
    end
  end

  // Records from the fills in flight and in compress hold their places from L on.
  assign room = reserved < LEVEL_W'(DEPTH);
  assign empty = reserved == '0 && !wb_valid;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wb_valid <= 1'b0;
    end else if (pop) begin
      wb_valid <= 1'b1;
    end else if (wb_ready) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wb_data <= store[head];
    end
  end

endmodule
