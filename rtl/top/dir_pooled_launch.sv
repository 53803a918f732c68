// Pooled request launch of one channel

module dir_pooled_launch
  import dir_pkg::*;
#(
  parameter logic [1:0] CHANNEL = 2'd0,
  parameter int CREDITS = 3,
  parameter int ANSWER_DEPTH = 1,
  localparam int QUEUE_ENTRY_W = 62
) (
  input logic clk,
  input logic reset,

  input logic [HEADS-1:0] req_head_valid,
  input logic [HEADS-1:0][QUEUE_ENTRY_W-1:0] req_head_data,
  output logic [HEADS-1:0] req_head_pop,
  input logic [HEADS-1:0] rwd_head_valid,
  input logic [HEADS-1:0][QUEUE_ENTRY_W-1:0] rwd_head_data,
  output logic [HEADS-1:0] rwd_head_pop,

  output logic launch_valid,
  output logic [63:0] launch_data,
  input logic credit_return,

  output logic [HEADS-1:0] answer_valid,
  output logic [HEADS-1:0][17:0] answer_data,
  input logic [HEADS-1:0] answer_pop
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int ANSWER_COUNT_W = $clog2(ANSWER_DEPTH + 1);

  // Candidates: Req of head n at 2n, RwD of head n at 2n+1
  logic [2*HEADS-1:0] candidate;
  logic [2*HEADS-1:0] needs_memory;
  logic [2*HEADS-1:0] needs_answer;
  logic [2*HEADS-1:0] request;
  logic [2*HEADS-1:0] grant;
  logic [2*HEADS-1:0][2*HEADS-1:0] ahead;
  logic [QUEUE_ENTRY_W-1:0] candidate_data [2*HEADS];
  logic [3:0] answer_opcode [2*HEADS];

  logic [CREDIT_W-1:0] credit;
  logic has_credit;
  logic launch;
  logic [63:0] launch_pick;
  logic [HEADS-1:0] answer_push;
  logic [17:0] answer_push_data [HEADS];
  logic [ANSWER_COUNT_W-1:0] answer_count [HEADS];
  logic [HEADS-1:0] answer_room;

  // Use a returning credit in the cycle it arrives, so three entries keep the channel busy
  assign has_credit = credit != '0 || credit_return;

  // Classify each pooled queue head by what it needs
  for (genvar head = 0; head < HEADS; head++) begin : g_classify
    logic [3:0] req_opcode;
    logic [3:0] rwd_opcode;
    logic req_read;

    assign req_opcode = req_head_data[head][3:0];
    assign rwd_opcode = rwd_head_data[head][3:0];
    assign req_read = req_opcode == OP_MEMRDS || req_opcode == OP_MEMRDA || req_opcode == OP_MEMRDI;

    assign candidate[2*head] = req_head_valid[head] && !req_head_data[head][QUEUE_ENTRY_W-1];
    assign candidate[2*head+1] = rwd_head_valid[head] && !rwd_head_data[head][QUEUE_ENTRY_W-1];
    assign candidate_data[2*head] = req_head_data[head];
    assign candidate_data[2*head+1] = rwd_head_data[head];

    assign needs_memory[2*head] = req_read;
    assign needs_answer[2*head] = !req_read;
    assign needs_memory[2*head+1] = rwd_opcode == OP_MEMWR;
    assign needs_answer[2*head+1] = 1'b1;

    // Answer MemInv with Cmp-E, MemClnEvct with Cmp, anything else with an error
    always_comb begin
      if (req_opcode == OP_MEMINV)
        answer_opcode[2*head] = RSP_CMP_E;
      else if (req_opcode == OP_MEMCLNEVCT)
        answer_opcode[2*head] = RSP_CMP;
      else
        answer_opcode[2*head] = RSP_ERR;
    end

    // Complete MemWr with Cmp and BIConflict with its ack
    always_comb begin
      if (rwd_opcode == OP_MEMWR)
        answer_opcode[2*head+1] = RSP_CMP;
      else if (rwd_opcode == OP_BICONFLICT)
        answer_opcode[2*head+1] = RSP_BICONFLICTACK;
      else
        answer_opcode[2*head+1] = RSP_ERR;
    end

    assign request[2*head] = candidate[2*head] && (!needs_memory[2*head] || has_credit) && (!needs_answer[2*head] || answer_room[head]);
    assign request[2*head+1] = candidate[2*head+1] && (!needs_memory[2*head+1] || has_credit) && answer_room[head];
    assign req_head_pop[head] = grant[2*head];
    assign rwd_head_pop[head] = grant[2*head+1];
  end

  // Grant the least recently granted request. A head's Req and RwD share its answer place and
  // rise together when it frees, so a plain round robin, moved on by other heads meanwhile, would
  // always pick the lower one; reads and MemWr likewise rise together with a returning credit.
  always_comb begin
    for (int index = 0; index < 2 * HEADS; index++) begin
      grant[index] = request[index];
      for (int other = 0; other < 2 * HEADS; other++) begin
        if (other < index && request[other] && ahead[other][index])
          grant[index] = 1'b0;
        if (other > index && request[other] && !ahead[index][other])
          grant[index] = 1'b0;
      end
    end
  end

  // Put the granted request behind every other
  always_ff @(posedge clk) begin
    for (int first = 0; first < 2 * HEADS; first++) begin
      for (int second = first + 1; second < 2 * HEADS; second++) begin
        if (reset)
          ahead[first][second] <= 1'b1;
        else if (grant[first])
          ahead[first][second] <= 1'b0;
        else if (grant[second])
          ahead[first][second] <= 1'b1;
      end
    end
  end

  // Form the memory command of the granted request
  always_comb begin
    launch = 1'b0;
    launch_pick = '0;
    for (int index = 0; index < 2 * HEADS; index++) begin
      if (grant[index] && needs_memory[index]) begin
        launch = 1'b1;
        launch_pick = {full_line(candidate_data[index][60:18], CHANNEL), candidate_data[index][17:6], 2'(index / 2), candidate_data[index][5:4], GRANT_UNTRACKED, 1'(index % 2)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      launch_valid <= 1'b0;
    else
      launch_valid <= launch;
  end

  always_ff @(posedge clk) begin
    if (launch)
      launch_data <= launch_pick;
  end

  // Count free entries of the south queue
  always_ff @(posedge clk) begin
    if (reset)
      credit <= CREDIT_W'(CREDITS);
    else
      credit <= credit - CREDIT_W'(launch) + CREDIT_W'(credit_return);
  end

  // Queue the top's own answers per head
  for (genvar head = 0; head < HEADS; head++) begin : g_answer
    always_comb begin
      answer_push[head] = 1'b0;
      answer_push_data[head] = '0;
      for (int kind = 0; kind < 2; kind++) begin
        if (grant[2*head+kind] && needs_answer[2*head+kind]) begin
          answer_push[head] = 1'b1;
          answer_push_data[head] = {candidate_data[2*head+kind][17:6], candidate_data[2*head+kind][5:4], answer_opcode[2*head+kind]};
        end
      end
    end

    dir_fifo #(
      .WIDTH(18),
      .DEPTH(ANSWER_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .push(answer_push[head]),
      .push_data(answer_push_data[head]),
      .pop(answer_pop[head]),
      .head(answer_data[head]),
      .count(answer_count[head])
    );

    assign answer_valid[head] = answer_count[head] != '0;
    assign answer_room[head] = answer_count[head] < ANSWER_COUNT_W'(ANSWER_DEPTH);
  end

endmodule
