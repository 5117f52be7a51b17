// Behavioural model of the 64-word by 28-bit single-port tag macro.
package tag_macro_fault;

  // While armed, every tag macro reads one cell stuck, so that a bench can show BIST finding it.
  // The bench arms it only around a BIST run, since the cache reads the same cell.
  bit armed = 1'b0;
  int word = 0;
  int position = 0;
  bit value = 1'b0;

endpackage

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // PLANTED FAULT
  logic [27:0] stuck_mask;
  assign stuck_mask = (tag_macro_fault::armed && int'(addr_in) == tag_macro_fault::word)
                    ? 28'(1) << tag_macro_fault::position : '0;

  // A write leaves the read port holding its last word.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= (memory[addr_in] & ~stuck_mask) | (stuck_mask & {28{tag_macro_fault::value}});
    end
  end

endmodule
