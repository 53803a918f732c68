// Head response and BISnp output

module dir_head_egress
  import dir_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic [LIFE_W-1:0] slice_life,

  input logic [SLICES-1:0] rsp_queue_valid,
  input logic [SLICES-1:0] rsp_queue_urgent,
  input logic [SLICES-1:0][17:0] rsp_queue_data,
  output logic [SLICES-1:0] rsp_queue_pop,
  input logic [SLICES-1:0] answer_valid,
  input logic [SLICES-1:0][17:0] answer_data,
  output logic [SLICES-1:0] answer_pop,
  input logic [SLICES-1:0] bisnp_queue_valid,
  input logic [SLICES-1:0][53:0] bisnp_queue_data,
  output logic [SLICES-1:0] bisnp_queue_pop,

  output logic rsp_valid,
  input logic rsp_ready,
  output logic [63:0] rsp_data,
  output logic bisnp_valid,
  input logic bisnp_ready,
  output logic [63:0] bisnp_data
);

  localparam int PORT_DEPTH = 2;

  // Response sources: slice queues at s, the top's own answers at 4+c
  logic urgent_turn;
  logic urgent_first;
  logic [2*SLICES-1:0] rsp_request;
  logic [2*SLICES-1:0] plain_grant;
  logic [SLICES-1:0] urgent_request;
  logic [SLICES-1:0] urgent_grant;
  logic [2*SLICES-1:0] rsp_grant;
  logic [19:0] rsp_pick;
  logic [1:0] rsp_count;
  logic [19:0] rsp_port;
  logic rsp_room;

  logic [SLICES-1:0] bisnp_request;
  logic [SLICES-1:0] bisnp_grant;
  logic [LIFE_W+53:0] bisnp_pick;
  logic [1:0] bisnp_count;
  logic [LIFE_W+53:0] bisnp_port;
  logic bisnp_room;

  assign rsp_room = rsp_count < 2'(PORT_DEPTH);
  assign bisnp_room = bisnp_count < 2'(PORT_DEPTH);

  // Serve nearly full slice queues first in every other cycle, so that no slice stops for a full
  // queue while its other queues drain. The plain round robin of the other cycles bounds every wait.
  always_ff @(posedge clk) begin
    if (reset)
      urgent_turn <= 1'b0;
    else
      urgent_turn <= !urgent_turn;
  end

  assign urgent_first = urgent_turn && rsp_room && |rsp_queue_urgent;
  assign urgent_request = rsp_queue_urgent & {SLICES{urgent_first}};

  dir_round_robin #(
    .COUNT(SLICES)
  ) u_urgent_arbiter (
    .clk(clk),
    .reset(reset),
    .request(urgent_request),
    .grant(urgent_grant)
  );

  // Arbitrate all sources round robin while the port queue has room
  assign rsp_request = urgent_first ? '0 : {answer_valid & {SLICES{rsp_room}}, rsp_queue_valid & {SLICES{rsp_room}}};

  dir_round_robin #(
    .COUNT(2 * SLICES)
  ) u_rsp_arbiter (
    .clk(clk),
    .reset(reset),
    .request(rsp_request),
    .grant(plain_grant)
  );

  assign rsp_grant = plain_grant | {{SLICES{1'b0}}, urgent_grant};

  assign rsp_queue_pop = rsp_grant[SLICES-1:0];
  assign answer_pop = rsp_grant[2*SLICES-1:SLICES];

  // Add the answering slice to the flit
  always_comb begin
    rsp_pick = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (rsp_grant[slice])
        rsp_pick = {2'(slice), rsp_queue_data[slice]};
      if (rsp_grant[SLICES+slice])
        rsp_pick = {2'(slice), answer_data[slice]};
    end
  end

  dir_fifo #(
    .WIDTH(20),
    .DEPTH(PORT_DEPTH),
    .CLEAR_DATA(1'b1)
  ) u_rsp_port (
    .clk(clk),
    .reset(reset),
    .push(|rsp_grant),
    .push_data(rsp_pick),
    .pop(rsp_valid && rsp_ready),
    .head(rsp_port),
    .count(rsp_count)
  );

  assign rsp_valid = rsp_count != '0;
  assign rsp_data = {44'd0, rsp_port};

  // Arbitrate BISnp from the slices
  assign bisnp_request = bisnp_queue_valid & {SLICES{bisnp_room}};

  dir_round_robin #(
    .COUNT(SLICES)
  ) u_bisnp_arbiter (
    .clk(clk),
    .reset(reset),
    .request(bisnp_request),
    .grant(bisnp_grant)
  );

  assign bisnp_queue_pop = bisnp_grant;

  // Keep line, slices' life, slice, entry and host behind the head
  always_comb begin
    bisnp_pick = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (bisnp_grant[slice])
        bisnp_pick = {bisnp_queue_data[slice][53:9], slice_life, 2'(slice), bisnp_queue_data[slice][8:4], bisnp_queue_data[slice][1:0]};
    end
  end

  dir_fifo #(
    .WIDTH(LIFE_W + 54),
    .DEPTH(PORT_DEPTH),
    .CLEAR_DATA(1'b1)
  ) u_bisnp_port (
    .clk(clk),
    .reset(reset),
    .push(|bisnp_grant),
    .push_data(bisnp_pick),
    .pop(bisnp_valid && bisnp_ready),
    .head(bisnp_port),
    .count(bisnp_count)
  );

  // Build the flit with BI tag {life, slice, entry}
  assign bisnp_valid = bisnp_count != '0;
  assign bisnp_data = {1'b0, bisnp_port[LIFE_W+53:9], bisnp_port[8:2], bisnp_port[1:0], BISNP_INV};

endmodule
