module ems_tracker_count #(
  parameter int WIDTH = 32,
  parameter int COUNT_W = 6
) (
  input  logic [WIDTH-1:0]   bits,
  output logic [COUNT_W-1:0] count
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int SIZE = 1 << LEVELS;

  // adder tree
  logic [COUNT_W-1:0] level_sum [LEVELS+1][SIZE];

  always_comb begin
    for (int leaf = 0; leaf < SIZE; leaf++)
      level_sum[0][leaf] = (leaf < WIDTH) ? COUNT_W'(bits[leaf]) : '0;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < SIZE; node++) begin
        if (node < (SIZE >> level))
          level_sum[level][node] = level_sum[level-1][2*node] + level_sum[level-1][2*node+1];
        else
          level_sum[level][node] = '0;
      end
    end
  end

  assign count = level_sum[LEVELS][0];

endmodule
