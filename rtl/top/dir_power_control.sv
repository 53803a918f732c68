// Slice power sequence and clamp control

module dir_power_control
  import dir_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic rail_on,
  input logic isolate,
  input logic power_good,
  input logic [SLICES-1:0] clear_done,

  output logic slice_reset_n,
  output logic status_open,
  output logic traffic_open,
  output logic power_fail
);

  localparam int SETTLE_CYCLES = 16;

  typedef enum logic [2:0] {
    STATE_OFF,
    STATE_SETTLE,
    STATE_CLEAR,
    STATE_ON,
    STATE_DOWN
  } power_state_t;

  power_state_t state;
  power_state_t state_next;
  logic [4:0] settle_count;

  // Step through the power-up and power-down sequences
  always_comb begin
    state_next = state;
    case (state)
      STATE_OFF: begin
        if (rail_on && power_good)
          state_next = STATE_SETTLE;
      end
      STATE_SETTLE: begin
        if (!rail_on || !power_good)
          state_next = STATE_OFF;
        else if (settle_count == 5'(SETTLE_CYCLES - 1))
          state_next = STATE_CLEAR;
      end
      STATE_CLEAR: begin
        if (!rail_on || !power_good)
          state_next = STATE_OFF;
        else if (!isolate && &clear_done)
          state_next = STATE_ON;
      end
      STATE_ON: begin
        if (isolate || !power_good)
          state_next = STATE_DOWN;
      end
      STATE_DOWN: begin
        if (!rail_on)
          state_next = STATE_OFF;
      end
      default: state_next = STATE_OFF;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= STATE_OFF;
    else
      state <= state_next;
  end

  // Count the cycles of reset after power-good
  always_ff @(posedge clk) begin
    if (reset || state != STATE_SETTLE)
      settle_count <= '0;
    else
      settle_count <= settle_count + 5'd1;
  end

  // Drive reset and clamps from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_reset_n <= 1'b0;
      status_open <= 1'b0;
      traffic_open <= 1'b0;
      power_fail <= 1'b0;
    end else begin
      slice_reset_n <= state_next == STATE_CLEAR || state_next == STATE_ON;
      status_open <= state_next == STATE_CLEAR || state_next == STATE_ON;
      traffic_open <= state_next == STATE_ON;
      power_fail <= state == STATE_ON && !power_good;
    end
  end

endmodule
