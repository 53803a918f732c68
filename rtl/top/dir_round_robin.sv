// Round-robin arbiter

module dir_round_robin #(
  parameter int COUNT = 4
) (
  input logic clk,
  input logic reset,
  input logic [COUNT-1:0] request,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] after_last;
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] masked_grant;
  logic [COUNT-1:0] plain_grant;

  // Pick the first request after the last grant, else the first one
  assign masked = request & after_last;
  assign masked_grant = masked & (~masked + COUNT'(1));
  assign plain_grant = request & (~request + COUNT'(1));
  assign grant = (|masked) ? masked_grant : plain_grant;

  // Move priority past the requester just granted
  always_ff @(posedge clk) begin
    if (reset)
      after_last <= '0;
    else if (|grant)
      after_last <= ~((grant << 1) - COUNT'(1));
  end

endmodule
