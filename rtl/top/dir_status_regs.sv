// Interrupt status and ECC logs on the core clock

module dir_status_regs
  import dir_pkg::*;
(
  input logic clk,
  input logic reset,

  input logic [SLICES-1:0] ecc_corrected,
  input logic [SLICES-1:0] ecc_uncorrected,
  input logic [SLICES-1:0][10:0] ecc_location,
  input logic power_fail,

  input logic write_pulse,
  input logic [4:0] irq_clear,
  input logic [SLICES-1:0] count_clear,

  output logic [4:0] irq_status,
  output logic [SLICES-1:0] log_valid,
  output logic [SLICES-1:0][10:0] log_location,
  output logic [SLICES-1:0][15:0] corrected_count
);

  logic write_held;
  logic [4:0] irq_clear_held;
  logic [SLICES-1:0] count_clear_held;
  logic write_seen;
  logic write_apply;
  logic [4:0] event_bits;
  logic [4:0] clear_bits;

  // Register the clearing write before its wide logic
  always_ff @(posedge clk) begin
    if (reset)
      write_held <= 1'b0;
    else
      write_held <= write_pulse;
  end

  always_ff @(posedge clk) begin
    irq_clear_held <= irq_clear;
    count_clear_held <= count_clear;
  end

  // Apply the write once, in the second core cycle that holds it
  // That is the first core cycle after BVALID rises, since the register block offers the write one
  // clk_cfg cycle before it.
  always_ff @(posedge clk) begin
    if (reset)
      write_seen <= 1'b0;
    else
      write_seen <= write_held;
  end

  assign write_apply = write_held && write_seen;
  assign event_bits = {power_fail, ecc_uncorrected};
  assign clear_bits = write_apply ? irq_clear_held : 5'd0;

  // Set on an event, clear on a write of one; the event wins
  always_ff @(posedge clk) begin
    if (reset)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~clear_bits) | event_bits;
  end

  // Log the first uncorrected error since the status bit was cleared
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_log
    logic open_log;

    assign open_log = !irq_status[slice] || clear_bits[slice];

    always_ff @(posedge clk) begin
      if (reset) begin
        log_valid[slice] <= 1'b0;
        log_location[slice] <= '0;
      end else if (ecc_uncorrected[slice] && open_log) begin
        log_valid[slice] <= 1'b1;
        log_location[slice] <= ecc_location[slice];
      end else if (clear_bits[slice]) begin
        log_valid[slice] <= 1'b0;
        log_location[slice] <= '0;
      end
    end

    // Count corrected errors, saturating; a write restarts the count
    always_ff @(posedge clk) begin
      if (reset)
        corrected_count[slice] <= '0;
      else if (write_apply && count_clear_held[slice])
        corrected_count[slice] <= 16'(ecc_corrected[slice]);
      else if (ecc_corrected[slice] && corrected_count[slice] != 16'hffff)
        corrected_count[slice] <= corrected_count[slice] + 16'd1;
    end
  end

endmodule
