// Configuration: AXI4-Lite registers, the configuration bus to the slices, flush control and status.
module cfg
  import vqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   awvalid,
  output logic                   awready,
  input  logic [11:0]            awaddr,
  input  logic                   wvalid,
  output logic                   wready,
  input  logic [31:0]            wdata,
  input  logic [3:0]             wstrb,
  output logic                   bvalid,
  input  logic                   bready,
  output logic [1:0]             bresp,
  input  logic                   arvalid,
  output logic                   arready,
  input  logic [11:0]            araddr,
  output logic                   rvalid,
  input  logic                   rready,
  output logic [31:0]            rdata,
  output logic [1:0]             rresp,
  output logic                   cbus_we,
  output logic [7:0]             cbus_addr,
  output logic [7:0]             cbus_wdata,
  input  logic [7:0]             cbus_rdata,
  output logic                   ctl_flush,
  output logic                   close,
  input  logic                   ingress_idle,
  input  logic                   egress_idle,
  input  logic                   recport_idle,
  input  logic [SLICE_COUNT-1:0] slice_idle,
  input  logic                   bist_busy,
  input  logic                   bist_sel,
  input  logic [SLICE_COUNT-1:0] slice_overflow,
  input  logic                   read_event,
  input  logic                   write_event,
  output logic                   quiesced
);

  localparam logic [31:0] ID_VALUE = 32'h5643_0001;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  // Cycles for the last update taken before the ports close, and for the flush pulse, to show
  // in the idle signals: port register, lane, the slice's input queue and its idle register.
  localparam logic [2:0]  SETTLE_CYCLES = 3'd6;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_WRITE,
    ENGINE_READ,
    ENGINE_DONE
  } engine_state_t;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_PULSE,
    FLUSH_WAIT
  } flush_state_t;

  logic          request_toggle;
  logic          request_write;
  logic [9:0]    request_word;
  logic [31:0]   request_wdata;
  logic [3:0]    request_wstrb;

  logic          full_reset_q;
  logic          full_rst_n;

  engine_state_t engine_q;
  logic          request_seen_q;
  logic [2:0]    step_q;
  logic          done_toggle_q;
  logic [1:0]    done_resp_q;
  logic [31:0]   done_rdata_q;
  logic          cbus_we_q;
  logic [7:0]    cbus_addr_q;
  logic [7:0]    cbus_wdata_q;
  logic          flush_start_q;
  logic          clear_overflow_q;

  flush_state_t  flush_q;
  logic [2:0]    flush_wait_q;
  logic          ctl_flush_q;
  logic          ingress_idle_q;
  logic          egress_idle_q;
  logic          recport_idle_q;
  logic [SLICE_COUNT-1:0] slice_idle_q;
  logic          read_event_q;
  logic          write_event_q;
  logic          quiesced_q;
  logic [1:0]    status_age_q;
  logic          overflow_q;
  logic [2:0]    overflow_events_q;
  logic [31:0]   overflow_count;
  logic [31:0]   read_count;
  logic [31:0]   write_count;

  logic          status_valid;
  logic          start;
  logic          is_register;
  logic          is_mask;
  logic          is_base;
  logic [2:0]    last_byte;
  logic [7:0]    byte_addr;
  logic [1:0]    capture_byte;
  logic [31:0]   register_value;
  logic          flush_busy;

  // FULL RESET
  // Both resets active in one cycle. The AXI slave sees a reset only on an AXI edge, so the full
  // reset is held one core cycle longer, and the access engine takes the same stretched reset.
  always_ff @(posedge clk) begin
    full_reset_q <= ~rst_n & ~cfg_rst_n;
  end

  assign full_rst_n = ~full_reset_q & (rst_n | cfg_rst_n);

  // AXI SIDE
  axi_slave u_axi_slave (
    .clk            (axi_clk),
    .rst_n          (cfg_rst_n),
    .full_rst_n     (full_rst_n),
    .core_ready     (rst_n),
    .awvalid        (awvalid),
    .awready        (awready),
    .awaddr         (awaddr),
    .wvalid         (wvalid),
    .wready         (wready),
    .wdata          (wdata),
    .wstrb          (wstrb),
    .bvalid         (bvalid),
    .bready         (bready),
    .bresp          (bresp),
    .arvalid        (arvalid),
    .arready        (arready),
    .araddr         (araddr),
    .rvalid         (rvalid),
    .rready         (rready),
    .rdata          (rdata),
    .rresp          (rresp),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_word   (request_word),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .done_toggle    (done_toggle_q),
    .done_resp      (done_resp_q),
    .done_rdata     (done_rdata_q)
  );

  // DECODE
  // Word addresses: registers 0x000 to 0x018, masks 0x100 to 0x17C, bases 0x180 to 0x19C.
  assign is_register = request_word < 10'd7;
  assign is_mask = request_word[9:5] == 5'b00010;
  assign is_base = request_word[9:3] == 7'b0001100;
  assign last_byte = is_mask ? 3'd3 : 3'd2;

  always_comb begin
    if (is_mask) begin
      byte_addr = {1'b0, request_word[4:0], step_q[1:0]};
    end else begin
      byte_addr = 8'd128 + {4'd0, request_word[2:0], 1'b0} + {5'd0, request_word[2:0]} + {6'd0, step_q[1:0]};
    end
  end

  assign capture_byte = step_q[1:0] - 2'd2;

  always_comb begin
    case (request_word[2:0])
      3'd0:    register_value = ID_VALUE;
      3'd1:    register_value = {31'd0, flush_busy};
      3'd2:    register_value = {28'd0, overflow_q, bist_sel, flush_busy, quiesced_q};
      3'd4:    register_value = overflow_count;
      3'd5:    register_value = read_count;
      3'd6:    register_value = write_count;
      default: register_value = '0;
    endcase
  end

  // ACCESS ENGINE
  // It waits while the core reset is active, so register writes are never lost to it; an access
  // taken in that window completes after the reset. A configuration reset alone does not stop it,
  // so a mask or base write always reaches every byte, and the AXI slave drops the response.
  // After a core reset it also waits until the quiesced flag has been rebuilt from the idle
  // flags, so that a mask or base write is never refused on the flag's reset value.
  assign start = engine_q == ENGINE_IDLE && (request_toggle ^ request_seen_q) && rst_n && status_valid;

  always_ff @(posedge clk) begin
    if (!full_rst_n) begin
      engine_q <= ENGINE_IDLE;
      request_seen_q <= 1'b0;
      step_q <= '0;
      done_toggle_q <= 1'b0;
      cbus_we_q <= 1'b0;
      flush_start_q <= 1'b0;
      clear_overflow_q <= 1'b0;
    end else begin
      cbus_we_q <= 1'b0;
      flush_start_q <= 1'b0;
      clear_overflow_q <= 1'b0;
      case (engine_q)
        ENGINE_IDLE: begin
          step_q <= '0;
          if (start) begin
            request_seen_q <= request_toggle;
            // Masks and bases change only while the engine is quiesced.
            if (request_write && (is_mask || is_base) && quiesced_q) begin
              engine_q <= ENGINE_WRITE;
            end else if (!request_write && (is_mask || is_base)) begin
              engine_q <= ENGINE_READ;
            end else begin
              if (request_write && is_register && request_word[2:0] == 3'd1 && request_wstrb[0]) begin
                flush_start_q <= request_wdata[0];
              end
              if (request_write && is_register && request_word[2:0] == 3'd3 && request_wstrb[0]) begin
                clear_overflow_q <= request_wdata[3];
              end
              done_toggle_q <= ~done_toggle_q;
              engine_q <= ENGINE_IDLE;
            end
          end
        end

        ENGINE_WRITE: begin
          step_q <= step_q + 3'd1;
          cbus_we_q <= request_wstrb[step_q[1:0]];
          if (step_q == last_byte) begin
            engine_q <= ENGINE_DONE;
          end
        end

        // Byte k is addressed in step k and captured from slice 0 in step k + 2.
        ENGINE_READ: begin
          step_q <= step_q + 3'd1;
          if (step_q == last_byte + 3'd2) begin
            done_toggle_q <= ~done_toggle_q;
            engine_q <= ENGINE_IDLE;
          end
        end

        // The slices take the last byte on this edge.
        default: begin
          done_toggle_q <= ~done_toggle_q;
          engine_q <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    cbus_addr_q <= byte_addr;
    cbus_wdata_q <= request_wdata[8*step_q[1:0] +: 8];
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (start) begin
      if (is_register) begin
        done_resp_q <= OKAY;
        done_rdata_q <= request_write ? '0 : register_value;
      end else if ((is_mask || is_base) && request_write && !quiesced_q) begin
        done_resp_q <= SLVERR;
        done_rdata_q <= '0;
      end else if (is_mask || is_base) begin
        done_resp_q <= OKAY;
        done_rdata_q <= '0;
      end else begin
        done_resp_q <= DECERR;
        done_rdata_q <= '0;
      end
    end else if (engine_q == ENGINE_READ && step_q >= 3'd2) begin
      for (int index = 0; index < 4; index++) begin
        if (capture_byte == 2'(index)) begin
          done_rdata_q[8*index +: 8] <= cbus_rdata;
        end
      end
    end
  end

  assign cbus_we = cbus_we_q;
  assign cbus_addr = cbus_addr_q;
  assign cbus_wdata = cbus_wdata_q;

  // FLUSH
  // The ports close first; once the lanes are empty every slice gets the flush pulse, and the
  // flush ends when the engine is quiesced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= FLUSH_IDLE;
      flush_wait_q <= '0;
      ctl_flush_q <= 1'b0;
    end else begin
      ctl_flush_q <= 1'b0;
      case (flush_q)
        FLUSH_IDLE: begin
          flush_wait_q <= '0;
          if (flush_start_q) begin
            flush_q <= FLUSH_DRAIN;
          end
        end

        FLUSH_DRAIN: begin
          if (flush_wait_q != SETTLE_CYCLES) begin
            flush_wait_q <= flush_wait_q + 3'd1;
          end else if (ingress_idle && !bist_busy) begin
            flush_wait_q <= '0;
            ctl_flush_q <= 1'b1;
            flush_q <= FLUSH_PULSE;
          end
        end

        FLUSH_PULSE: begin
          flush_wait_q <= flush_wait_q + 3'd1;
          if (flush_wait_q == SETTLE_CYCLES) begin
            flush_q <= FLUSH_WAIT;
          end
        end

        default: begin
          if (quiesced_q) begin
            flush_q <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = flush_q != FLUSH_IDLE;
  assign ctl_flush = ctl_flush_q;
  assign close = flush_busy;

  // STATUS
  // The idle flags and events come from units at the far ends of the spine, so each is
  // registered on its own before it is combined, and the flag lags by one more cycle. New work
  // enters only through the ingress, whose flag also goes in unregistered, so an update taken in
  // the last cycle before the ports close still clears the flag at the BIST start's check.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_idle_q <= 1'b0;
      egress_idle_q <= 1'b0;
      recport_idle_q <= 1'b0;
      slice_idle_q <= '0;
      read_event_q <= 1'b0;
      write_event_q <= 1'b0;
    end else begin
      ingress_idle_q <= ingress_idle;
      egress_idle_q <= egress_idle;
      recport_idle_q <= recport_idle;
      slice_idle_q <= slice_idle;
      read_event_q <= read_event;
      write_event_q <= write_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiesced_q <= 1'b0;
      overflow_events_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      quiesced_q <= ingress_idle & ingress_idle_q & egress_idle_q & recport_idle_q & &slice_idle_q;
      overflow_events_q <= 3'(slice_overflow[0]) + 3'(slice_overflow[1])
                         + 3'(slice_overflow[2]) + 3'(slice_overflow[3]);
      overflow_q <= |overflow_events_q | (overflow_q & ~clear_overflow_q);
    end
  end

  assign quiesced = quiesced_q;

  // The flag is valid on the third edge after a core reset: the slices' idle registers, their
  // registers here, then the flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_age_q <= '0;
    end else if (!status_valid) begin
      status_age_q <= status_age_q + 2'd1;
    end
  end

  assign status_valid = status_age_q == 2'd3;

  // COUNTERS
  status_counter #(
    .STEP_W   (3),
    .SATURATE (1'b1)
  ) u_overflow_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (overflow_events_q),
    .count (overflow_count)
  );

  status_counter u_read_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (read_event_q),
    .count (read_count)
  );

  status_counter u_write_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (write_event_q),
    .count (write_count)
  );

endmodule
