// Model of the 128x64 single-port SRAM

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input logic [6:0] addr_in,
  input logic we_in,
  input logic [63:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [63:0] mem [0:127];

  // Apply an armed flip, then the access
  always @(posedge clk) begin
    if (dir_mem_fault_pkg::armed && dir_mem_fault_pkg::path_matches($sformatf("%m"))) begin
      mem[dir_mem_fault_pkg::address[6:0]] = mem[dir_mem_fault_pkg::address[6:0]] ^ dir_mem_fault_pkg::flip_mask;
      dir_mem_fault_pkg::armed = 1'b0;
    end
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
