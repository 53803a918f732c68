// Slice ports of the clamp structure cases

module dir_slice (
  input logic clk_core,
  input logic req_valid,
  output logic req_ready,
  output logic rsp_valid,
  output logic [1:0] rsp_data,
  output logic idle,
  output logic [1:0] ecc_location
);

endmodule
