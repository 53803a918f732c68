// Directory clear after reset

module dir_slice_clear
  import dir_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  output logic clear,
  output logic [SET_W-1:0] clear_set,
  output logic clear_done
);

  // Write no macro while in reset
  assign clear = rst_n && !clear_done;

  // Step through the sets
  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_set <= '0;
    else if (!clear_done)
      clear_set <= clear_set + SET_W'(1);
  end

  // Report done after the last set; the port's reset lowers it at the first edge
  always_ff @(posedge clk) begin
    clear_done <= port_rst_n && rst_n && (clear_done || clear_set == SET_W'(SETS - 1));
  end

endmodule
