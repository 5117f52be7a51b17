// Tag macros, valid bits and LRU order, with the T and D pipeline registers and the 4-way compare.
module tag
  import vqc_pkg::*;
#(
  localparam int OPERAND_W = POINTER_W + LENGTH_W + CLASS_W
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            clear,
  input  logic                            flush_clear,

  // ISSUE AT L
  input  logic                            issue_credit,
  input  logic                            issue_enqueue,
  input  logic                            issue_fill,
  input  logic                            issue_evict,
  input  logic [QID_W-1:0]                issue_qid,
  input  logic [SET_W-1:0]                issue_set,
  input  logic [1:0]                      issue_way,
  input  logic [OPERAND_W-1:0]            issue_operand,
  output logic                            reserve_victim,

  // VALID BITS OF THE NEXT FILL OR THE FLUSH WALK
  input  logic [SET_W-1:0]                lookup_set,
  output logic [WAY_COUNT-1:0]            lookup_valid,

  // STATE READ AT T
  output logic [1:0]                      read_enable,
  output logic [1:0][SET_W:0]             read_address,

  // D STAGE
  output logic                            d_credit,
  output logic                            d_enqueue,
  output logic                            d_fill,
  output logic                            d_evict,
  output logic [QID_W-1:0]                d_qid,
  output logic [SET_W-1:0]                d_set,
  output logic [1:0]                      d_way,
  output logic                            d_hit,
  output logic                            d_victim_valid,
  output logic [OPERAND_W-1:0]            d_operand,

  // BIST
  input  logic                            bist_sel,
  input  logic [WAY_COUNT-1:0]            bist_ce,
  input  logic [WAY_COUNT-1:0]            bist_we,
  input  logic [WAY_COUNT-1:0][SET_W-1:0] bist_addr,
  input  logic [WAY_COUNT-1:0][27:0]      bist_wdata,
  output logic [WAY_COUNT-1:0][27:0]      bist_rdata
);

  localparam int SET_COUNT = 1 << SET_W;
  localparam int TAG_W = 28;
  localparam int ORDER_W = WAY_COUNT * (WAY_COUNT - 1) / 2;

  logic [WAY_COUNT-1:0]      valid [SET_COUNT];
  logic [ORDER_W-1:0]        lru [SET_COUNT];

  logic [WAY_COUNT-1:0]      fill_valid;
  logic [ORDER_W-1:0]        fill_lru;
  logic [1:0]                victim_way;
  logic                      victim_valid;
  logic [WAY_COUNT-1:0]      way_ce;
  logic [WAY_COUNT-1:0]      way_we;
  logic [TAG_W-1:0]          way_wdata;
  logic [WAY_COUNT-1:0][TAG_W-1:0] way_rdata;

  logic                      t_credit;
  logic                      t_enqueue;
  logic                      t_fill;
  logic                      t_evict;
  logic [QID_W-1:0]          t_qid;
  logic [SET_W-1:0]          t_set;
  logic [1:0]                t_way;
  logic                      t_victim_valid;
  logic [OPERAND_W-1:0]      t_operand;
  logic                      t_update;
  logic [WAY_COUNT-1:0]      t_valid;
  logic [WAY_COUNT-1:0]      t_match;
  logic                      t_hit;
  logic [1:0]                t_hit_way;

  logic [WAY_COUNT-1:0]      stored_valid;
  logic [ORDER_W-1:0]        stored_lru;
  logic                      t_forward;
  logic                      d_touch;

  // LRU order as an age matrix: one bit for each pair of ways i < j, set when way i was used
  // after way j. The cleared value orders the ways from 0, the oldest, to 3. A touch makes its
  // way newer than the other three.
  function automatic logic [ORDER_W-1:0] lru_touch(input logic [ORDER_W-1:0] order, input logic [1:0] way);
    logic [ORDER_W-1:0] result;
    int pair;
    result = order;
    pair = 0;
    for (int first = 0; first < WAY_COUNT; first++) begin
      for (int second = first + 1; second < WAY_COUNT; second++) begin
        if (way == 2'(first)) begin
          result[pair] = 1'b1;
        end
        if (way == 2'(second)) begin
          result[pair] = 1'b0;
        end
        pair++;
      end
    end
    return result;
  endfunction

  function automatic logic [ORDER_W-1:0] lru_touch_if(input logic [ORDER_W-1:0] order, input logic touch,
                                                     input logic [1:0] way);
    return touch ? lru_touch(order, way) : order;
  endfunction

  // The oldest way is the one that every other way was used after.
  function automatic logic [1:0] lru_oldest(input logic [ORDER_W-1:0] order);
    logic [WAY_COUNT-1:0] oldest;
    int pair;
    oldest = '1;
    pair = 0;
    for (int first = 0; first < WAY_COUNT; first++) begin
      for (int second = first + 1; second < WAY_COUNT; second++) begin
        if (order[pair]) begin
          oldest[first] = 1'b0;
        end else begin
          oldest[second] = 1'b0;
        end
        pair++;
      end
    end
    return {oldest[3] || oldest[2], oldest[3] || oldest[1]};
  endfunction

  // VICTIM AT L
  // An invalid way goes first, else the least recently used. The lookup set is the fill's own
  // set whenever a fill issues. A fill writes its valid bit and LRU at T, to keep the write
  // decode off the victim path, so a fill right behind it in the same set takes them from T.
  // Hits still in T or D are not counted, which keeps the tag compare off this path.
  assign stored_valid = valid[lookup_set];
  assign stored_lru = lru[lookup_set];
  assign t_forward = t_fill && t_set == lookup_set;
  assign fill_valid = t_forward ? stored_valid | (WAY_COUNT'(1) << t_way) : stored_valid;
  assign fill_lru = t_forward ? lru_touch(stored_lru, t_way) : stored_lru;

  always_comb begin
    victim_valid = &fill_valid;
    victim_way = lru_oldest(fill_lru);
    if (!victim_valid) begin
      for (int way = WAY_COUNT - 1; way >= 0; way--) begin
        if (!fill_valid[way]) begin
          victim_way = 2'(way);
        end
      end
    end
  end

  // Writeback room is held from L for every victim that will be written back.
  assign reserve_victim = (issue_fill && victim_valid) || issue_evict;

  // TAG MACROS
  // A fill writes its queue ID into the victim way; every update reads all four ways.
  always_comb begin
    for (int way = 0; way < WAY_COUNT; way++) begin
      way_ce[way] = issue_credit || issue_enqueue || (issue_fill && victim_way == 2'(way));
      way_we[way] = issue_fill;
    end
  end

  assign way_wdata = TAG_W'(issue_qid);

  sram_tag_64x28 u_way0 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (way_ce[0]),
    .we         (way_we[0]),
    .addr       (issue_set),
    .wdata      (way_wdata),
    .bist_ce    (bist_ce[0]),
    .bist_we    (bist_we[0]),
    .bist_addr  (bist_addr[0]),
    .bist_wdata (bist_wdata[0]),
    .rdata      (way_rdata[0])
  );

  sram_tag_64x28 u_way1 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (way_ce[1]),
    .we         (way_we[1]),
    .addr       (issue_set),
    .wdata      (way_wdata),
    .bist_ce    (bist_ce[1]),
    .bist_we    (bist_we[1]),
    .bist_addr  (bist_addr[1]),
    .bist_wdata (bist_wdata[1]),
    .rdata      (way_rdata[1])
  );

  sram_tag_64x28 u_way2 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (way_ce[2]),
    .we         (way_we[2]),
    .addr       (issue_set),
    .wdata      (way_wdata),
    .bist_ce    (bist_ce[2]),
    .bist_we    (bist_we[2]),
    .bist_addr  (bist_addr[2]),
    .bist_wdata (bist_wdata[2]),
    .rdata      (way_rdata[2])
  );

  sram_tag_64x28 u_way3 (
    .clk        (clk),
    .bist_sel   (bist_sel),
    .ce         (way_ce[3]),
    .we         (way_we[3]),
    .addr       (issue_set),
    .wdata      (way_wdata),
    .bist_ce    (bist_ce[3]),
    .bist_we    (bist_we[3]),
    .bist_addr  (bist_addr[3]),
    .bist_wdata (bist_wdata[3]),
    .rdata      (way_rdata[3])
  );

  assign bist_rdata = way_rdata;

  // T REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_credit <= 1'b0;
      t_enqueue <= 1'b0;
      t_fill <= 1'b0;
      t_evict <= 1'b0;
    end else begin
      t_credit <= issue_credit;
      t_enqueue <= issue_enqueue;
      t_fill <= issue_fill;
      t_evict <= issue_evict;
    end
  end

  always_ff @(posedge clk) begin
    t_qid <= issue_qid;
    t_set <= issue_set;
    t_way <= issue_fill ? victim_way : issue_way;
    t_victim_valid <= issue_evict || victim_valid;
    t_operand <= issue_operand;
  end

  // COMPARE AT T
  // The valid bits are read at T, after the tag read edge, so they agree with the tags read.
  assign t_update = t_credit || t_enqueue;
  assign t_valid = valid[t_set];

  always_comb begin
    for (int way = 0; way < WAY_COUNT; way++) begin
      t_match[way] = t_valid[way] && way_rdata[way][QID_W-1:0] == t_qid;
    end
  end

  assign t_hit = t_update && t_match != '0;
  assign t_hit_way = {t_match[3] || t_match[2], t_match[3] || t_match[1]};

  // STATE READ ADDRESS
  // Way 2p + b of a pair sits at {b, set}; the pair is picked again at D by way bit 1.
  always_comb begin
    if (t_update) begin
      read_enable[0] = t_match[0] || t_match[1];
      read_enable[1] = t_match[2] || t_match[3];
      read_address[0] = {t_match[1], t_set};
      read_address[1] = {t_match[3], t_set};
    end else begin
      read_enable[0] = (t_fill || t_evict) && t_victim_valid && !t_way[1];
      read_enable[1] = (t_fill || t_evict) && t_victim_valid && t_way[1];
      read_address[0] = {t_way[0], t_set};
      read_address[1] = {t_way[0], t_set};
    end
  end

  // D REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_credit <= 1'b0;
      d_enqueue <= 1'b0;
      d_fill <= 1'b0;
      d_evict <= 1'b0;
    end else begin
      d_credit <= t_credit;
      d_enqueue <= t_enqueue;
      d_fill <= t_fill;
      d_evict <= t_evict;
    end
  end

  always_ff @(posedge clk) begin
    d_qid <= t_qid;
    d_set <= t_set;
    d_way <= t_update ? t_hit_way : t_way;
    d_hit <= t_hit;
    d_victim_valid <= t_victim_valid;
    d_operand <= t_operand;
  end

  // VALID BITS AND LRU
  // A hit touches its way at D and a fill at T. When both meet in one set, the hit issued a
  // cycle before the fill, so its touch goes first and the fill's after it. A touch sets its
  // way's bits to constants, so each set's matrix is updated from its own flops and needs no
  // read port beyond the victim's.
  assign d_touch = (d_credit || d_enqueue) && d_hit;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || flush_clear) begin
      for (int set = 0; set < SET_COUNT; set++) begin
        valid[set] <= '0;
        lru[set] <= '0;
      end
    end else begin
      for (int set = 0; set < SET_COUNT; set++) begin
        lru[set] <= lru_touch_if(lru_touch_if(lru[set], d_touch && d_set == SET_W'(set), d_way),
                                 t_fill && t_set == SET_W'(set), t_way);
      end
      if (t_fill) begin
        valid[t_set][t_way] <= 1'b1;
      end
      if (issue_evict) begin
        valid[issue_set][issue_way] <= 1'b0;
      end
    end
  end

  assign lookup_valid = fill_valid;

endmodule
