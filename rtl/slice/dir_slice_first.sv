// Find-first one-hot select

module dir_slice_first #(
  parameter int WIDTH = 16,
  parameter int INDEX_W = 4
) (
  input logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [INDEX_W-1:0] index,
  output logic any
);

  logic seen;

  // Grant the lowest request
  always_comb begin
    seen = 1'b0;
    for (int position = 0; position < WIDTH; position++) begin
      grant[position] = request[position] && !seen;
      seen = seen || request[position];
    end
  end

  assign any = |request;

  // Encode the grant
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++)
      index = index | ({INDEX_W{grant[position]}} & INDEX_W'(position));
  end

endmodule
