// Tag macro model with one fault planted by plusargs, for the BIST bench only.
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];
  logic [27:0] stored;
  bit          faulty = 1'b0;
  string       target;
  string       kind = "stuck";
  int          fault_addr = 0;
  int          fault_bit = 0;
  int          fault_value = 0;
  int          alias_addr = 0;

  // +fault_macro=PATH names the instance; +fault_kind=stuck puts bit fault_bit of word fault_addr
  // at fault_value, +fault_kind=alias also writes a word written to fault_addr into alias_addr.
  initial begin
    if ($value$plusargs("fault_macro=%s", target)) begin
      faulty = target == $sformatf("%m");
    end
    void'($value$plusargs("fault_kind=%s", kind));
    void'($value$plusargs("fault_addr=%d", fault_addr));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    void'($value$plusargs("alias_addr=%d", alias_addr));
  end

  always_comb begin
    stored = wd_in;
    if (faulty && kind == "stuck" && int'(addr_in) == fault_addr) begin
      stored[fault_bit] = 1'(fault_value);
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= stored;
      if (faulty && kind == "alias" && int'(addr_in) == fault_addr) begin
        memory[alias_addr] <= stored;
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
