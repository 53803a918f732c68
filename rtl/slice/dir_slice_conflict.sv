// Conflict queue

module dir_slice_conflict
  import dir_pkg::*;
  import dir_lookup_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // Lookup in S0 and the tracker's decision on it
  input logic [3:0] s0_opcode,
  input logic [3:0] s0_host,
  input logic [REQ_TAG_W-1:0] s0_tag,
  input logic [SLICE_LINE_W-1:0] s0_line,
  input logic [SLOT_W-1:0] s0_slot,
  input logic insert,
  input logic requeue,
  input logic release_slot,
  input logic [TRACK_ENTRIES-1:0] entry_match,
  input logic [TRACK_ENTRIES-1:0] allocate_grant,
  input logic [TRACK_ENTRIES-1:0] retiring,
  output logic match_any,

  // Replay pick
  input logic replay_take,
  output logic replay_valid,
  output lookup_t replay_lookup,

  // Room and status
  output logic free_one,
  output logic free_two,
  output logic empty
);

  localparam int Q = CQ_ENTRIES;

  logic [Q-1:0] valid;
  logic [Q-1:0] head;
  logic [Q-1:0] ready;
  logic [Q-1:0] picked;
  logic [Q-1:0] has_next;
  logic [Q-1:0][SLOT_W-1:0] next;
  logic [Q-1:0][TRACK_ENTRIES-1:0] wait_mask;
  logic [Q-1:0][3:0] opcode;
  logic [Q-1:0][3:0] host;
  logic [Q-1:0][REQ_TAG_W-1:0] request_tag;
  logic [Q-1:0][SLICE_LINE_W-1:0] line;

  logic [Q-1:0] line_match;
  logic [Q-1:0] free_grant;
  logic [SLOT_W-1:0] free_index;
  logic free_any;
  logic [Q-1:0] pickable;
  logic [Q-1:0] pickable_above;
  logic [Q-1:0] pick_grant_above;
  logic [Q-1:0] pick_grant_lowest;
  logic [SLOT_W-1:0] pick_index_above;
  logic [SLOT_W-1:0] pick_index_lowest;
  logic pick_any_above;
  logic [SLOT_W-1:0] last_pick;
  logic [Q-1:0] pick_grant;
  logic [SLOT_W-1:0] pick_index;
  logic pick_any;
  logic load_pick;
  lookup_t pick_next;
  logic [SLOT_W-1:0] successor;
  logic promote;

  // Compare the line with every queued request
  always_comb begin
    for (int slot = 0; slot < Q; slot++)
      line_match[slot] = valid[slot] && line[slot] == s0_line;
  end

  assign match_any = |line_match;

  // Free slot for an insert
  dir_slice_first #(.WIDTH(Q), .INDEX_W(SLOT_W)) u_first_free (
    .request(~valid),
    .grant(free_grant),
    .index(free_index),
    .any(free_any)
  );

  assign free_one = free_any;
  assign free_two = |(~valid & ~free_grant);
  assign empty = !(|valid);

  // Replay pick among the heads whose entry has retired, in round-robin order from the slot after the last pick
  assign pickable = valid & head & ready & ~picked;

  always_comb begin
    for (int slot = 0; slot < Q; slot++)
      pickable_above[slot] = pickable[slot] && SLOT_W'(slot) > last_pick;
  end

  dir_slice_first #(.WIDTH(Q), .INDEX_W(SLOT_W)) u_first_pick_above (
    .request(pickable_above),
    .grant(pick_grant_above),
    .index(pick_index_above),
    .any(pick_any_above)
  );

  dir_slice_first #(.WIDTH(Q), .INDEX_W(SLOT_W)) u_first_pick (
    .request(pickable),
    .grant(pick_grant_lowest),
    .index(pick_index_lowest),
    .any(pick_any)
  );

  assign pick_grant = pick_any_above ? pick_grant_above : pick_grant_lowest;
  assign pick_index = pick_any_above ? pick_index_above : pick_index_lowest;

  assign load_pick = pick_any && (!replay_valid || replay_take);

  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_valid <= 1'b0;
    else if (load_pick)
      replay_valid <= 1'b1;
    else if (replay_take)
      replay_valid <= 1'b0;
  end

  // Select the picked slot's request
  always_comb begin
    pick_next = '0;
    pick_next.kind = KIND_REPLAY;
    pick_next.slot = pick_index;
    for (int slot = 0; slot < Q; slot++) begin
      if (pick_grant[slot]) begin
        pick_next.opcode = pick_next.opcode | opcode[slot];
        pick_next.host = pick_next.host | host[slot];
        pick_next.tag = pick_next.tag | request_tag[slot];
        pick_next.line = pick_next.line | line[slot];
      end
    end
    pick_next.bank = line_bank(pick_next.line);
    pick_next.set = line_set(pick_next.line);
  end

  always_ff @(posedge clk) begin
    if (load_pick)
      replay_lookup <= pick_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_pick <= '0;
    else if (load_pick)
      last_pick <= pick_index;
  end

  // Next request for the line when a replay leaves the queue
  assign successor = next[s0_slot];
  assign promote = release_slot && has_next[s0_slot];

  // Slot control
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < Q; slot++) begin
      if (!rst_n) begin
        valid[slot] <= 1'b0;
        picked[slot] <= 1'b0;
        ready[slot] <= 1'b0;
        head[slot] <= 1'b0;
        has_next[slot] <= 1'b0;
      end else begin
        if (insert && free_grant[slot]) begin
          valid[slot] <= 1'b1;
          head[slot] <= !match_any;
          ready[slot] <= 1'b0;
          picked[slot] <= 1'b0;
          has_next[slot] <= 1'b0;
          wait_mask[slot] <= entry_match;
        end
        if (insert && line_match[slot] && !has_next[slot]) begin
          has_next[slot] <= 1'b1;
          next[slot] <= free_index;
        end
        if (requeue && s0_slot == SLOT_W'(slot)) begin
          ready[slot] <= 1'b0;
          picked[slot] <= 1'b0;
          wait_mask[slot] <= entry_match;
        end
        if (release_slot && s0_slot == SLOT_W'(slot)) begin
          valid[slot] <= 1'b0;
          picked[slot] <= 1'b0;
          ready[slot] <= 1'b0;
        end
        if (promote && successor == SLOT_W'(slot)) begin
          head[slot] <= 1'b1;
          wait_mask[slot] <= allocate_grant;
        end
        if (load_pick && pick_grant[slot])
          picked[slot] <= 1'b1;
        if (valid[slot] && head[slot] && !picked[slot] && |(wait_mask[slot] & retiring)
            && !((requeue || release_slot) && s0_slot == SLOT_W'(slot)))
          ready[slot] <= 1'b1;
      end
    end
  end

  // Request fields
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < Q; slot++) begin
      if (insert && free_grant[slot]) begin
        opcode[slot] <= s0_opcode;
        host[slot] <= s0_host;
        request_tag[slot] <= s0_tag;
        line[slot] <= s0_line;
      end
    end
  end

endmodule
