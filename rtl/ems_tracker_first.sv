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
  logic [SIZE-1:0]    level_found [LEVELS+1];
  logic [INDEX_W-1:0] level_index [LEVELS+1][SIZE];

  always_comb begin
    for (int leaf = 0; leaf < SIZE; leaf++) begin
      level_found[0][leaf] = (leaf < WIDTH) ? request[leaf] : 1'b0;
      level_index[0][leaf] = INDEX_W'(leaf);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < SIZE; node++) begin
        if (node < (SIZE >> level)) begin
          level_found[level][node] = level_found[level-1][2*node] | level_found[level-1][2*node+1];
          level_index[level][node] = level_found[level-1][2*node] ? level_index[level-1][2*node]
                                                                  : level_index[level-1][2*node+1];
        end else begin
          level_found[level][node] = 1'b0;
          level_index[level][node] = '0;
        end
      end
    end
  end

  assign found = level_found[LEVELS][0];
  assign index = level_index[LEVELS][0];

endmodule
