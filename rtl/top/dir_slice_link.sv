// Request crossbars, response queues and BI links of one slice

module dir_slice_link
  import dir_pkg::*;
#(
  parameter int RSP_QUEUE_DEPTH = 4,
  localparam int QUEUE_ENTRY_W = 62
) (
  input logic clk,
  input logic reset,
  input logic traffic_open,
  input logic slice_reset_n,
  input logic [LIFE_W-1:0] slice_life,

  input logic [HEADS-1:0] req_head_valid,
  input logic [HEADS-1:0][QUEUE_ENTRY_W-1:0] req_head_data,
  output logic [HEADS-1:0] req_head_pop,
  input logic [HEADS-1:0] rwd_head_valid,
  input logic [HEADS-1:0][QUEUE_ENTRY_W-1:0] rwd_head_data,
  output logic [HEADS-1:0] rwd_head_pop,
  input logic [HEADS-1:0] birsp_head_valid,
  input logic [HEADS-1:0][LIFE_W+6:0] birsp_head_data,
  output logic [HEADS-1:0] birsp_head_pop,

  output logic [HEADS-1:0] rsp_queue_valid,
  output logic [HEADS-1:0][17:0] rsp_queue_data,
  input logic [HEADS-1:0] rsp_queue_pop,
  output logic [HEADS-1:0] rsp_queue_urgent,
  output logic bisnp_queue_valid,
  output logic [53:0] bisnp_queue_data,
  input logic bisnp_queue_pop,

  output logic slice_req_valid,
  input logic slice_req_ready,
  output logic [62:0] slice_req_data,
  output logic slice_rwd_valid,
  input logic slice_rwd_ready,
  output logic [62:0] slice_rwd_data,
  input logic slice_rsp_valid,
  output logic slice_rsp_ready,
  input logic [19:0] slice_rsp_data,
  input logic slice_bisnp_valid,
  output logic slice_bisnp_ready,
  input logic [53:0] slice_bisnp_data,
  output logic slice_birsp_valid,
  input logic slice_birsp_ready,
  output logic [8:0] slice_birsp_data
);

  localparam int BISNP_DEPTH = 2;
  localparam int RSP_COUNT_W = $clog2(RSP_QUEUE_DEPTH + 1);
  localparam int SHORT_QUEUE = 2;

  // Crossbar registers towards the slice
  logic req_held;
  logic rwd_held;
  logic birsp_held;
  logic req_accept;
  logic [HEADS-1:0] req_shared;
  logic [HEADS-1:0] req_choice;
  logic [HEADS-1:0] req_request;
  logic [HEADS-1:0] req_grant;
  logic [62:0] req_pick;
  logic rwd_accept;
  logic [HEADS-1:0] rwd_shared;
  logic [HEADS-1:0] rwd_choice;
  logic [HEADS-1:0] rwd_request;
  logic [HEADS-1:0] rwd_grant;
  logic [62:0] rwd_pick;

  // Error answers while the clamps are closed
  logic [1:0] req_answer_head;
  logic [1:0] rwd_answer_head;
  logic req_answer;
  logic rwd_answer;

  // Response queues, one per head
  logic [1:0] rsp_head;
  logic [HEADS-1:0] rsp_push;
  logic [17:0] rsp_push_data [HEADS];
  logic [RSP_COUNT_W-1:0] rsp_count [HEADS];
  logic [RSP_COUNT_W-1:0] rsp_count_next [HEADS];
  logic [HEADS-1:0] rsp_room;
  logic [HEADS-1:0] rsp_room_next;
  logic [HEADS-1:0] rsp_short;

  // BISnp queue and BIRsp register
  logic bisnp_push;
  logic [1:0] bisnp_count;
  logic [1:0] bisnp_count_next;
  logic birsp_accept;
  logic birsp_current;
  logic [LIFE_W-1:0] birsp_life;
  logic [LIFE_W-1:0] birsp_pick_life;
  logic [HEADS-1:0] birsp_request;
  logic [HEADS-1:0] birsp_grant;
  logic [8:0] birsp_pick;

  // The clamp state in the cycle a request leaves its crossbar register decides, once, whether the
  // slice takes it or the top answers it with an error. The slice sees no request while clamped.
  assign slice_req_valid = req_held && traffic_open;
  assign slice_rwd_valid = rwd_held && traffic_open;
  assign req_accept = !req_held || (traffic_open ? slice_req_ready : req_answer);
  assign rwd_accept = !rwd_held || (traffic_open ? slice_rwd_ready : rwd_answer);

  // Prefer heads with few answers queued from this slice. Responses then spread over the heads,
  // so that no response queue fills and holds the slice while other heads' ports idle.
  for (genvar head = 0; head < HEADS; head++) begin : g_short
    assign rsp_short[head] = rsp_count[head] < RSP_COUNT_W'(SHORT_QUEUE);
  end

  // Grant shared Req heads round robin, preferred heads first
  for (genvar head = 0; head < HEADS; head++) begin : g_req_request
    assign req_shared[head] = req_head_valid[head] && req_head_data[head][QUEUE_ENTRY_W-1];
  end

  assign req_choice = (|(req_shared & rsp_short)) ? (req_shared & rsp_short) : req_shared;
  assign req_request = req_choice & {HEADS{req_accept}};

  dir_round_robin #(
    .COUNT(HEADS)
  ) u_req_arbiter (
    .clk(clk),
    .reset(reset),
    .request(req_request),
    .grant(req_grant)
  );

  assign req_head_pop = req_grant;

  // Build the slice flit with host = {head, host}
  always_comb begin
    req_pick = '0;
    for (int head = 0; head < HEADS; head++) begin
      if (req_grant[head])
        req_pick = {req_head_data[head][60:6], 2'(head), req_head_data[head][5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      req_held <= 1'b0;
    else if (req_accept)
      req_held <= |req_grant;
  end

  always_ff @(posedge clk) begin
    if (|req_grant)
      slice_req_data <= req_pick;
  end

  // Do the same for shared RwD
  for (genvar head = 0; head < HEADS; head++) begin : g_rwd_request
    assign rwd_shared[head] = rwd_head_valid[head] && rwd_head_data[head][QUEUE_ENTRY_W-1];
  end

  assign rwd_choice = (|(rwd_shared & rsp_short)) ? (rwd_shared & rsp_short) : rwd_shared;
  assign rwd_request = rwd_choice & {HEADS{rwd_accept}};

  dir_round_robin #(
    .COUNT(HEADS)
  ) u_rwd_arbiter (
    .clk(clk),
    .reset(reset),
    .request(rwd_request),
    .grant(rwd_grant)
  );

  assign rwd_head_pop = rwd_grant;

  always_comb begin
    rwd_pick = '0;
    for (int head = 0; head < HEADS; head++) begin
      if (rwd_grant[head])
        rwd_pick = {rwd_head_data[head][60:6], 2'(head), rwd_head_data[head][5:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      rwd_held <= 1'b0;
    else if (rwd_accept)
      rwd_held <= |rwd_grant;
  end

  always_ff @(posedge clk) begin
    if (|rwd_grant)
      slice_rwd_data <= rwd_pick;
  end

  // Answer for a clamped slice with an error, Req before RwD on one head
  assign req_answer_head = slice_req_data[7:6];
  assign rwd_answer_head = slice_rwd_data[7:6];
  assign req_answer = !traffic_open && req_held && rsp_room[req_answer_head];
  assign rwd_answer = !traffic_open && rwd_held && rsp_room[rwd_answer_head] && !(req_answer && req_answer_head == rwd_answer_head);

  // Sort slice responses and error answers into the queue of their head
  assign rsp_head = slice_rsp_data[7:6];

  for (genvar head = 0; head < HEADS; head++) begin : g_rsp_queue
    always_comb begin
      rsp_push[head] = 1'b0;
      rsp_push_data[head] = {slice_rsp_data[19:8], slice_rsp_data[5:0]};
      if (traffic_open) begin
        rsp_push[head] = slice_rsp_valid && slice_rsp_ready && rsp_head == 2'(head);
      end else if (req_answer && req_answer_head == 2'(head)) begin
        rsp_push[head] = 1'b1;
        rsp_push_data[head] = {slice_req_data[19:8], slice_req_data[5:4], RSP_ERR};
      end else if (rwd_answer && rwd_answer_head == 2'(head)) begin
        rsp_push[head] = 1'b1;
        rsp_push_data[head] = {slice_rwd_data[19:8], slice_rwd_data[5:4], RSP_ERR};
      end
    end

    dir_fifo #(
      .WIDTH(18),
      .DEPTH(RSP_QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .push(rsp_push[head]),
      .push_data(rsp_push_data[head]),
      .pop(rsp_queue_pop[head]),
      .head(rsp_queue_data[head]),
      .count(rsp_count[head])
    );

    assign rsp_queue_valid[head] = rsp_count[head] != '0;
    assign rsp_queue_urgent[head] = rsp_count[head] >= RSP_COUNT_W'(RSP_QUEUE_DEPTH - 1);
    assign rsp_room[head] = rsp_count[head] < RSP_COUNT_W'(RSP_QUEUE_DEPTH);
    assign rsp_count_next[head] = rsp_count[head] + RSP_COUNT_W'(rsp_push[head]) - RSP_COUNT_W'(rsp_queue_pop[head]);
    assign rsp_room_next[head] = rsp_count_next[head] < RSP_COUNT_W'(RSP_QUEUE_DEPTH);
  end

  // Take a slice response only when every head queue has room
  always_ff @(posedge clk) begin
    if (reset)
      slice_rsp_ready <= 1'b0;
    else
      slice_rsp_ready <= &rsp_room_next;
  end

  // Hold BISnp above the slice until its head takes it. Drop the queue while the slice is in
  // reset, so that every BISnp that a head takes later belongs to the slice's present life.
  assign bisnp_push = slice_bisnp_valid && slice_bisnp_ready;

  dir_fifo #(
    .WIDTH(54),
    .DEPTH(BISNP_DEPTH)
  ) u_bisnp_queue (
    .clk(clk),
    .reset(reset || !slice_reset_n),
    .push(bisnp_push),
    .push_data(slice_bisnp_data),
    .pop(bisnp_queue_pop),
    .head(bisnp_queue_data),
    .count(bisnp_count)
  );

  assign bisnp_queue_valid = bisnp_count != '0;
  assign bisnp_count_next = bisnp_count + 2'(bisnp_push) - 2'(bisnp_queue_pop);

  always_ff @(posedge clk) begin
    if (reset || !slice_reset_n)
      slice_bisnp_ready <= 1'b0;
    else
      slice_bisnp_ready <= bisnp_count_next < 2'(BISNP_DEPTH);
  end

  // Grant BIRsp from the heads; discard it while the clamps are closed, and discard an answer to
  // a BISnp of the slice's earlier life
  assign birsp_current = birsp_life == slice_life;
  assign slice_birsp_valid = birsp_held && traffic_open && birsp_current;
  assign birsp_accept = !birsp_held || slice_birsp_ready || !traffic_open || !birsp_current;

  for (genvar head = 0; head < HEADS; head++) begin : g_birsp_request
    assign birsp_request[head] = birsp_head_valid[head] && birsp_accept;
  end

  dir_round_robin #(
    .COUNT(HEADS)
  ) u_birsp_arbiter (
    .clk(clk),
    .reset(reset),
    .request(birsp_request),
    .grant(birsp_grant)
  );

  assign birsp_head_pop = birsp_grant;

  always_comb begin
    birsp_pick = '0;
    birsp_pick_life = '0;
    for (int head = 0; head < HEADS; head++) begin
      if (birsp_grant[head]) begin
        birsp_pick = {birsp_head_data[head][6:2], 2'(head), birsp_head_data[head][1:0]};
        birsp_pick_life = birsp_head_data[head][LIFE_W+6:7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      birsp_held <= 1'b0;
    else if (birsp_accept)
      birsp_held <= |birsp_grant;
  end

  always_ff @(posedge clk) begin
    if (|birsp_grant) begin
      slice_birsp_data <= birsp_pick;
      birsp_life <= birsp_pick_life;
    end
  end

endmodule
