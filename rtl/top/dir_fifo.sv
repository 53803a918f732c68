// Register queue

module dir_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit CLEAR_DATA = 1'b0,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input logic clk,
  input logic reset,
  input logic push,
  input logic [WIDTH-1:0] push_data,
  input logic pop,
  output logic [WIDTH-1:0] head,
  output logic [COUNT_W-1:0] count
);

  // Count the entries
  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
  end

  if (DEPTH <= 2) begin : g_shift
    logic [WIDTH-1:0] entry [DEPTH];
    logic [COUNT_W-1:0] kept;

    // Keep the oldest entry in a fixed register, so it can drive a port
    assign kept = count - COUNT_W'(pop);
    assign head = entry[0];

    always_ff @(posedge clk) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (CLEAR_DATA && reset)
          entry[index] <= '0;
        else if (push && kept == COUNT_W'(index))
          entry[index] <= push_data;
        else if (pop && index < DEPTH - 1)
          entry[index] <= entry[(index + 1) % DEPTH];
      end
    end
  end else begin : g_ring
    localparam int RING = DEPTH - 1;
    localparam int POINTER_W = $clog2(RING);

    logic [WIDTH-1:0] entry [RING];
    logic [WIDTH-1:0] head_entry;
    logic [WIDTH-1:0] ring_head;
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;
    logic to_head;
    logic from_ring;
    logic ring_keep;

    // Keep the oldest entry in a register and the rest in a ring
    assign head = head_entry;
    assign to_head = push && (count == '0 || (count == COUNT_W'(1) && pop));
    assign from_ring = pop && count > COUNT_W'(1);
    assign ring_keep = push && !to_head;

    always_comb begin
      ring_head = '0;
      for (int index = 0; index < RING; index++) begin
        if (read_pointer == POINTER_W'(index))
          ring_head = entry[index];
      end
    end

    // Write every push into the ring, so its enable does not wait for the pop
    always_ff @(posedge clk) begin
      for (int index = 0; index < RING; index++) begin
        if (CLEAR_DATA && reset)
          entry[index] <= '0;
        else if (push && write_pointer == POINTER_W'(index))
          entry[index] <= push_data;
      end
    end

    always_ff @(posedge clk) begin
      if (CLEAR_DATA && reset)
        head_entry <= '0;
      else if (from_ring)
        head_entry <= ring_head;
      else if (to_head)
        head_entry <= push_data;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer <= '0;
        write_pointer <= '0;
      end else begin
        if (from_ring)
          read_pointer <= (read_pointer == POINTER_W'(RING - 1)) ? '0 : read_pointer + POINTER_W'(1);
        if (ring_keep)
          write_pointer <= (write_pointer == POINTER_W'(RING - 1)) ? '0 : write_pointer + POINTER_W'(1);
      end
    end
  end

  // Check that callers never overfill or overdraw the queue
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pop && count == '0));
      assert (!(push && !pop && count == COUNT_W'(DEPTH)));
    end
  end

endmodule
