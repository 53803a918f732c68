// Output FIFO with a registered head

module dir_slice_fifo #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 4,
  parameter int COUNT_W = 3
) (
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic ready,
  output logic valid,
  output logic [WIDTH-1:0] data,
  output logic [COUNT_W-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] slots;
  logic [DEPTH-1:0][WIDTH-1:0] shifted;
  logic [COUNT_W-1:0] fill;
  logic [COUNT_W-1:0] fill_next;
  logic [COUNT_W-1:0] write_position;
  logic pop;

  assign data = slots[0];
  assign count = fill;
  assign pop = valid && ready;
  assign write_position = fill - COUNT_W'(pop);
  assign fill_next = write_position + COUNT_W'(push);

  // Each slot's successor, zero behind the last
  assign shifted = slots >> WIDTH;

  // Shift toward the head on a pop. The free slot behind the last word takes the input in every cycle,
  // so that the late push signal reaches only the count, and the port's ready only the last select.
  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (COUNT_W'(position) == write_position)
        slots[position] <= push_data;
      else if (pop)
        slots[position] <= shifted[position];
    end
  end

  // Count the words
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= '0;
    else
      fill <= fill_next;
  end

  // Drive the port's valid from a register of its own, low from the first edge of a reset
  always_ff @(posedge clk) begin
    valid <= port_rst_n && rst_n && fill_next != '0;
  end

  // Never push into a full FIFO
  always_ff @(posedge clk) begin
    if (rst_n && push)
      assert (write_position < COUNT_W'(DEPTH));
  end

endmodule
