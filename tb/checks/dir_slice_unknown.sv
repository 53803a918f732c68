// Slice with unknown outputs

module dir_slice (
  input logic clk_core,
  input logic rst_n,
  input logic [1:0] slice_id,

  input logic req_valid,
  output logic req_ready,
  input logic [62:0] req_data,
  input logic rwd_valid,
  output logic rwd_ready,
  input logic [62:0] rwd_data,

  output logic rsp_valid,
  input logic rsp_ready,
  output logic [19:0] rsp_data,
  output logic bisnp_valid,
  input logic bisnp_ready,
  output logic [53:0] bisnp_data,
  input logic birsp_valid,
  output logic birsp_ready,
  input logic [8:0] birsp_data,
  output logic mem_req_valid,
  input logic mem_req_ready,
  output logic [63:0] mem_req_data,

  output logic clear_done,
  output logic idle,
  output logic ecc_corrected,
  output logic ecc_uncorrected,
  output logic [10:0] ecc_location,

  input logic scan_en,
  input logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Drive every output unknown, as an unpowered slice does
  assign req_ready = 1'bx;
  assign rwd_ready = 1'bx;
  assign rsp_valid = 1'bx;
  assign rsp_data = 'x;
  assign bisnp_valid = 1'bx;
  assign bisnp_data = 'x;
  assign birsp_ready = 1'bx;
  assign mem_req_valid = 1'bx;
  assign mem_req_data = 'x;
  assign clear_done = 1'bx;
  assign idle = 1'bx;
  assign ecc_corrected = 1'bx;
  assign ecc_uncorrected = 1'bx;
  assign ecc_location = 'x;
  assign scan_out = 'x;

endmodule
