module write_phase (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] push_count,
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic [7:0] c,
  output logic [7:0] y
);
  logic [1:0] write_phase;

  always_comb begin
    case (write_phase)
      2'd1: y = a;
      2'd2: y = b;
      default: y = c;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      write_phase <= 2'd0;
    else
      case ({write_phase, push_count})
        4'b00_01, 4'b01_00, 4'b10_10, 4'b01_11: write_phase <= 2'd1;
        4'b00_10, 4'b01_01, 4'b10_00, 4'b10_11: write_phase <= 2'd2;
        default: write_phase <= 2'd0;
      endcase
  end
endmodule
