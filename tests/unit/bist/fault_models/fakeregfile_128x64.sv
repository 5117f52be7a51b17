// State macro model with one fault planted by plusargs, for the BIST bench only.
module fakeregfile_128x64 (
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
  logic [63:0] stored;
  bit          faulty = 1'b0;
  string       target;
  string       kind = "stuck";
  int          fault_addr = 0;
  int          fault_bit = 0;
  int          fault_value = 0;
  int          alias_addr = 0;

  // The same plusargs as the tag macro model.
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
    stored = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (faulty && kind == "stuck" && int'(waddr_in) == fault_addr) begin
      stored[fault_bit] = 1'(fault_value);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= stored;
      if (faulty && kind == "alias" && int'(waddr_in) == fault_addr) begin
        memory[alias_addr] <= stored;
      end
    end
  end

endmodule
