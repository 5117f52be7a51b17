// Unpacks a record into a queue state line under its format mask, with the queue ID left zero.
module decompress
  import vqc_pkg::*;
#(
  parameter int TAG_W = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  in_valid,
  input  logic [RECORD_W-1:0]                   in_record,
  input  logic [TAG_W-1:0]                      in_tag,
  input  logic [FORMAT_COUNT-1:0][STATE_W-1:0]  cfg_mask,
  input  logic [CLASS_COUNT-1:0][CREDIT_W-1:0]  cfg_base,
  output logic                                  out_valid,
  output logic [STATE_W-1:0]                    out_state,
  output logic [TAG_W-1:0]                      out_tag
);

  // Cycles from in_valid to out_valid.
  localparam int LATENCY = 3;

  // The queue ID field is inserted by the slice, so only the bits below it are rebuilt.
  localparam int LINE_W = ST_QID_LSB;

  logic [LINE_W-1:0]             mask;
  logic [FORMAT_W-1:0]           select_format_q;
  logic [PAYLOAD_W-1:0]          select_payload_q;
  logic [6:0][63:0]              swap;
  logic [LATENCY-1:0]            valid_pipe;
  logic [LATENCY-1:0][TAG_W-1:0] tag_pipe;
  logic [FORMAT_W-1:0]           decode_format_q;
  logic [PAYLOAD_W-1:0]          decode_payload_q;
  logic [STATE_W-1:0]            scattered;
  logic [LINE_W-1:0]             line;
  logic [CREDIT_W-1:0]           credit_zigzag;
  logic [CREDIT_W-1:0]           credit_delta;
  logic [CREDIT_W-1:0]           class_base;
  logic [LINE_W-1:0]             line_out;
  logic [LINE_W-1:0]             line_out_q;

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

  // DECODE
  // The record comes straight from the slice's return port and the configuration bytes from far
  // away, so only the format multiplexer and the counts of the mask's 4-bit blocks come ahead of
  // the decoder's first register. The switch settings come two cycles after the record, with the
  // payload. Mask bits above the line are left out, since the ones there only take payload bits
  // past those the line keeps.
  assign mask = cfg_mask[in_record[REC_FORMAT_LSB +: FORMAT_W]][LINE_W-1:0];

  bfly_decode #(
    .MASK_W          (LINE_W),
    .BLOCK_W         (4),
    .PREFIX_REGISTER (1'b1)
  ) u_decode (
    .clk  (clk),
    .mask (mask),
    .swap (swap)
  );

  always_ff @(posedge clk) begin
    select_format_q <= in_record[REC_FORMAT_LSB +: FORMAT_W];
    select_payload_q <= in_record[PAYLOAD_W-1:0];
    decode_format_q <= select_format_q;
    decode_payload_q <= select_payload_q;
  end

  // DEPOSIT
  // Positions outside the mask receive payload bits past the mask's ones, so they are cleared.
  // The mask is selected again for that rather than carried, since masks change only while the
  // engine is quiesced.
  bfly_network u_network (
    .data_in  ({{(STATE_W - PAYLOAD_W){1'b0}}, decode_payload_q}),
    .swap     (swap),
    .data_out (scattered)
  );

  assign line = scattered[LINE_W-1:0] & cfg_mask[decode_format_q][LINE_W-1:0];

  // CREDIT BALANCE
  assign credit_zigzag = line[ST_CREDIT_LSB +: CREDIT_W];
  assign credit_delta = {1'b0, credit_zigzag[CREDIT_W-1:1]} ^ {CREDIT_W{credit_zigzag[0]}};
  assign class_base = cfg_base[line[ST_CLASS_LSB +: CLASS_W]];

  always_comb begin
    line_out = line;
    line_out[ST_CREDIT_LSB +: CREDIT_W] = credit_delta + class_base;
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    line_out_q <= line_out;
  end

  assign out_state = {{(STATE_W - LINE_W){1'b0}}, line_out_q};
  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag = tag_pipe[LATENCY-1];

endmodule
