module ems_cw_find_first #(
  parameter int WIDTH = 256,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  // balanced binary tree, node n has children 2n and 2n+1
  logic [2*WIDTH-1:1] node_found;
  logic [INDEX_W-1:0] node_index [1:2*WIDTH-1];

  for (genvar leaf = 0; leaf < WIDTH; leaf++) begin : g_leaf
    assign node_found[WIDTH + leaf] = bits[leaf];
    assign node_index[WIDTH + leaf] = '0;
  end

  for (genvar level = 1; level <= INDEX_W; level++) begin : g_level
    for (genvar node = WIDTH >> level; node < WIDTH >> (level - 1); node++) begin : g_node
      assign node_found[node] = node_found[2*node] | node_found[2*node+1];
      assign node_index[node] = node_found[2*node] ? node_index[2*node]
                                                   : node_index[2*node+1] | INDEX_W'(1 << (level - 1));
    end
  end

  assign found = node_found[1];
  assign index = node_index[1];

endmodule
