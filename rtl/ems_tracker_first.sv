module ems_tracker_first #(
  parameter int WIDTH = 32,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int SIZE = 1 << LEVELS;

  // binary tree, the lower half wins
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = SIZE >> level;

    logic [NODES-1:0]   node_found;
    logic [INDEX_W-1:0] node_index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0 && node < WIDTH) begin : g_leaf
        assign node_found[node] = request[node];
        assign node_index[node] = INDEX_W'(node);
      end else if (level == 0) begin : g_pad
        assign node_found[node] = 1'b0;
        assign node_index[node] = '0;
      end else begin : g_pair
        assign node_found[node] = g_level[level-1].node_found[2*node] | g_level[level-1].node_found[2*node+1];
        assign node_index[node] = g_level[level-1].node_found[2*node] ? g_level[level-1].node_index[2*node]
                                                                      : g_level[level-1].node_index[2*node+1];
      end
    end
  end

  assign found = g_level[LEVELS].node_found[0];
  assign index = g_level[LEVELS].node_index[0];

endmodule
