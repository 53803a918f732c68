// Output FIFO with a registered head

module dir_slice_fifo #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 4,
  parameter int COUNT_W = 3
) (
  input logic clk,
  input logic rst_n,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic ready,
  output logic valid,
  output logic [WIDTH-1:0] data,
  output logic [COUNT_W-1:0] count,
  output logic pop
);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [COUNT_W-1:0] fill;
  logic [COUNT_W-1:0] fill_next;
  logic [COUNT_W-1:0] write_position;

  assign data = slots[0];
  assign count = fill;
  assign pop = valid && ready;
  assign write_position = fill - COUNT_W'(pop);
  assign fill_next = write_position + COUNT_W'(push);

  // Shift toward the head on a pop. The free slot behind the last word takes the input in every cycle,
  // so that the late push signal reaches only the count, and the port's ready only the last select.
  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (pop) begin
        if (COUNT_W'(position + 1) == fill)
          slots[position] <= push_data;
        else if (position < DEPTH - 1)
          slots[position] <= slots[position+1];
      end else if (COUNT_W'(position) == fill) begin
        slots[position] <= push_data;
      end
    end
  end

  // Count the words, with the port's valid in a register of its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      valid <= 1'b0;
    end else begin
      fill <= fill_next;
      valid <= fill_next != '0;
    end
  end

  // Never push into a full FIFO
  always_ff @(posedge clk) begin
    if (rst_n && push)
      assert (fill - COUNT_W'(pop) < COUNT_W'(DEPTH));
  end

endmodule
