module ems_reg_counter #(
  parameter bit SATURATE = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] value
);

  logic [32:0] sum;

  assign sum = {1'b0, value} + {31'd0, increment};

  // a clear wins over a count in the same cycle
  always_ff @(posedge clk) begin
    if (reset | clear)
      value <= '0;
    else if (SATURATE & sum[32])
      value <= '1;
    else
      value <= sum[31:0];
  end

endmodule
