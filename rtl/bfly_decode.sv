// Switch settings of the 128-bit butterfly networks for parallel extract and deposit under one mask.
module bfly_decode #(
  parameter int MASK_W = 128,           // low mask bits that can be set; the ones above are zero
  parameter int BLOCK_W = 4,            // size of the blocks whose counts are registered with the mask
  parameter bit PREFIX_REGISTER = 1'b0  // register between the prefix counts and the switch settings
) (
  input  logic              clk,
  input  logic [MASK_W-1:0] mask,
  output logic [6:0][63:0]  swap
);

  // Heap nodes FIRST_BLOCK to 2 * FIRST_BLOCK - 1 are the registered blocks.
  localparam int FIRST_BLOCK = 128 / BLOCK_W;
  localparam int BLOCK_COUNT = (MASK_W + BLOCK_W - 1) / BLOCK_W;
  localparam int TOTAL_W = $clog2(BLOCK_W + 1);

  logic [MASK_W-1:0]              mask_q;
  logic [BLOCK_W*BLOCK_COUNT-1:0] mask_padded;
  logic [TOTAL_W-1:0]             block_total [BLOCK_COUNT];
  logic [TOTAL_W-1:0]             block_total_q [BLOCK_COUNT];
  logic [127:0]                   mask_line;
  logic [6:0]                     count [2:255];

  // BLOCK COUNTS
  // The mask is registered with the counts of its blocks, so the prefix counts after the register
  // start a few adder levels up the tree. The switch settings follow the mask by one cycle, or by
  // two with the prefix register.
  assign mask_padded = (BLOCK_W*BLOCK_COUNT)'(mask);

  for (genvar block = 0; block < BLOCK_COUNT; block++) begin : g_block_total
    always_comb begin
      block_total[block] = '0;
      for (int bit_index = 0; bit_index < BLOCK_W; bit_index++) begin
        block_total[block] = block_total[block] + TOTAL_W'(mask_padded[block * BLOCK_W + bit_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_q <= mask;
    block_total_q <= block_total;
  end

  // POPULATION COUNT TREE
  // Nodes are numbered as a heap. Node n covers an aligned block of 2**(7 - floor(log2 n)) mask
  // bits, node 2n is its lower half and node 2n + 1 its upper half, so nodes 128 to 255 are the
  // single mask bits. Below the registered blocks the counts come from the registered mask and
  // serve only the prefix counts of the small blocks.
  assign mask_line = 128'(mask_q);

  for (genvar position = 0; position < 128; position++) begin : g_leaf
    assign count[128 + position] = {6'd0, mask_line[position]};
  end

  for (genvar node = 2; node < 128; node++) begin : g_count
    localparam int WIDTH = 9 - $clog2(node + 1);

    if (node >= FIRST_BLOCK && node < 2 * FIRST_BLOCK) begin : g_registered
      if (node - FIRST_BLOCK < BLOCK_COUNT) begin : g_used
        assign count[node] = 7'(block_total_q[node - FIRST_BLOCK]);
      end else begin : g_zero
        assign count[node] = '0;
      end
    end else begin : g_sum
      logic [WIDTH-1:0] total;

      assign total = WIDTH'(count[2 * node][WIDTH-2:0]) + WIDTH'(count[2 * node + 1][WIDTH-2:0]);
      assign count[node] = 7'(total);
    end
  end

  // MIDPOINT PREFIX COUNTS AND SWITCH SETTINGS
  // The ones below the midpoint of a block, modulo the block size, set the switches of that block
  // in the stage of half its size, as in the decoder of "Fast Bit Gather, Bit Scatter and Bit
  // Permutation Instructions for Commodity Microprocessors" (Hilewitz and Lee). A switch crosses
  // when its index reaches the prefix modulo the half block, inverted when the prefix has its
  // half-block bit set.
  for (genvar node = 1; node < 128; node++) begin : g_block
    localparam int STAGE = 7 - $clog2(node + 1);
    localparam int BLOCK = node - (1 << (6 - STAGE));

    logic [STAGE:0] prefix;
    logic [STAGE:0] prefix_q;

    always_comb begin
      prefix = count[2 * node][STAGE:0];
      for (int ancestor = node; ancestor > 1; ancestor = ancestor / 2) begin
        if (ancestor % 2 == 1) begin
          prefix = prefix + count[ancestor - 1][STAGE:0];
        end
      end
    end

    if (PREFIX_REGISTER) begin : g_register
      always_ff @(posedge clk) begin
        prefix_q <= prefix;
      end
    end else begin : g_direct
      assign prefix_q = prefix;
    end

    if (STAGE == 0) begin : g_single
      assign swap[0][BLOCK] = ~prefix_q[0];
    end else begin : g_range
      for (genvar index = 0; index < (1 << STAGE); index++) begin : g_pair
        assign swap[STAGE][BLOCK * (1 << STAGE) + index] = prefix_q[STAGE] ^ (index >= prefix_q[STAGE-1:0]);
      end
    end
  end

endmodule
