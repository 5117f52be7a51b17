// Index of the lowest set bit, found by a tree of two-input stages.
module find_first_set #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int INDEX_W = $clog2(WIDTH);

  // Level l holds WIDTH >> l nodes; the rest of each row is tied off.
  logic [INDEX_W:0][WIDTH-1:0]              node_found;
  logic [INDEX_W:0][WIDTH-1:0][INDEX_W-1:0] node_index;

  assign node_found[0] = request;
  assign node_index[0] = '0;

  for (genvar level = 0; level < INDEX_W; level++) begin : g_level
    for (genvar node = 0; node < WIDTH; node++) begin : g_node
      if (node < (WIDTH >> (level + 1))) begin : g_join
        assign node_found[level+1][node] = node_found[level][2*node] | node_found[level][2*node+1];
        assign node_index[level+1][node] = node_found[level][2*node]
                                         ? node_index[level][2*node]
                                         : node_index[level][2*node+1] | INDEX_W'(1 << level);
      end else begin : g_unused
        assign node_found[level+1][node] = 1'b0;
        assign node_index[level+1][node] = '0;
      end
    end
  end

  assign found = node_found[INDEX_W][0];
  assign index = node_index[INDEX_W][0];

endmodule
