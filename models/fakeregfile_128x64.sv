// Model of the 128x64 register file, one read and one write port

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input logic [6:0] raddr_in,
  input logic [6:0] waddr_in,
  input logic [63:0] wdata_in,
  input logic [63:0] wmask_in,
  input logic wen_in,
  input logic ren_in,
  input logic rclk,
  input logic wclk
);

  logic [63:0] mem [0:127];

  // Read the old word when both ports name one address
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // Apply an armed flip, then the masked write
  always @(posedge wclk) begin
    if (dir_mem_fault_pkg::armed && dir_mem_fault_pkg::path_matches($sformatf("%m"))) begin
      mem[dir_mem_fault_pkg::address[6:0]] = mem[dir_mem_fault_pkg::address[6:0]] ^ dir_mem_fault_pkg::flip_mask;
      dir_mem_fault_pkg::armed = 1'b0;
    end
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
