// Field layouts and sizes shared by every unit of the VOQ state cache.
package vqc_pkg;

  // SIZES
  localparam int QID_W = 17;
  localparam int SET_W = 6;
  localparam int WAY_COUNT = 4;
  localparam int SLICE_COUNT = 4;
  localparam int STATE_W = 128;
  localparam int RECORD_W = 64;
  localparam int FORMAT_W = 3;
  localparam int PAYLOAD_W = 61;
  localparam int FORMAT_COUNT = 8;
  localparam int CLASS_W = 3;
  localparam int CLASS_COUNT = 8;
  localparam int CREDIT_W = 24;
  localparam int GRANT_W = 20;
  localparam int PKT_COUNT_W = 18;
  localparam int DEPTH_W = 26;
  localparam int POINTER_W = 20;
  localparam int LENGTH_W = 14;
  localparam int COUNT_W = 8;
  localparam int SLOT_W = 7;
  localparam int ENTRY_W = 5;

  // CODEC LATENCIES
  localparam int COMPRESS_LATENCY = 3;
  localparam int DECOMPRESS_LATENCY = 3;

  // FILL RESPONSES
  // A fill response that has waited this many cycles closes the credit port for a cycle. Each
  // closed cycle costs a credit, and at 12 they held the workload below 1.98 updates a cycle.
  localparam int FILL_LATE = 48;

  // SCAN CHAINS
  localparam int SLICE_CHAINS = 32;
  localparam int TOP_CHAINS = 6;
  localparam int SCAN_CHAINS = SLICE_COUNT * SLICE_CHAINS + TOP_CHAINS;

  // STATE LINE FIELDS
  localparam int ST_CLASS_LSB = 0;
  localparam int ST_PKT_COUNT_LSB = 3;
  localparam int ST_DEPTH_LSB = 21;
  localparam int ST_CREDIT_LSB = 47;
  localparam int ST_HEAD_LSB = 71;
  localparam int ST_TAIL_LSB = 91;
  localparam int ST_QID_LSB = 111;

  // ENQUEUE UPDATE FIELDS
  localparam int ENQ_QID_LSB = 0;
  localparam int ENQ_CLASS_LSB = 17;
  localparam int ENQ_LENGTH_LSB = 20;
  localparam int ENQ_POINTER_LSB = 34;

  // CREDIT UPDATE FIELDS
  localparam int CRD_QID_LSB = 0;
  localparam int CRD_GRANT_LSB = 20;

  // SLICE LANES
  // The lanes to a slice carry only the fields that it reads, the enqueue format's low bits as
  // they are and a credit as {grant, qid}.
  localparam int ENQ_LANE_W = ENQ_POINTER_LSB + POINTER_W;
  localparam int CRD_LANE_QID_LSB = 0;
  localparam int CRD_LANE_GRANT_LSB = QID_W;
  localparam int CRD_LANE_W = QID_W + GRANT_W;

  // RESPONSE FIELDS
  localparam int RSP_QID_LSB = 0;
  localparam int RSP_GRANTS_LSB = 17;
  localparam int RSP_FILL_BIT = 25;
  localparam int RSP_CREDIT_LSB = 26;
  localparam int RSP_PKT_COUNT_LSB = 50;
  localparam int RSP_PKT_COUNT_W = 14;

  // RECORD FIELDS
  localparam int REC_FORMAT_LSB = 61;

  // Slice and set from the queue ID. Every slice and the steering stage use this one hash.
  function automatic logic [7:0] queue_hash(input logic [QID_W-1:0] qid);
    logic [7:0] folded;
    folded = qid[7:0] ^ qid[15:8] ^ {7'd0, qid[16]};
    return folded;
  endfunction

  function automatic logic [1:0] queue_slice(input logic [QID_W-1:0] qid);
    logic [7:0] folded;
    folded = queue_hash(qid);
    return folded[1:0];
  endfunction

  function automatic logic [SET_W-1:0] queue_set(input logic [QID_W-1:0] qid);
    logic [7:0] folded;
    folded = queue_hash(qid);
    return folded[7:2];
  endfunction

endpackage
