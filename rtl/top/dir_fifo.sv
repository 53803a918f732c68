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

    // Shift towards the head on a pop
    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic [WIDTH-1:0] next_entry;

      if (index < DEPTH - 1) begin : g_inner
        assign next_entry = entry[index+1];
      end else begin : g_last
        assign next_entry = entry[index];
      end

      always_ff @(posedge clk) begin
        if (CLEAR_DATA && reset)
          entry[index] <= '0;
        else if (push && kept == COUNT_W'(index))
          entry[index] <= push_data;
        else if (pop)
          entry[index] <= next_entry;
      end
    end
  end else begin : g_ring
    localparam int RING = DEPTH - 1;
    localparam int POINTER_W = $clog2(RING);

    logic [WIDTH-1:0] entry [RING];
    logic [WIDTH-1:0] head_entry;
    logic [WIDTH-1:0] ring_head;
    logic [RING-1:0] read_place;
    logic [RING-1:0] write_place;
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
      for (int index = 0; index < RING; index++)
        ring_head = ring_head | (entry[index] & {WIDTH{read_place[index]}});
    end

    // Write every push into the ring, so its enable does not wait for the pop
    always_ff @(posedge clk) begin
      for (int index = 0; index < RING; index++) begin
        if (CLEAR_DATA && reset)
          entry[index] <= '0;
        else if (push && write_place[index])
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

    // Step the places round the ring. A ring of 2^n places counts in binary and wraps by itself;
    // any other keeps its places one-hot, so that no pointer value lies past its end.
    if (RING == 1 << POINTER_W) begin : g_binary
      logic [POINTER_W-1:0] read_pointer;
      logic [POINTER_W-1:0] write_pointer;

      always_ff @(posedge clk) begin
        if (reset) begin
          read_pointer <= '0;
          write_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + POINTER_W'(from_ring);
          write_pointer <= write_pointer + POINTER_W'(ring_keep);
        end
      end

      for (genvar index = 0; index < RING; index++) begin : g_place
        assign read_place[index] = read_pointer == POINTER_W'(index);
        assign write_place[index] = write_pointer == POINTER_W'(index);
      end
    end else begin : g_one_hot
      always_ff @(posedge clk) begin
        if (reset) begin
          read_place <= RING'(1);
          write_place <= RING'(1);
        end else begin
          if (from_ring)
            read_place <= {read_place[RING-2:0], read_place[RING-1]};
          if (ring_keep)
            write_place <= {write_place[RING-2:0], write_place[RING-1]};
        end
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
