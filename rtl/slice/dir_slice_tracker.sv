// Transaction tracker with line match and allocation

module dir_slice_tracker
  import dir_pkg::*;
  import dir_lookup_pkg::*;
(
  input logic clk,
  input logic rst_n,

  // Lookup in S0
  input logic s0_valid,
  input lookup_t s0_lookup,
  input logic queue_match_any,

  // Compare stage result and the queues' retirements
  input entry_update_t update,
  input logic [BANKS-1:0] bank_drain,
  input word_write_t [BANKS-1:0] bank_head,
  input logic [TRACK_ENTRIES-1:0] snoop_finished,

  // Resume pick
  input logic resume_take,
  output logic resume_valid,
  output lookup_t resume_lookup,

  // Match result for the conflict queue
  output logic [TRACK_ENTRIES-1:0] entry_match,
  output logic [TRACK_ENTRIES-1:0] allocate_grant,
  output logic queue_insert,
  output logic queue_requeue,
  output logic queue_release,

  // S1 register
  output logic s1_valid,
  output lookup_t s1_lookup,

  // Entry state for admission, compare, back-invalidate and wake-up
  output logic free_general_one,
  output logic free_general_two,
  output logic free_total_one,
  output logic free_total_two,
  output logic [TRACK_ENTRIES-1:0] active,
  output logic [TRACK_ENTRIES-1:0] retiring,
  output logic [TRACK_ENTRIES-1:0] snooping,
  output logic [TRACK_ENTRIES-1:0][1:0] entry_bank,
  output logic [TRACK_ENTRIES-1:0][SET_W-1:0] entry_set,
  output logic [TRACK_ENTRIES-1:0][SLICE_LINE_W-1:0] entry_line,
  output logic [TRACK_ENTRIES-1:0][TAG_W-1:0] entry_victim_tag,
  output logic [TRACK_ENTRIES-1:0] entry_snoop_victim,
  output logic [TRACK_ENTRIES-1:0] entry_held_valid,
  output logic [TRACK_ENTRIES-1:0][1:0] entry_held_way,
  output logic [TRACK_ENTRIES-1:0] entry_held_victim
);

  localparam int T = TRACK_ENTRIES;
  localparam logic [T-1:0] RWD_MASK = {{RWD_ENTRIES{1'b1}}, {(T-RWD_ENTRIES){1'b0}}};

  entry_state_t [T-1:0] state;
  entry_state_t [T-1:0] state_next;
  logic [T-1:0][3:0] opcode;
  logic [T-1:0][3:0] host;
  logic [T-1:0][REQ_TAG_W-1:0] request_tag;
  logic [T-1:0] victim_valid;
  logic [T-1:0][HOSTS-1:0] invalidated;
  logic [T-1:0][TAG_W-1:0] entry_victim_tag_q;
  logic [T-1:0] ready_vector;
  logic [T-1:0] retire_vector;
  lookup_t resume_next;

  logic [T-1:0] free;
  logic [T-1:0] grant_general;
  logic [T-1:0] grant_rwd;
  logic [T-1:0] grant_ready;
  logic [T-1:0] ready_above;
  logic [T-1:0] grant_above;
  logic [T-1:0] grant_lowest;
  logic [ENTRY_W-1:0] index_above;
  logic [ENTRY_W-1:0] index_lowest;
  logic any_above;
  logic [ENTRY_W-1:0] last_resume;
  logic [ENTRY_W-1:0] index_general;
  logic [ENTRY_W-1:0] index_rwd;
  logic [ENTRY_W-1:0] index_ready;
  logic any_general;
  logic any_rwd;
  logic any_ready;
  logic [T-1:0] bank_retire;
  logic [BANKS-1:0] bank_frees;
  logic update_releases;
  logic [T-1:0] wake;
  logic [T-1:0] line_match;
  logic match_any;
  logic [TAG_W-1:0] s0_tag;
  logic staged_victim_match;
  logic allocate;
  logic [ENTRY_W-1:0] allocate_index;
  logic s1_pass;
  logic load_resume;

  // Entry state vectors
  always_comb begin
    for (int entry = 0; entry < T; entry++) begin
      free[entry] = state[entry] == ENTRY_FREE;
      active[entry] = state[entry] != ENTRY_FREE;
      snooping[entry] = state[entry] == ENTRY_BACKINV;
      ready_vector[entry] = state[entry] == ENTRY_READY;
      retire_vector[entry] = state[entry] == ENTRY_RETIRE;
    end
  end

  assign entry_victim_tag = entry_victim_tag_q;

  // Retire on the write that reaches the macro, or one cycle after the compare stage
  always_comb begin
    bank_retire = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < T; entry++) begin
        if (bank_drain[bank] && bank_head[bank].retire && bank_head[bank].entry == ENTRY_W'(entry))
          bank_retire[entry] = 1'b1;
      end
    end
    for (int entry = 0; entry < T; entry++)
      retiring[entry] = retire_vector[entry] || (state[entry] == ENTRY_WRITE && bank_retire[entry]);
  end

  // Find writes that free a way: a retiring entry's write releases its way, and an invalid word leaves one empty
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      bank_frees[bank] = bank_drain[bank] && (bank_head[bank].retire || bank_head[bank].data.state == DIR_I);
  end

  // Find an applied result that gives up a way or a victim that its entry held
  always_comb begin
    update_releases = 1'b0;
    for (int entry = 0; entry < T; entry++) begin
      if (update.valid && update.entry == ENTRY_W'(entry) && entry_held_valid[entry]
          && !(update.held_valid && update.held_way == entry_held_way[entry]
               && update.held_victim == entry_held_victim[entry]))
        update_releases = 1'b1;
    end
  end

  // Wake set waiters only when a way of their set becomes free. A waiter's own failed compare frees nothing,
  // so waiters never wake each other. The wake also reaches an entry whose wait is still in the staging register.
  always_comb begin
    for (int entry = 0; entry < T; entry++) begin
      wake[entry] = (bank_frees[entry_bank[entry]] && bank_head[entry_bank[entry]].set == entry_set[entry])
                    || (update_releases && update.entry != ENTRY_W'(entry)
                        && update.bank == entry_bank[entry] && update.set == entry_set[entry]);
    end
  end

  // Free entries for requests and for RwD
  dir_slice_first #(.WIDTH(T), .INDEX_W(ENTRY_W)) u_first_general (
    .request(free & ~RWD_MASK),
    .grant(grant_general),
    .index(index_general),
    .any(any_general)
  );

  dir_slice_first #(.WIDTH(T), .INDEX_W(ENTRY_W)) u_first_rwd (
    .request(free & RWD_MASK),
    .grant(grant_rwd),
    .index(index_rwd),
    .any(any_rwd)
  );

  assign free_general_one = any_general;
  assign free_general_two = |(free & ~RWD_MASK & ~grant_general);
  assign free_total_one = any_general || any_rwd;
  assign free_total_two = (any_general && any_rwd) || free_general_two || (&(free & RWD_MASK | ~RWD_MASK));

  assign s0_tag = s0_lookup.line[SLICE_LINE_W-1:TAG_LOW];

  // Match the victim that the compare stage chose last cycle, which the entry does not hold yet
  assign staged_victim_match = update.valid && update.victim_valid && update.bank == s0_lookup.bank
                               && update.set == s0_lookup.set && update.victim_tag == s0_tag;

  // Match the line against every entry's line and victim
  always_comb begin
    for (int entry = 0; entry < T; entry++) begin
      line_match[entry] = entry_bank[entry] == s0_lookup.bank && entry_set[entry] == s0_lookup.set
                          && (entry_line[entry][SLICE_LINE_W-1:TAG_LOW] == s0_tag
                              || (victim_valid[entry] && entry_victim_tag_q[entry] == s0_tag));
      entry_match[entry] = (active[entry] && !retiring[entry] && line_match[entry])
                           || (staged_victim_match && update.entry == ENTRY_W'(entry));
    end
  end

  assign match_any = |entry_match;

  // Allocate, queue or pass
  always_comb begin
    allocate = 1'b0;
    queue_insert = 1'b0;
    queue_requeue = 1'b0;
    queue_release = 1'b0;
    s1_pass = s0_valid;
    allocate_grant = grant_general;
    allocate_index = index_general;
    if (s0_valid) begin
      case (s0_lookup.kind)
        KIND_REQ: begin
          if (match_any || queue_match_any) begin
            queue_insert = 1'b1;
            s1_pass = 1'b0;
          end else begin
            allocate = 1'b1;
          end
        end
        KIND_REPLAY: begin
          if (match_any) begin
            queue_requeue = 1'b1;
            s1_pass = 1'b0;
          end else begin
            allocate = 1'b1;
            queue_release = 1'b1;
          end
        end
        KIND_WRITE: begin
          allocate = !match_any;
          if (any_rwd) begin
            allocate_grant = grant_rwd;
            allocate_index = index_rwd;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // S1 register
  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s1_pass;
  end

  always_ff @(posedge clk) begin
    s1_lookup <= s0_lookup;
    if (allocate) begin
      s1_lookup.has_entry <= 1'b1;
      s1_lookup.entry <= allocate_index;
      s1_lookup.invalidated <= '0;
      s1_lookup.held_valid <= 1'b0;
      s1_lookup.held_victim <= 1'b0;
    end else if (s0_lookup.kind != KIND_RESUME) begin
      s1_lookup.has_entry <= 1'b0;
    end
  end

  // Resume pick in round-robin order: the first ready entry above the last one picked, else the first one
  always_comb begin
    for (int entry = 0; entry < T; entry++)
      ready_above[entry] = ready_vector[entry] && ENTRY_W'(entry) > last_resume;
  end

  dir_slice_first #(.WIDTH(T), .INDEX_W(ENTRY_W)) u_first_ready_above (
    .request(ready_above),
    .grant(grant_above),
    .index(index_above),
    .any(any_above)
  );

  dir_slice_first #(.WIDTH(T), .INDEX_W(ENTRY_W)) u_first_ready (
    .request(ready_vector),
    .grant(grant_lowest),
    .index(index_lowest),
    .any(any_ready)
  );

  assign grant_ready = any_above ? grant_above : grant_lowest;
  assign index_ready = any_above ? index_above : index_lowest;

  assign load_resume = any_ready && (!resume_valid || resume_take);

  always_ff @(posedge clk) begin
    if (!rst_n)
      resume_valid <= 1'b0;
    else if (load_resume)
      resume_valid <= 1'b1;
    else if (resume_take)
      resume_valid <= 1'b0;
  end

  // Select the picked entry's fields
  always_comb begin
    resume_next = '0;
    resume_next.kind = KIND_RESUME;
    resume_next.has_entry = 1'b1;
    resume_next.entry = index_ready;
    for (int entry = 0; entry < T; entry++) begin
      if (grant_ready[entry]) begin
        resume_next.opcode = resume_next.opcode | opcode[entry];
        resume_next.host = resume_next.host | host[entry];
        resume_next.tag = resume_next.tag | request_tag[entry];
        resume_next.line = resume_next.line | entry_line[entry];
        resume_next.bank = resume_next.bank | entry_bank[entry];
        resume_next.set = resume_next.set | entry_set[entry];
        resume_next.invalidated = resume_next.invalidated | invalidated[entry];
        resume_next.held_valid = resume_next.held_valid | entry_held_valid[entry];
        resume_next.held_way = resume_next.held_way | entry_held_way[entry];
        resume_next.held_victim = resume_next.held_victim | entry_held_victim[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_resume)
      resume_lookup <= resume_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_resume <= '0;
    else if (load_resume)
      last_resume <= index_ready;
  end

  // Next entry state; an entry keeps its state unless an event moves it
  always_comb begin
    for (int entry = 0; entry < T; entry++) begin
      state_next[entry] = state[entry];
      if (allocate && allocate_grant[entry]) begin
        state_next[entry] = ENTRY_PIPE;
      end else if (update.valid && update.entry == ENTRY_W'(entry)) begin
        state_next[entry] = (update.state == ENTRY_WAIT_SET && wake[entry]) ? ENTRY_READY : update.state;
      end else begin
        case (state[entry])
          ENTRY_BACKINV: begin
            if (snoop_finished[entry])
              state_next[entry] = ENTRY_READY;
          end
          ENTRY_WAIT_SET: begin
            if (wake[entry])
              state_next[entry] = ENTRY_READY;
          end
          ENTRY_READY: begin
            if (load_resume && grant_ready[entry])
              state_next[entry] = ENTRY_PICKED;
          end
          ENTRY_PICKED: begin
            if (resume_take && resume_lookup.entry == ENTRY_W'(entry))
              state_next[entry] = ENTRY_PIPE;
          end
          ENTRY_WRITE: begin
            if (retiring[entry])
              state_next[entry] = ENTRY_FREE;
          end
          ENTRY_RETIRE: begin
            state_next[entry] = ENTRY_FREE;
          end
          default: begin
            state_next[entry] = state[entry];
          end
        endcase
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= '{default: ENTRY_FREE};
    else
      state <= state_next;
  end

  // Entry contents. The free entry that a lookup in S0 would take is written whether or not it is taken,
  // so that only the state waits for the match.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < T; entry++) begin
      if (s0_valid && free[entry] && allocate_grant[entry]) begin
        opcode[entry] <= s0_lookup.opcode;
        host[entry] <= s0_lookup.host;
        request_tag[entry] <= s0_lookup.tag;
        entry_line[entry] <= s0_lookup.line;
        entry_bank[entry] <= s0_lookup.bank;
        entry_set[entry] <= s0_lookup.set;
        invalidated[entry] <= '0;
        entry_held_valid[entry] <= 1'b0;
        entry_held_victim[entry] <= 1'b0;
        entry_snoop_victim[entry] <= 1'b0;
      end else if (update.valid && update.entry == ENTRY_W'(entry)) begin
        entry_held_valid[entry] <= update.held_valid;
        entry_held_way[entry] <= update.held_way;
        entry_held_victim[entry] <= update.held_victim;
        entry_snoop_victim[entry] <= update.snoop_victim;
        entry_victim_tag_q[entry] <= update.victim_tag;
        if (update.state == ENTRY_BACKINV)
          invalidated[entry] <= invalidated[entry] | update.snoop_hosts;
      end
    end
  end

  // Victim addresses take part in the match only while held
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < T; entry++) begin
      if (!rst_n)
        victim_valid[entry] <= 1'b0;
      else if (s0_valid && free[entry] && allocate_grant[entry])
        victim_valid[entry] <= 1'b0;
      else if (update.valid && update.entry == ENTRY_W'(entry))
        victim_valid[entry] <= update.victim_valid;
    end
  end

endmodule
