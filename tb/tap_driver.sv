module tap_driver (
  input  logic tdo,
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  output int   errors
);

  localparam realtime HALF_PERIOD = 10.0;

  logic    running;
  logic    checking;
  realtime last_fall;
  realtime capture_time;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    running = 1'b1;
    checking = 1'b0;
    errors = 0;
    last_fall = 0.0;
    capture_time = 0.0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR TAP, %0t: %s", $realtime, text);
  endfunction

  // TCK
  // Started off the core clock's grid, so the two clocks keep no fixed phase.
  initial begin
    #3.7;
    forever begin
      if (running) begin
        tck = 1'b1;
        #(HALF_PERIOD);
        last_fall = $realtime;
        tck = 1'b0;
        #(HALF_PERIOD);
      end else begin
        #1.3;
      end
    end
  end

  // TDO CHANGES ON THE FALLING EDGE
  always @(tdo) begin
    if (checking && trst_n && $realtime != last_fall)
      fail("tdo changed away from a falling edge of tck");
  end

  // TMS and TDI change on the falling edge of TCK, and TDO is taken on the rising edge.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int count);
    logic ignored;
    repeat (count)
      step(1'b0, 1'b0, ignored);
  endtask

  // From any state through Test-Logic-Reset to Run-Test/Idle.
  task automatic reset_by_tms();
    logic ignored;
    repeat (5)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    checking = 1'b1;
  endtask

  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic ignored;
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++)
      step(index == 3, instruction[index], captured[index]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  task automatic shift_dr(input int width, input logic [63:0] value, output logic [63:0] captured);
    logic ignored;
    captured = '0;
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    capture_time = $realtime;
    for (int index = 0; index < width; index++)
      step(index == width - 1, value[index], captured[index]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // A scan that stops in Pause after its first bits. With resume it shifts the rest after
  // Exit2, else it goes from Exit2 straight to Update.
  task automatic shift_paused(input logic instruction, input int width, input int split, input logic resume,
                              input logic [63:0] value, output logic [63:0] captured);
    logic ignored;
    captured = '0;
    step(1'b1, 1'b0, ignored);
    if (instruction)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    capture_time = $realtime;
    for (int index = 0; index < split; index++)
      step(index == split - 1, value[index], captured[index]);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    if (resume) begin
      step(1'b0, 1'b0, ignored);
      for (int index = split; index < width; index++)
        step(index == width - 1, value[index], captured[index]);
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // Capture and straight out through Exit1 to Update, shifting nothing.
  task automatic capture_only(input logic instruction);
    logic ignored;
    step(1'b1, 1'b0, ignored);
    if (instruction)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // TRST_N with TCK stopped, then Run-Test/Idle on the first TCK cycle after it.
  task automatic pulse_reset();
    logic ignored;
    @(negedge tck);
    running = 1'b0;
    #31.0;
    trst_n = 1'b0;
    #47.0;
    trst_n = 1'b1;
    #13.0;
    running = 1'b1;
    step(1'b0, 1'b0, ignored);
  endtask

  task automatic release_reset();
    trst_n = 1'b1;
  endtask

endmodule
