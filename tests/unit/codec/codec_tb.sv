// Self-checking testbench of the record codec against a bit-by-bit model.
module codec_tb;
  import vqc_pkg::*;

  localparam int COMPRESS_LATENCY = 3;
  localparam int DECOMPRESS_LATENCY = 3;
  localparam int TAG_W = 12;
  localparam int PHASE_COUNT = 48;
  localparam int PHASE_CYCLES = 1500;
  localparam int DRAIN_CYCLES = COMPRESS_LATENCY + DECOMPRESS_LATENCY + 2;

  typedef struct {
    int                  due;
    logic [RECORD_W-1:0] record;
    logic                overflow;
    logic [TAG_W-1:0]    tag;
  } record_item_t;

  typedef struct {
    int                 due;
    logic [STATE_W-1:0] state;
    logic [TAG_W-1:0]   tag;
    logic               exact;
    logic               negative;
  } state_item_t;

  logic                                 clk;
  logic                                 rst_n;
  logic [FORMAT_COUNT-1:0][STATE_W-1:0] cfg_mask;
  logic [CLASS_COUNT-1:0][CREDIT_W-1:0] cfg_base;

  logic                compress_in_valid;
  logic [STATE_W-1:0]  compress_in_state;
  logic [TAG_W-1:0]    compress_in_tag;
  logic                compress_out_valid;
  logic [RECORD_W-1:0] compress_out_record;
  logic [TAG_W-1:0]    compress_out_tag;
  logic                compress_out_overflow;

  logic                decompress_in_valid;
  logic [RECORD_W-1:0] decompress_in_record;
  logic [TAG_W-1:0]    decompress_in_tag;
  logic                decompress_out_valid;
  logic [STATE_W-1:0]  decompress_out_state;
  logic [TAG_W-1:0]    decompress_out_tag;

  logic                roundtrip_out_valid;
  logic [STATE_W-1:0]  roundtrip_out_state;
  logic [TAG_W-1:0]    roundtrip_out_tag;

  record_item_t compress_expected [$];
  state_item_t  decompress_expected [$];
  state_item_t  roundtrip_expected [$];

  int          cycle;
  int          passed;
  int          failed;
  int          compress_seen;
  int          decompress_seen;
  int          roundtrip_seen;
  int          overflow_seen;
  int          exact_seen;
  int          negative_seen;
  logic [63:0] random_state;

  // DEVICES UNDER TEST
  compress #(
    .TAG_W (TAG_W)
  ) u_compress (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (compress_in_valid),
    .in_state     (compress_in_state),
    .in_tag       (compress_in_tag),
    .cfg_mask     (cfg_mask),
    .cfg_base     (cfg_base),
    .out_valid    (compress_out_valid),
    .out_record   (compress_out_record),
    .out_tag      (compress_out_tag),
    .out_overflow (compress_out_overflow)
  );

  decompress #(
    .TAG_W (TAG_W)
  ) u_decompress (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (decompress_in_valid),
    .in_record  (decompress_in_record),
    .in_tag     (decompress_in_tag),
    .cfg_mask   (cfg_mask),
    .cfg_base   (cfg_base),
    .out_valid  (decompress_out_valid),
    .out_state  (decompress_out_state),
    .out_tag    (decompress_out_tag)
  );

  decompress #(
    .TAG_W (TAG_W)
  ) u_roundtrip (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (compress_out_valid),
    .in_record  (compress_out_record),
    .in_tag     (compress_out_tag),
    .cfg_mask   (cfg_mask),
    .cfg_base   (cfg_base),
    .out_valid  (roundtrip_out_valid),
    .out_state  (roundtrip_out_state),
    .out_tag    (roundtrip_out_tag)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // RANDOM NUMBERS
  // A generator of our own gives the same stimulus in every simulator for one seed. Each draw is
  // a statement of its own, taken before any branch on it, because the simulators differ in when
  // they evaluate calls inside expressions and conditions.
  function automatic logic [63:0] random64();
    logic [63:0] mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int random_below(int limit);
    logic [63:0] value;
    value = random64();
    return int'(value % 64'(limit));
  endfunction

  function automatic logic [127:0] random128();
    logic [127:0] value;
    value[63:0] = random64();
    value[127:64] = random64();
    return value;
  endfunction

  // MODEL
  function automatic logic [127:0] model_extract(logic [127:0] value, logic [127:0] mask);
    logic [127:0] result;
    int           next;
    result = '0;
    next = 0;
    for (int position = 0; position < 128; position++) begin
      if (mask[position]) begin
        result[next] = value[position];
        next++;
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] model_deposit(logic [127:0] value, logic [127:0] mask);
    logic [127:0] result;
    int           next;
    result = '0;
    next = 0;
    for (int position = 0; position < 128; position++) begin
      if (mask[position]) begin
        result[position] = value[next];
        next++;
      end
    end
    return result;
  endfunction

  function automatic int ones(logic [127:0] value);
    int total;
    total = 0;
    for (int position = 0; position < 128; position++) begin
      total += int'(value[position]);
    end
    return total;
  endfunction

  function automatic logic [CREDIT_W-1:0] zigzag(logic [CREDIT_W-1:0] value);
    return (value << 1) ^ (value[CREDIT_W-1] ? {CREDIT_W{1'b1}} : '0);
  endfunction

  function automatic logic [CREDIT_W-1:0] unzigzag(logic [CREDIT_W-1:0] value);
    return (value >> 1) ^ (value[0] ? {CREDIT_W{1'b1}} : '0);
  endfunction

  // The state with its queue ID cleared and its credit coded as the zigzag of the delta.
  function automatic logic [127:0] coded_line(logic [127:0] state);
    logic [127:0]          line;
    logic [CREDIT_W-1:0]   delta;
    delta = state[ST_CREDIT_LSB +: CREDIT_W] - cfg_base[state[ST_CLASS_LSB +: CLASS_W]];
    line = state;
    line[ST_QID_LSB +: QID_W] = '0;
    line[ST_CREDIT_LSB +: CREDIT_W] = zigzag(delta);
    return line;
  endfunction

  function automatic logic [127:0] state_of_line(logic [127:0] line);
    logic [127:0] state;
    state = line;
    state[ST_QID_LSB +: QID_W] = '0;
    state[ST_CREDIT_LSB +: CREDIT_W] = unzigzag(line[ST_CREDIT_LSB +: CREDIT_W]) + cfg_base[line[ST_CLASS_LSB +: CLASS_W]];
    return state;
  endfunction

  function automatic void model_compress(input logic [127:0] state, output logic [63:0] record, output logic overflow, output logic exact);
    logic [127:0] line;
    logic [127:0] payload;
    int           format;
    line = coded_line(state);
    format = FORMAT_COUNT - 1;
    overflow = 1'b1;
    for (int candidate = FORMAT_COUNT - 1; candidate >= 0; candidate--) begin
      if ((line & ~cfg_mask[candidate]) == '0) begin
        format = candidate;
        overflow = 1'b0;
      end
    end
    payload = model_extract(line, cfg_mask[format]);
    record = {3'(format), payload[PAYLOAD_W-1:0]};
    exact = !overflow && ones(cfg_mask[format]) <= PAYLOAD_W;
  endfunction

  function automatic logic [127:0] model_decompress(logic [63:0] record);
    logic [127:0] line;
    line = model_deposit({67'd0, record[PAYLOAD_W-1:0]}, cfg_mask[record[REC_FORMAT_LSB +: FORMAT_W]]);
    return state_of_line(line);
  endfunction

  // STIMULUS
  function automatic logic [127:0] random_mask_of(int count);
    logic [127:0] mask;
    mask = '0;
    if (count >= 128) begin
      mask = '1;
    end else begin
      while (ones(mask) < count) begin
        mask[random_below(128)] = 1'b1;
      end
    end
    return mask;
  endfunction

  // Low bits of each field, as a format for lines whose values are small.
  function automatic logic [127:0] field_mask();
    logic [127:0] mask;
    int           length;
    int           choice;
    mask = '0;
    mask[ST_CLASS_LSB +: CLASS_W] = '1;
    length = random_below(PKT_COUNT_W + 1);
    for (int position = 0; position < length; position++) begin
      mask[ST_PKT_COUNT_LSB + position] = 1'b1;
    end
    length = random_below(DEPTH_W + 1);
    for (int position = 0; position < length; position++) begin
      mask[ST_DEPTH_LSB + position] = 1'b1;
    end
    length = random_below(CREDIT_W + 1);
    for (int position = 0; position < length; position++) begin
      mask[ST_CREDIT_LSB + position] = 1'b1;
    end
    choice = random_below(2);
    if (choice == 1) begin
      mask[ST_HEAD_LSB +: POINTER_W] = '1;
    end
    choice = random_below(3);
    if (choice == 1) begin
      mask[ST_TAIL_LSB +: POINTER_W] = '1;
    end
    return mask;
  endfunction

  function automatic void configure(int phase);
    int counts [11];
    int choice;
    int count;
    counts = '{0, 1, 7, 31, 60, 61, 62, 64, 100, 127, 128};
    for (int format = 0; format < FORMAT_COUNT; format++) begin
      choice = random_below(2);
      if (phase % 3 == 0) begin
        count = random_below(11);
        cfg_mask[format] = random_mask_of(counts[count]);
      end else if (phase % 3 == 1 || choice == 1) begin
        cfg_mask[format] = field_mask();
      end else begin
        count = random_below(129);
        cfg_mask[format] = random_mask_of(count);
      end
    end
    for (int class_index = 0; class_index < CLASS_COUNT; class_index++) begin
      choice = random_below(4);
      count = random_below(4);
      cfg_base[class_index] = CREDIT_W'(random64());
      if (choice == 0) begin
        cfg_base[class_index] = '0;
      end else if (choice == 1) begin
        cfg_base[class_index] = CREDIT_W'(-1 - count);
      end
    end
  endfunction

  function automatic logic [127:0] random_state_line();
    logic [127:0] state;
    logic [127:0] line;
    logic [127:0] noise;
    logic [63:0]  queue;
    int           format;
    int           delta;
    int           choice;
    choice = random_below(8);
    noise = random128();
    format = random_below(FORMAT_COUNT);
    delta = random_below(601) - 300;
    queue = random64();
    line = noise & cfg_mask[format];
    if (choice >= 5) begin
      line[ST_CREDIT_LSB +: CREDIT_W] = zigzag(CREDIT_W'(delta));
    end
    state = state_of_line(line);
    state[ST_QID_LSB +: QID_W] = QID_W'(queue);
    if (choice == 0) begin
      state = noise;
    end else if (choice == 1) begin
      state = noise[0] ? '1 : '0;
    end
    return state;
  endfunction

  function automatic logic [63:0] random_record();
    logic [63:0] record;
    logic        overflow;
    logic        exact;
    logic [63:0] noise;
    int          choice;
    choice = random_below(2);
    noise = random64();
    model_compress(random_state_line(), record, overflow, exact);
    if (choice == 1) begin
      record = noise;
    end
    return record;
  endfunction

  // CHECKS
  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  task automatic check_outputs();
    record_item_t record_item;
    state_item_t  state_item;
    logic         record_due;
    logic         decompress_due;
    logic         roundtrip_due;

    record_due = compress_expected.size() > 0 && compress_expected[0].due == cycle;
    if (compress_out_valid !== record_due) begin
      check(1'b0, $sformatf("compress out_valid %b, expected %b", compress_out_valid, record_due));
    end
    if (!record_due && compress_out_overflow !== 1'b0) begin
      check(1'b0, "compress out_overflow without out_valid");
    end
    if (record_due) begin
      record_item = compress_expected.pop_front();
      compress_seen++;
      overflow_seen += int'(record_item.overflow);
      check(compress_out_record === record_item.record,
            $sformatf("compress record %h, expected %h", compress_out_record, record_item.record));
      check(compress_out_overflow === record_item.overflow,
            $sformatf("compress overflow %b, expected %b", compress_out_overflow, record_item.overflow));
      check(compress_out_tag === record_item.tag,
            $sformatf("compress tag %h, expected %h", compress_out_tag, record_item.tag));
    end

    decompress_due = decompress_expected.size() > 0 && decompress_expected[0].due == cycle;
    if (decompress_out_valid !== decompress_due) begin
      check(1'b0, $sformatf("decompress out_valid %b, expected %b", decompress_out_valid, decompress_due));
    end
    if (decompress_due) begin
      state_item = decompress_expected.pop_front();
      decompress_seen++;
      check(decompress_out_state === state_item.state,
            $sformatf("decompress state %h, expected %h", decompress_out_state, state_item.state));
      check(decompress_out_tag === state_item.tag,
            $sformatf("decompress tag %h, expected %h", decompress_out_tag, state_item.tag));
    end

    roundtrip_due = roundtrip_expected.size() > 0 && roundtrip_expected[0].due == cycle;
    if (roundtrip_out_valid !== roundtrip_due) begin
      check(1'b0, $sformatf("round trip out_valid %b, expected %b", roundtrip_out_valid, roundtrip_due));
    end
    if (roundtrip_due) begin
      state_item = roundtrip_expected.pop_front();
      roundtrip_seen++;
      check(roundtrip_out_state === state_item.state,
            $sformatf("round trip state %h, expected %h (exact %b)", roundtrip_out_state, state_item.state, state_item.exact));
      check(roundtrip_out_tag === state_item.tag,
            $sformatf("round trip tag %h, expected %h", roundtrip_out_tag, state_item.tag));
      exact_seen += int'(state_item.exact);
      negative_seen += int'(state_item.exact && state_item.negative);
    end
  endtask

  // Checks what the last edge produced, then drives the inputs of the next edge.
  task automatic step(input logic reset, input logic traffic);
    record_item_t record_item;
    state_item_t  state_item;
    logic [127:0] state;
    logic [63:0]  record;
    logic         overflow;
    logic         exact;
    logic [127:0] line;
    int           choice;

    @(negedge clk);
    cycle++;
    check_outputs();

    rst_n = !reset;
    if (reset) begin
      compress_expected.delete();
      decompress_expected.delete();
      roundtrip_expected.delete();
    end

    choice = random_below(8);
    compress_in_valid = traffic && choice != 0;
    state = random_state_line();
    compress_in_state = state;
    compress_in_tag = TAG_W'(random64());
    if (compress_in_valid && !reset) begin
      model_compress(state, record, overflow, exact);
      record_item.due = cycle + COMPRESS_LATENCY;
      record_item.record = record;
      record_item.overflow = overflow;
      record_item.tag = compress_in_tag;
      compress_expected.push_back(record_item);
      state_item.due = cycle + COMPRESS_LATENCY + DECOMPRESS_LATENCY;
      state_item.state = model_decompress(record);
      state_item.tag = compress_in_tag;
      state_item.exact = exact;
      line = coded_line(state);
      state_item.negative = line[ST_CREDIT_LSB];
      if (exact) begin
        state[ST_QID_LSB +: QID_W] = '0;
        check(state_item.state === state, "model round trip of a covered line");
      end
      roundtrip_expected.push_back(state_item);
    end

    choice = random_below(8);
    decompress_in_valid = traffic && choice != 0;
    record = random_record();
    decompress_in_record = record;
    decompress_in_tag = TAG_W'(random64());
    if (decompress_in_valid && !reset) begin
      state_item.due = cycle + DECOMPRESS_LATENCY;
      state_item.state = model_decompress(record);
      state_item.tag = decompress_in_tag;
      state_item.exact = 1'b0;
      state_item.negative = 1'b0;
      decompress_expected.push_back(state_item);
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int reset_at;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed);
    cycle = 0;
    passed = 0;
    failed = 0;
    compress_seen = 0;
    decompress_seen = 0;
    roundtrip_seen = 0;
    overflow_seen = 0;
    exact_seen = 0;
    negative_seen = 0;
    rst_n = 1'b0;
    compress_in_valid = 1'b0;
    decompress_in_valid = 1'b0;
    compress_in_state = '0;
    compress_in_tag = '0;
    decompress_in_record = '0;
    decompress_in_tag = '0;
    configure(0);

    check(u_compress.LATENCY == COMPRESS_LATENCY, "compress LATENCY constant");
    check(u_decompress.LATENCY == DECOMPRESS_LATENCY, "decompress LATENCY constant");

    // Outputs are unknown until the first reset edge.
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    for (int index = 0; index < 2; index++) begin
      step(1'b1, 1'b0);
    end

    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      reset_at = random_below(PHASE_CYCLES);
      if (phase % 4 != 3) begin
        reset_at = -1;
      end
      for (int index = 0; index < PHASE_CYCLES; index++) begin
        step(reset_at >= 0 && index >= reset_at && index <= reset_at + phase % 3, 1'b1);
      end
      for (int index = 0; index < DRAIN_CYCLES; index++) begin
        step(1'b0, 1'b0);
      end
      check(compress_expected.size() == 0 && decompress_expected.size() == 0 && roundtrip_expected.size() == 0,
            "every expected output seen");
      configure(phase + 1);
    end

    $display("%0d records compressed (%0d overflowing), %0d decompressed, %0d round trips (%0d exact, %0d of those with a negative credit delta)",
             compress_seen, overflow_seen, decompress_seen, roundtrip_seen, exact_seen, negative_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
