// Packs a queue state line into a record under the lowest format mask that covers it.
module compress
  import vqc_pkg::*;
#(
  parameter int TAG_W = 1
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  in_valid,
  input  logic [STATE_W-1:0]                    in_state,
  input  logic [TAG_W-1:0]                      in_tag,
  input  logic [FORMAT_COUNT-1:0][STATE_W-1:0]  cfg_mask,
  input  logic [CLASS_COUNT-1:0][CREDIT_W-1:0]  cfg_base,
  output logic                                  out_valid,
  output logic [RECORD_W-1:0]                   out_record,
  output logic [TAG_W-1:0]                      out_tag,
  output logic                                  out_overflow
);

  // Cycles from in_valid to out_valid.
  localparam int LATENCY = 3;

  // The queue ID field is always zero in the coded line, so it is not carried.
  localparam int LINE_W = ST_QID_LSB;

  logic [CREDIT_W-1:0]           class_base;
  logic [CREDIT_W-1:0]           credit_delta;
  logic [CREDIT_W-1:0]           credit_zigzag;
  logic [LINE_W-1:0]             line;
  logic [LINE_W-1:0]             line_q;
  logic [FORMAT_COUNT-1:0]       covered;
  logic [FORMAT_W-1:0]           format;
  logic [LINE_W-1:0]             mask;
  logic [LINE_W-1:0]             selected_q;
  logic [FORMAT_W-1:0]           format_q;
  logic                          overflow_q;
  logic                          overflow_out_q;
  logic [LATENCY-1:0]            valid_pipe;
  logic [LATENCY-1:0][TAG_W-1:0] tag_pipe;
  logic [6:0][63:0]              swap;
  logic [STATE_W-1:0]            gathered;

  // VALID AND TAG PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[LATENCY-2:0], in_tag};
  end

  // CREDIT DELTA
  assign class_base = cfg_base[in_state[ST_CLASS_LSB +: CLASS_W]];
  assign credit_delta = in_state[ST_CREDIT_LSB +: CREDIT_W] - class_base;
  assign credit_zigzag = {credit_delta[CREDIT_W-2:0], 1'b0} ^ {CREDIT_W{credit_delta[CREDIT_W-1]}};

  always_comb begin
    line = in_state[LINE_W-1:0];
    line[ST_CREDIT_LSB +: CREDIT_W] = credit_zigzag;
  end

  always_ff @(posedge clk) begin
    line_q <= line;
  end

  // FORMAT SELECT
  for (genvar f = 0; f < FORMAT_COUNT; f++) begin : g_covered
    assign covered[f] = ~|(line_q & ~cfg_mask[f][LINE_W-1:0]);
  end

  always_comb begin
    format = FORMAT_W'(FORMAT_COUNT - 1);
    for (int f = FORMAT_COUNT - 2; f >= 0; f--) begin
      if (covered[f]) begin
        format = FORMAT_W'(f);
      end
    end
  end

  assign mask = cfg_mask[format][LINE_W-1:0];

  // Only an overflowing line has bits outside its mask, and they are cleared here.
  always_ff @(posedge clk) begin
    selected_q <= line_q & mask;
    format_q <= format;
    overflow_q <= ~|covered;
  end

  // EXTRACT
  // The decoder registers the mask with the counts of its 8-bit blocks, next to the selected bits,
  // which moves three adder levels out of the extract cycle. Mask bits above the line are left
  // out, since the line has no ones there to gather.
  bfly_decode #(
    .MASK_W          (LINE_W),
    .BLOCK_W         (8),
    .PREFIX_REGISTER (1'b0)
  ) u_decode (
    .clk  (clk),
    .mask (mask),
    .swap (swap)
  );

  bfly_inverse_network u_network (
    .data_in  ({{(STATE_W - LINE_W){1'b0}}, selected_q}),
    .swap     (swap),
    .data_out (gathered)
  );

  always_ff @(posedge clk) begin
    out_record <= {format_q, gathered[PAYLOAD_W-1:0]};
    overflow_out_q <= overflow_q;
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];
  assign out_overflow = valid_pipe[LATENCY-1] & overflow_out_q;

endmodule
