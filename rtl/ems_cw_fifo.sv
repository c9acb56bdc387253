module ems_cw_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16,
  localparam int POINTER_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] second_pointer;

  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      second_pointer <= POINTER_W'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= second_pointer;
        second_pointer <= advance(second_pointer);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // The head is kept in a register of its own, loaded from the second item
  // on a pop, so that the queue's select ends at a register and not in the
  // logic that reads the head.
  always_ff @(posedge clk) begin
    if (push & ((count == '0) | ((count == COUNT_W'(1)) & pop))) begin
      head <= push_data;
    end else if (pop) begin
      head <= storage[second_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      overflow : assert (~push | pop | (count != COUNT_W'(DEPTH)));
      underflow : assert (~pop | (count != '0));
      head_kept : assert ((count == '0) | (head == storage[read_pointer]));
    end
  end

endmodule
