// March C- engine for a group of like macros, run with a solid and a checkerboard background.
module mbist_march #(
  parameter int ADDR_W = 7,
  parameter int DATA_W = 64,
  parameter int MACROS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          abort,
  output logic                          mem_read,
  output logic                          mem_write,
  output logic [ADDR_W-1:0]             mem_addr,
  output logic [DATA_W-1:0]             mem_wdata,
  input  logic [MACROS-1:0][DATA_W-1:0] mem_rdata,
  output logic                          done,
  output logic [MACROS-1:0]             fail
);

  // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              running_q;
  logic [2:0]        element_q;
  logic              second_q;
  logic [ADDR_W-1:0] count_q;
  logic              checker_q;
  logic              read_q;
  logic              write_q;
  logic [ADDR_W-1:0] addr_q;
  logic              even_q;
  logic              odd_q;
  logic              last_q;
  logic              check_q;
  logic              check_even_q;
  logic              check_odd_q;
  logic              check_last_q;
  logic              done_q;
  logic [MACROS-1:0] fail_q;

  logic              two_ops;
  logic              descending;
  logic              op_write;
  logic              op_inverse;
  logic [ADDR_W-1:0] op_addr;
  logic              last_op;
  logic              last_addr;
  logic              last_element;
  logic              finishing;
  logic [DATA_W-1:0] expected;

  // ELEMENT DECODE
  assign two_ops = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending = element_q >= 3'd3;
  assign op_write = element_q == 3'd0 || second_q;
  assign op_inverse = (element_q == 3'd2 || element_q == 3'd4) ^ second_q;
  assign op_addr = descending ? ~count_q : count_q;
  assign last_op = !two_ops || second_q;
  assign last_addr = &count_q;
  assign last_element = element_q == LAST_ELEMENT;
  assign finishing = running_q && last_op && last_addr && last_element && checker_q;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (abort) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (finishing) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element_q <= '0;
      second_q <= 1'b0;
      count_q <= '0;
      checker_q <= 1'b0;
    end else if (running_q) begin
      second_q <= !last_op;
      if (last_op) begin
        count_q <= count_q + 1'b1;
      end
      if (last_op && last_addr) begin
        element_q <= last_element ? 3'd0 : element_q + 3'd1;
      end
      if (last_op && last_addr && last_element) begin
        checker_q <= 1'b1;
      end
    end
  end

  // ISSUE
  // The write data has only two distinct bit values, one for even and one for odd bit positions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      read_q <= running_q && !start && !abort && !op_write;
      write_q <= running_q && !start && !abort && op_write;
      last_q <= finishing && !start && !abort;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= op_addr;
    even_q <= op_inverse ^ (checker_q && op_addr[0]);
    odd_q <= op_inverse ^ (checker_q && !op_addr[0]);
  end

  assign mem_read = read_q;
  assign mem_write = write_q;
  assign mem_addr = addr_q;

  for (genvar bit_index = 0; bit_index < DATA_W; bit_index++) begin : g_wdata
    assign mem_wdata[bit_index] = bit_index % 2 == 1 ? odd_q : even_q;
  end

  // COMPARE
  // Read data leaves the macro in the cycle after the read edge, so the compare runs one cycle
  // behind the issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      check_last_q <= 1'b0;
    end else begin
      check_q <= read_q && !start && !abort;
      check_last_q <= last_q && !start && !abort;
    end
  end

  always_ff @(posedge clk) begin
    check_even_q <= even_q;
    check_odd_q <= odd_q;
  end

  for (genvar bit_index = 0; bit_index < DATA_W; bit_index++) begin : g_expected
    assign expected[bit_index] = bit_index % 2 == 1 ? check_odd_q : check_even_q;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_fail
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        fail_q[macro] <= 1'b0;
      end else if (check_q && mem_rdata[macro] != expected) begin
        fail_q[macro] <= 1'b1;
      end
    end
  end

  // DONE
  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      done_q <= 1'b0;
    end else if (check_last_q) begin
      done_q <= 1'b1;
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule
