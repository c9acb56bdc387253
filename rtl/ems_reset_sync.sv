module ems_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic sync1_n;
  logic sync2_n;
  logic hold1;
  logic hold2;
  logic bypass_n;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync1_n <= 1'b0;
      sync2_n <= 1'b0;
    end else begin
      sync1_n <= 1'b1;
      sync2_n <= sync1_n;
    end
  end

  assign bypass_n = scan_mode ? rst_n : sync2_n;

  // The synchronizer output falls at any point in the cycle. Two plain flops
  // retime it, so that both edges of the functional reset are timed paths.
  always_ff @(posedge clk) begin
    hold1 <= ~bypass_n;
    hold2 <= hold1;
  end

  assign reset = hold2;

endmodule
