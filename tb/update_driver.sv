module update_driver (
  input  logic        drive_tick,
  input  logic        sample_tick,
  input  logic        ready,
  input  int          valid_percent,
  output logic        valid,
  output logic [63:0] data
);

  logic [63:0] items[$];
  logic        offered;

  initial begin
    valid = 1'b0;
    data = '0;
    offered = 1'b0;
  end

  // PRESENT
  // An offered update stays valid until it is taken. The data bus carries noise otherwise.
  always @(posedge drive_tick) begin
    if (!offered && items.size() > 0 && $urandom_range(99) < valid_percent)
      offered = 1'b1;
    valid = offered;
    data = offered ? items[0] : {$urandom, $urandom};
  end

  // TRANSFER
  always @(posedge sample_tick) begin
    if (offered && valid && ready) begin
      void'(items.pop_front());
      offered = 1'b0;
    end
  end

  task automatic push(input logic [63:0] word);
    items.push_back(word);
  endtask

  function automatic int waiting();
    return items.size();
  endfunction

  // Drops the updates not yet offered.
  function automatic void drop_unoffered();
    while (items.size() > (offered ? 1 : 0))
      void'(items.pop_back());
  endfunction

endmodule
