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
  output logic power_fail,
  output logic [LIFE_W-1:0] slice_life
);

  localparam int HOLD_CYCLES = 16;

  typedef enum logic [1:0] {
    STATE_OFF,
    STATE_HOLD,
    STATE_CLEAR,
    STATE_ON
  } power_state_t;

  logic rail_request;
  logic isolate_request;
  power_state_t state;
  power_state_t state_next;
  logic [3:0] hold_count;
  logic fail_now;
  logic fail_first;

  // Register PWR_CTRL on the core clock before the sequence logic
  always_ff @(posedge clk) begin
    if (reset) begin
      rail_request <= 1'b0;
      isolate_request <= 1'b1;
    end else begin
      rail_request <= rail_on;
      isolate_request <= isolate;
    end
  end

  // Step through the power-up sequence; iso or a power-good loss ends it
  always_comb begin
    state_next = state;
    case (state)
      STATE_OFF: begin
        if (rail_request && power_good)
          state_next = STATE_HOLD;
      end
      STATE_HOLD: begin
        if (!rail_request || !power_good)
          state_next = STATE_OFF;
        else if (hold_count == 4'(HOLD_CYCLES - 1))
          state_next = STATE_CLEAR;
      end
      STATE_CLEAR: begin
        if (!rail_request || !power_good)
          state_next = STATE_OFF;
        else if (!isolate_request && &clear_done)
          state_next = STATE_ON;
      end
      STATE_ON: begin
        if (isolate_request || !power_good)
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
    if (reset || state != STATE_HOLD)
      hold_count <= '0;
    else
      hold_count <= hold_count + 4'd1;
  end

  // Drive reset and clamps from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_reset_n <= 1'b0;
      status_open <= 1'b0;
      traffic_open <= 1'b0;
    end else begin
      slice_reset_n <= state_next == STATE_CLEAR || state_next == STATE_ON;
      status_open <= state_next == STATE_CLEAR || state_next == STATE_ON;
      traffic_open <= state_next == STATE_ON;
    end
  end

  // Count each release of the slice reset, so that a BI tag tells the slices' lives apart
  always_ff @(posedge clk) begin
    if (reset)
      slice_life <= '0;
    else if (!slice_reset_n && (state_next == STATE_CLEAR || state_next == STATE_ON))
      slice_life <= slice_life + LIFE_W'(1);
  end

  // Hold a power failure for two cycles, so that exactly one clk_cfg edge sees it and sets iso
  assign fail_now = state == STATE_ON && !power_good;

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_first <= 1'b0;
      power_fail <= 1'b0;
    end else begin
      fail_first <= fail_now;
      power_fail <= fail_now || fail_first;
    end
  end

endmodule
