// Returned records on their way through decompress to the fills that install them.
module fill_buffer
  import vqc_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // RETURNS
  input  logic                  rret_valid,
  input  logic [RECORD_W-1:0]   rret_data,
  input  logic [ENTRY_W-1:0]    rret_entry,

  // DECOMPRESS
  output logic                  decode_valid,
  output logic [RECORD_W-1:0]   decode_record,
  output logic [ENTRY_W-1:0]    decode_entry,
  input  logic                  decoded_valid,
  input  logic [STATE_W-1:0]    decoded_state,
  input  logic [QID_W-1:0]      decoded_qid,

  // FILL AT L
  output logic                  fill_ready,
  output logic [QID_W-1:0]      fill_qid,
  output logic [SET_W-1:0]      fill_set,
  input  logic                  issue_fill,

  // FILL AT X
  input  logic                  fill_done,
  output logic [STATE_W-1:0]    fill_record
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int LINE_W = ST_QID_LSB;

  logic [LINE_W-1:0]     store_line [DEPTH];
  logic [QID_W-1:0]      store_qid [DEPTH];
  logic [SET_W-1:0]      store_set [DEPTH];
  logic [INDEX_W:0]      write_pointer;
  logic [INDEX_W:0]      issue_pointer;
  logic [INDEX_W-1:0]    free_pointer;

  // RETURNS
  // A returned record goes straight to decompress, whose first stage registers it with the
  // mask of its format.
  assign decode_valid = rret_valid;
  assign decode_record = rret_data;
  assign decode_entry = rret_entry;

  // BUFFER
  // The queue ID and set are stored with the record, so the fill's tag address comes from flops.
  always_ff @(posedge clk) begin
    if (decoded_valid) begin
      store_line[write_pointer[INDEX_W-1:0]] <= decoded_state[LINE_W-1:0];
      store_qid[write_pointer[INDEX_W-1:0]] <= decoded_qid;
      store_set[write_pointer[INDEX_W-1:0]] <= queue_set(decoded_qid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      free_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (INDEX_W+1)'(decoded_valid);
      issue_pointer <= issue_pointer + (INDEX_W+1)'(issue_fill);
      free_pointer <= free_pointer + INDEX_W'(fill_done);
    end
  end

  // FILL AT L
  assign fill_ready = issue_pointer != write_pointer;
  assign fill_qid = store_qid[issue_pointer[INDEX_W-1:0]];
  assign fill_set = store_set[issue_pointer[INDEX_W-1:0]];

  // FILL AT X
  // Fills reach X in issue order, so the oldest buffered record is the one in X.
  assign fill_record = {{(STATE_W - LINE_W){1'b0}}, store_line[free_pointer]};

endmodule
