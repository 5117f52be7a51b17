// BIST start, exit and result collection for all 34 macros.
module mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tap_start_toggle,        // from the TAP on tck, flips once per start
  input  logic            tap_abort_toggle,        // from the TAP on tck, flips once per abort
  input  logic            tap_reset,               // from the TAP on tck, high in Test-Logic-Reset
  output logic            status_done,             // to the TAP, synchronized there
  output logic            status_refused,          // to the TAP, synchronized there
  output logic            status_running,          // to the TAP, synchronized there
  output logic            status_quiesced,         // to the TAP, synchronized there
  output logic [33:0]     status_fail,             // to the TAP, read there only while done is high
  input  logic            quiesced,                // nothing in flight and no transfer at this edge; may lag by one cycle
  output logic            bist_busy,               // closes the update and record memory ports
  output logic            bist_exit,               // one cycle at every exit: clear valid bits, LRU and buffer pointers
  output logic            bist_sel,                // to every macro wrapper, here and in the slices
  output logic            bist_start,              // pulse to the slices
  output logic            bist_abort,              // pulse to the slices
  input  logic [3:0]      bist_done,               // from the slices, with the same delay as bist_fail
  input  logic [3:0][7:0] bist_fail,               // from the slices
  input  logic            buffer_done,             // from the record buffers' engine
  input  logic [1:0]      buffer_fail              // from the record buffers' engine
);

  // Cycles from a start to its quiesced check, so that the last update accepted before the ports
  // close has reached the quiesced input.
  localparam int HOLD_CYCLES = 4;

  logic [2:0]  tap_sync;
  logic        tap_reset_sync;
  logic [1:0]  toggle_q;
  logic [1:0]  toggle_prev_q;
  logic        start_edge;
  logic        abort_edge;
  logic        quiesced_q;
  logic        busy_q;
  logic [1:0]  hold_count_q;
  logic        bist_sel_q;
  logic        start_q;
  logic        abort_q;
  logic        exit_q;
  logic        done_q;
  logic        refused_q;
  logic [4:0]  seen_low_q;
  logic [33:0] result_q;

  logic [4:0]  engine_done;
  logic        start_request;
  logic        stop_request;
  logic        holding;
  logic        hold_end;
  logic        accept;
  logic        refuse;
  logic        cancel;
  logic        finish;
  logic        stop;

  // TAP CROSSING
  sync_2ff #(
    .WIDTH (3)
  ) u_tap_sync (
    .clk (clk),
    .d   ({tap_reset, tap_abort_toggle, tap_start_toggle}),
    .q   (tap_sync)
  );

  assign tap_reset_sync = tap_sync[2];

  // A TAP reset clears the toggles at the moment that it raises tap_reset. The toggles take one
  // stage more than tap_reset, so that change is never seen before tap_reset is.
  always_ff @(posedge clk) begin
    toggle_q <= tap_sync[1:0];
    toggle_prev_q <= toggle_q;
  end

  assign start_edge = toggle_q[0] ^ toggle_prev_q[0];
  assign abort_edge = toggle_q[1] ^ toggle_prev_q[1];
  assign start_request = start_edge && !tap_reset_sync;
  assign stop_request = abort_edge || tap_reset_sync;

  // START CHECK
  assign holding = busy_q && !bist_sel_q && !exit_q;
  assign hold_end = holding && hold_count_q == 2'(HOLD_CYCLES - 1);
  assign cancel = holding && stop_request;
  assign accept = hold_end && !stop_request && quiesced_q;
  assign refuse = (start_request && busy_q) || (hold_end && !stop_request && !quiesced_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesced_q <= 1'b0;
    end else begin
      quiesced_q <= quiesced;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (start_request && !busy_q) begin
      busy_q <= 1'b1;
    end else if ((hold_end && !accept) || cancel || exit_q) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !holding) begin
      hold_count_q <= '0;
    end else begin
      hold_count_q <= hold_count_q + 2'd1;
    end
  end

  // RUN AND EXIT
  assign engine_done = {buffer_done, bist_done};
  assign finish = bist_sel_q && !stop_request && &(seen_low_q & engine_done);
  assign stop = bist_sel_q && stop_request;

  // The case analysis of the func and mbist modes is set on this register's output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel_q <= 1'b0;
    end else if (accept) begin
      bist_sel_q <= 1'b1;
    end else if (finish || stop) begin
      bist_sel_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
      exit_q <= 1'b0;
    end else begin
      start_q <= accept;
      abort_q <= stop;
      exit_q <= finish || stop;
    end
  end

  // An engine's done from the previous run can still be high for a few cycles after the start,
  // so each engine counts as finished only after its done has been seen low.
  always_ff @(posedge clk) begin
    if (accept) begin
      seen_low_q <= '0;
    end else if (bist_sel_q) begin
      seen_low_q <= seen_low_q | ~engine_done;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      done_q <= 1'b0;
    end else if (finish) begin
      done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else if (refuse) begin
      refused_q <= 1'b1;
    end else if (accept) begin
      refused_q <= 1'b0;
    end
  end

  // The result changes only on the edge that sets done, and the TAP reads it only while its
  // synchronized done is high, so it needs no reset.
  always_ff @(posedge clk) begin
    if (finish) begin
      result_q <= {buffer_fail, bist_fail};
    end
  end

  assign status_done = done_q;
  assign status_refused = refused_q;
  assign status_running = bist_sel_q;
  assign status_quiesced = quiesced_q;
  assign status_fail = result_q;
  assign bist_busy = busy_q;
  assign bist_exit = exit_q;
  assign bist_sel = bist_sel_q;
  assign bist_start = start_q;
  assign bist_abort = abort_q;

endmodule
