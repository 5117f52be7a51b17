// Behavioural model of the 128-word by 64-bit register file macro with one cell stuck in the instance that the plusargs name.
module fakeregfile_128x64
  import stuck_pkg::*;
(
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic        stuck;
  int          stuck_word;
  int          stuck_bit;
  int          stuck_value;

  // FAULT SELECT
  // +stuck_macro names the instance by the end of its path, +stuck_word, +stuck_bit and
  // +stuck_value the cell.
  initial begin
    string target;
    string path;
    stuck = 1'b0;
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("stuck_macro=%s", target) && path_match(path, target)) begin
      stuck = 1'b1;
      stuck_word = 0;
      stuck_bit = 0;
      stuck_value = 0;
      void'($value$plusargs("stuck_word=%d", stuck_word));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("STUCK %s word %0d bit %0d at %0d", path, stuck_word, stuck_bit, stuck_value);
    end
  end

  // A read of the word written on the same edge returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (stuck && raddr_in == stuck_word) begin
        rdata_out[stuck_bit] <= 1'(stuck_value);
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
