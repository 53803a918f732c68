// Output clamp of a switched slice

module dir_clamp #(
  parameter int WIDTH = 1
) (
  input logic open,
  input logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Keep one kit AND2 a bit, so synthesis can neither merge nor move the clamp
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .A(in[bit_index]),
      .B(open),
      .Y(out[bit_index])
    );
  end

endmodule
