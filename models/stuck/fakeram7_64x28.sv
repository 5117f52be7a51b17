// Behavioural model of the 64-word by 28-bit tag macro with one cell stuck in the instance that the plusargs name.
module fakeram7_64x28
  import stuck_pkg::*;
(
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];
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

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // A write leaves the read port holding its last word.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
      if (stuck && addr_in == stuck_word) begin
        rd_out[stuck_bit] <= 1'(stuck_value);
      end
    end
  end

endmodule
