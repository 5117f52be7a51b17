// TCK at 50 MHz: TMS and TDI change after the falling edge, TDO is sampled just before the rising edge.
localparam real TCK_HALF = 10.0;

// One TCK cycle; returns TDO as the tester sees it at the rising edge.
task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
  tms = tms_value;
  tdi = tdi_value;
  #(TCK_HALF - 1.0);
  tdo_value = tdo;
  #1.0;
  tck = 1'b1;
  #TCK_HALF;
  tck = 1'b0;
endtask

task automatic tck_step(input logic tms_value);
  logic ignored;
  tck_cycle(tms_value, 1'b0, ignored);
endtask

// Five cycles with TMS high reach Test-Logic-Reset from any state, then Run-Test/Idle.
task automatic tap_reset_by_tms();
  repeat (5) tck_step(1'b1);
  tck_step(1'b0);
endtask

// From Run-Test/Idle, through Capture-IR and Shift-IR, back to Run-Test/Idle.
task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
  tck_step(1'b1);
  tck_step(1'b1);
  tck_step(1'b0);
  tck_step(1'b0);
  for (int bit_index = 0; bit_index < 4; bit_index++) begin
    tck_cycle(bit_index == 3, code[bit_index], captured[bit_index]);
  end
  tck_step(1'b1);
  tck_step(1'b0);
endtask

task automatic load_ir(input logic [3:0] code);
  logic [3:0] captured;
  shift_ir(code, captured);
endtask

// From Run-Test/Idle, through Capture-DR and Shift-DR, back to Run-Test/Idle; bit 0 first.
task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  data_out = '0;
  tck_step(1'b1);
  tck_step(1'b0);
  tck_step(1'b0);
  for (int bit_index = 0; bit_index < length; bit_index++) begin
    tck_cycle(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
  end
  tck_step(1'b1);
  tck_step(1'b0);
endtask
