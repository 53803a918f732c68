// Directory clear after reset

module dir_slice_clear
  import dir_pkg::*;
(
  input logic clk,
  input logic rst_n,
  output logic clear,
  output logic [SET_W-1:0] clear_set,
  output logic clear_done
);

  assign clear = !clear_done;

  // Write one set of every macro per cycle, then report done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_set <= '0;
      clear_done <= 1'b0;
    end else if (clear) begin
      clear_set <= clear_set + SET_W'(1);
      clear_done <= clear_set == SET_W'(SETS - 1);
    end
  end

endmodule
