// Directory write queue of one bank

module dir_slice_write_queue
  import dir_pkg::*;
  import dir_lookup_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic push,
  input word_write_t push_write,
  input logic pop,
  output logic [WRITE_QUEUE_DEPTH-1:0] valid,
  output word_write_t [WRITE_QUEUE_DEPTH-1:0] slots,
  output logic [2:0] count
);

  localparam int DEPTH = WRITE_QUEUE_DEPTH;

  logic [2:0] fill;
  logic [2:0] write_position;
  word_write_t [DEPTH-1:0] shifted;

  assign count = fill;
  assign write_position = fill - 3'(pop);

  // Mark the filled slots
  always_comb begin
    for (int position = 0; position < DEPTH; position++)
      valid[position] = 3'(position) < fill;
  end

  // Each slot's successor, zero behind the last
  assign shifted = slots >> $bits(word_write_t);

  // Shift toward the head on a pop; the free slot behind the last word takes the input in every cycle
  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (3'(position) == write_position)
        slots[position] <= push_write;
      else if (pop)
        slots[position] <= shifted[position];
    end
  end

  // Count the words
  always_ff @(posedge clk) begin
    if (!rst_n)
      fill <= '0;
    else
      fill <= fill + 3'(push) - 3'(pop);
  end

  // Admission keeps room for every push
  always_ff @(posedge clk) begin
    if (rst_n && push)
      assert (write_position < 3'(DEPTH));
  end

endmodule
