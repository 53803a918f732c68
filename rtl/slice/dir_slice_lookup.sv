// Tag compare, next state and grant

module dir_slice_lookup
  import dir_pkg::*;
  import dir_lookup_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [1:0] slice_id,

  // Lookup in S2 with its corrected words
  input logic s2_valid,
  input lookup_t s2_lookup,
  input dir_data_t [WAYS-1:0] s2_words,
  input logic [WAYS-1:0] s2_corrected,
  input logic [WAYS-1:0] s2_uncorrected,
  input logic [WAYS-1:0] s2_tag_match,
  input logic [TRACK_ENTRIES-1:0] s2_other_set,
  input logic s2_follows,

  // Younger lookups, whose lines are not chosen as victims
  input logic s0_valid,
  input logic [1:0] s0_bank,
  input logic [SET_W-1:0] s0_set,
  input logic [NEAR_W-1:0] s0_near,
  input logic s1_valid,
  input logic [1:0] s1_bank,
  input logic [SET_W-1:0] s1_set,
  input logic [NEAR_W-1:0] s1_near,

  // Ways held by tracker entries
  input logic [TRACK_ENTRIES-1:0] active,
  input logic [TRACK_ENTRIES-1:0] retiring,
  input logic [TRACK_ENTRIES-1:0] entry_held_valid,
  input logic [TRACK_ENTRIES-1:0][1:0] entry_held_way,
  input logic [TRACK_ENTRIES-1:0] entry_held_victim,

  // Results
  output logic rsp_push,
  output slice_rsp_t rsp_data,
  output logic mem_push,
  output mem_cmd_t mem_data,
  output word_write_t staged_write,
  output entry_update_t staged_update,
  output logic ecc_corrected,
  output logic ecc_uncorrected,
  output logic [10:0] ecc_location
);

  localparam logic [HOSTS-1:0] ALL_HOSTS = '1;

  lookup_t lookup;
  word_write_t last_write;
  word_write_t write;
  entry_update_t update;
  logic [TAG_W-1:0] lookup_tag;
  logic [HOSTS-1:0] requester_bit;
  logic reads;
  logic request;

  dir_data_t [WAYS-1:0] words;
  logic [WAYS-1:0] bypassed;
  logic [WAYS-1:0] corrected;
  logic [WAYS-1:0] uncorrected;
  logic [WAYS-1:0] live;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] poisoned;
  logic [WAYS-1:0] hit_way;
  logic hit;
  logic last_tag_match;

  logic [WAYS-1:0] held;
  logic [WAYS-1:0] held_victim;
  logic [WAYS-1:0] own_victim;
  logic set_retiring;
  logic staged_release;
  logic set_event;
  logic [WAYS-1:0] near;
  logic s0_same_set;
  logic s1_same_set;

  logic [1:0] corrected_index;
  logic [1:0] uncorrected_index;
  logic any_corrected;
  logic any_uncorrected;
  logic [1:0] hit_index;

  // Protocol results for a hit on each way, and for a miss
  logic [WAYS-1:0][HOSTS-1:0] way_snoop;
  dir_data_t [WAYS-1:0] way_next;
  logic [WAYS-1:0] way_changed;
  logic [WAYS-1:0] way_foreign;
  logic [WAYS-1:0][HOSTS-1:0] way_all_hosts;
  logic [HOSTS-1:0] miss_snoop;
  dir_data_t miss_next;
  logic install;
  logic respond;
  logic [3:0] response;
  logic memory_read;
  logic [1:0] grant;

  logic [HOSTS-1:0] snoop_hosts;
  dir_data_t next_word;
  dir_data_t hit_word;
  logic own_changed;
  logic foreign_holders;

  logic way_found;
  logic way_evict;
  logic [1:0] way_choice;
  logic [WAYS-1:0] way_grant;
  logic all_poisoned;
  logic way_retry;
  logic [1:0] victim_pointer;
  dir_data_t victim_word;
  logic [HOSTS-1:0] victim_hosts;
  logic victim_has_hosts;
  logic may_broadcast;
  logic broadcast;
  logic own_write;

  assign lookup = s2_lookup;
  assign lookup_tag = lookup.line[SLICE_LINE_W-1:TAG_LOW];
  assign requester_bit = HOSTS'(1) << lookup.host;
  assign reads = s2_valid && (lookup.kind == KIND_REQ || lookup.kind == KIND_REPLAY
                              || lookup.kind == KIND_RESUME || lookup.kind == KIND_WRITE);
  assign request = s2_valid && (lookup.kind == KIND_REQ || lookup.kind == KIND_REPLAY || lookup.kind == KIND_RESUME);

  // Take the word that the compare stage wrote last cycle
  assign last_tag_match = last_write.data.tag == lookup_tag;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      bypassed[way] = last_write.valid && s2_follows && last_write.way == 2'(way);
      words[way] = bypassed[way] ? last_write.data : s2_words[way];
      corrected[way] = reads && s2_corrected[way] && !bypassed[way];
      uncorrected[way] = reads && s2_uncorrected[way] && !bypassed[way];
    end
  end

  // Classify the ways and find the hit
  always_comb begin
    hit_index = 2'd0;
    for (int way = 0; way < WAYS; way++) begin
      live[way] = (words[way].state == DIR_S || words[way].state == DIR_E) && !uncorrected[way];
      empty[way] = words[way].state == DIR_I && !uncorrected[way];
      poisoned[way] = !live[way] && !empty[way];
      hit_way[way] = live[way] && (bypassed[way] ? last_tag_match : s2_tag_match[way]);
      if (hit_way[way])
        hit_index = hit_index | 2'(way);
    end
  end

  assign hit = |hit_way;

  dir_slice_first #(.WIDTH(WAYS), .INDEX_W(2)) u_first_corrected (
    .request(corrected),
    .grant(),
    .index(corrected_index),
    .any(any_corrected)
  );

  dir_slice_first #(.WIDTH(WAYS), .INDEX_W(2)) u_first_uncorrected (
    .request(uncorrected),
    .grant(),
    .index(uncorrected_index),
    .any(any_uncorrected)
  );

  // Ways that other entries hold, and ways held as victims
  always_comb begin
    set_retiring = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      held[way] = 1'b0;
      held_victim[way] = 1'b0;
      for (int entry = 0; entry < TRACK_ENTRIES; entry++) begin
        if (s2_other_set[entry] && active[entry] && entry_held_valid[entry] && entry_held_way[entry] == 2'(way)) begin
          held[way] = 1'b1;
          held_victim[way] = held_victim[way] | entry_held_victim[entry];
          set_retiring = set_retiring | retiring[entry];
        end
      end
      if (staged_update.valid && s2_follows && staged_update.held_valid && staged_update.held_way == 2'(way)) begin
        held[way] = 1'b1;
        held_victim[way] = held_victim[way] | staged_update.held_victim;
      end
      own_victim[way] = lookup.kind == KIND_RESUME && lookup.held_valid && lookup.held_victim
                        && lookup.held_way == 2'(way);
    end
  end

  // Find a staged result of the set that gives up a way or victim that its entry held
  always_comb begin
    staged_release = 1'b0;
    for (int entry = 0; entry < TRACK_ENTRIES; entry++) begin
      if (staged_update.entry == ENTRY_W'(entry) && entry_held_valid[entry]
          && !(staged_update.held_valid && staged_update.held_way == entry_held_way[entry]
               && staged_update.held_victim == entry_held_victim[entry]))
        staged_release = 1'b1;
    end
  end

  // A way of the set may be released in this cycle, so a lookup that finds none retries instead of waiting.
  // Another waiter's failed compare releases nothing and does not count.
  assign set_event = set_retiring || (staged_update.valid && s2_follows && staged_release);

  // Lines of the two younger lookups. Only the low tag bits are compared: a false match only skips a way.
  assign s0_same_set = s0_valid && s0_bank == lookup.bank && s0_set == lookup.set;
  assign s1_same_set = s1_valid && s1_bank == lookup.bank && s1_set == lookup.set;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      near[way] = (s0_same_set && words[way].tag[NEAR_W-1:0] == s0_near)
                  || (s1_same_set && words[way].tag[NEAR_W-1:0] == s1_near);
    end
  end

  // Apply the request to every way as if it hit there, and to a miss
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [HOSTS-1:0] holders;
    logic [2:0] state;
    logic [2:0] next_state;
    logic [HOSTS-1:0] next_sharers;
    logic [3:0] next_owner;

    assign way_all_hosts[way] = word_hosts(words[way].state, words[way].sharers, words[way].owner);
    assign holders = way_all_hosts[way] & ~lookup.invalidated;
    assign state = holders == '0 ? DIR_I : words[way].state;
    assign way_foreign[way] = (way_all_hosts[way] & ~requester_bit) != '0;

    dir_slice_protocol u_protocol (
      .opcode(lookup.opcode),
      .requester(lookup.host),
      .state(state),
      .holders(holders),
      .owner(words[way].owner),
      .snoop_hosts(way_snoop[way]),
      .next_state(next_state),
      .next_sharers(next_sharers),
      .next_owner(next_owner)
    );

    assign way_next[way].owner = next_owner;
    assign way_next[way].sharers = next_sharers;
    assign way_next[way].state = next_state;
    assign way_next[way].tag = lookup_tag;
    assign way_changed[way] = way_next[way] != words[way] || corrected[way];
  end

  dir_slice_protocol u_protocol_miss (
    .opcode(lookup.opcode),
    .requester(lookup.host),
    .state(DIR_I),
    .holders('0),
    .owner(4'd0),
    .snoop_hosts(miss_snoop),
    .next_state(miss_next.state),
    .next_sharers(miss_next.sharers),
    .next_owner(miss_next.owner)
  );

  dir_slice_grant u_grant (
    .opcode(lookup.opcode),
    .install(install),
    .respond(respond),
    .response(response),
    .memory_read(memory_read),
    .grant(grant)
  );

  assign miss_next.tag = lookup_tag;

  // Select the hit way's results
  always_comb begin
    snoop_hosts = hit ? '0 : miss_snoop;
    next_word = hit ? '0 : miss_next;
    hit_word = '0;
    own_changed = 1'b0;
    foreign_holders = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      if (hit_way[way]) begin
        snoop_hosts = snoop_hosts | way_snoop[way];
        next_word = next_word | way_next[way];
        hit_word = hit_word | words[way];
        own_changed = own_changed | way_changed[way];
        foreign_holders = foreign_holders | way_foreign[way];
      end
    end
  end

  // Way for a line that misses
  dir_slice_victim u_victim (
    .empty(empty),
    .live(live),
    .poisoned(poisoned),
    .held(held),
    .near(near),
    .own_victim(own_victim),
    .pointer(victim_pointer),
    .found(way_found),
    .evict(way_evict),
    .way(way_choice),
    .way_grant(way_grant),
    .all_poisoned(all_poisoned),
    .retry(way_retry)
  );

  always_comb begin
    victim_word = '0;
    victim_hosts = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (way_grant[way]) begin
        victim_word = victim_word | words[way];
        victim_hosts = victim_hosts | way_all_hosts[way];
      end
    end
  end

  assign victim_has_hosts = |(way_grant & ~own_victim & {live[3] && way_all_hosts[3] != '0, live[2] && way_all_hosts[2] != '0,
                                                         live[1] && way_all_hosts[1] != '0, live[0] && way_all_hosts[0] != '0});

  // A miss in a set with a poisoned way first invalidates the line at every host
  assign may_broadcast = lookup.opcode == OP_MEMRDS || lookup.opcode == OP_MEMRDA
                         || lookup.opcode == OP_MEMRDI || lookup.opcode == OP_MEMINV;
  assign broadcast = !hit && (|poisoned) && lookup.invalidated != ALL_HOSTS && may_broadcast;

  // Decide the outcome
  always_comb begin
    rsp_push = 1'b0;
    rsp_data.opcode = response;
    rsp_data.host = lookup.host;
    rsp_data.tag = lookup.tag;
    mem_push = 1'b0;
    mem_data.line = full_line(lookup.line, slice_id);
    mem_data.tag = lookup.tag;
    mem_data.host = lookup.host;
    mem_data.grant = grant;
    mem_data.write = 1'b0;
    own_write = 1'b0;
    write.valid = 1'b0;
    write.bank = lookup.bank;
    write.set = lookup.set;
    write.way = hit_index;
    write.data = next_word;
    write.retire = 1'b1;
    write.entry = lookup.entry;
    update.valid = s2_valid && lookup.has_entry;
    update.entry = lookup.entry;
    update.bank = lookup.bank;
    update.set = lookup.set;
    update.state = ENTRY_RETIRE;
    update.snoop_hosts = '0;
    update.snoop_victim = 1'b0;
    update.victim_valid = 1'b0;
    update.victim_tag = victim_word.tag;
    update.held_valid = 1'b0;
    update.held_way = hit_index;
    update.held_victim = 1'b0;

    if (s2_valid) begin
      if (lookup.kind == KIND_CONFLICT) begin
        rsp_push = 1'b1;
        rsp_data.opcode = RSP_BICONFLICTACK;
      end else if (lookup.kind == KIND_ERROR) begin
        rsp_push = 1'b1;
        rsp_data.opcode = RSP_ERR;
      end else if (any_uncorrected) begin
        // Poison the way whose tag is lost and fail the request
        rsp_push = 1'b1;
        rsp_data.opcode = RSP_ERR;
        own_write = 1'b1;
        write.valid = 1'b1;
        write.way = uncorrected_index;
        write.data = '0;
        write.data.state = DIR_POISON;
        write.retire = lookup.has_entry;
        update.state = ENTRY_WRITE;
        update.held_valid = 1'b1;
        update.held_way = uncorrected_index;
      end else if (lookup.kind == KIND_WRITE) begin
        // A write is allowed from the owner or the only sharer
        rsp_push = 1'b1;
        if (foreign_holders) begin
          rsp_data.opcode = RSP_ERR;
        end else begin
          rsp_data.opcode = RSP_CMP;
          mem_push = 1'b1;
          mem_data.write = 1'b1;
          mem_data.grant = GRANT_I;
          if (hit) begin
            own_write = 1'b1;
            write.valid = 1'b1;
            write.data = hit_word;
            write.data.state = DIR_I;
            write.data.sharers = '0;
            write.data.owner = 4'd0;
            write.retire = lookup.has_entry;
            update.state = ENTRY_WRITE;
            update.held_valid = 1'b1;
          end
        end
      end else if (request && hit && (held_victim & hit_way) != '0) begin
        // The line is another entry's victim: wait until that entry retires
        update.state = set_event ? ENTRY_READY : ENTRY_WAIT_SET;
      end else if (request && !hit && all_poisoned && may_broadcast) begin
        // Fail a miss in a set with no way left, without a broadcast
        rsp_push = 1'b1;
        rsp_data.opcode = RSP_ERR;
      end else if (request && broadcast) begin
        update.state = ENTRY_BACKINV;
        update.snoop_hosts = ALL_HOSTS;
      end else if (request && hit && snoop_hosts != '0) begin
        update.state = ENTRY_BACKINV;
        update.snoop_hosts = snoop_hosts;
        update.held_valid = 1'b1;
      end else if (request && install && !hit && !way_found) begin
        // No way to install into: fail if every way is poisoned, else wait for a way of the set
        if (all_poisoned) begin
          rsp_push = 1'b1;
          rsp_data.opcode = RSP_ERR;
        end else if (way_retry || set_event) begin
          update.state = ENTRY_READY;
        end else begin
          update.state = ENTRY_WAIT_SET;
        end
      end else if (request && install && !hit && way_evict && victim_has_hosts) begin
        // Invalidate the victim's hosts before the line is installed
        update.state = ENTRY_BACKINV;
        update.snoop_hosts = victim_hosts;
        update.snoop_victim = 1'b1;
        update.victim_valid = 1'b1;
        update.held_valid = 1'b1;
        update.held_way = way_choice;
        update.held_victim = 1'b1;
      end else if (request) begin
        // Grant, and install the line or update its word
        rsp_push = respond;
        mem_push = memory_read;
        if (install && !hit) begin
          own_write = 1'b1;
          write.valid = 1'b1;
          write.way = way_choice;
          update.state = ENTRY_WRITE;
          update.held_valid = 1'b1;
          update.held_way = way_choice;
        end else if (hit) begin
          own_write = own_changed;
          write.valid = own_changed;
          update.state = own_changed ? ENTRY_WRITE : ENTRY_RETIRE;
          update.held_valid = own_changed;
        end
      end

      // Write a corrected word back when the lookup has no word of its own to write
      if (!own_write && any_corrected && !any_uncorrected) begin
        write.valid = 1'b1;
        write.way = corrected_index;
        write.data = words[corrected_index];
        write.retire = 1'b0;
      end
    end
  end

  // Hold the write for one cycle before its bank's queue takes it; the next lookup of the set reads it here
  assign staged_write = last_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_write.valid <= 1'b0;
    else
      last_write.valid <= write.valid;
  end

  always_ff @(posedge clk) begin
    last_write.bank <= write.bank;
    last_write.set <= write.set;
    last_write.way <= write.way;
    last_write.data <= write.data;
    last_write.retire <= write.retire;
    last_write.entry <= write.entry;
  end

  // Apply the entry's new state in the next cycle; the next lookup of the set takes its held way from here
  always_ff @(posedge clk) begin
    if (!rst_n)
      staged_update.valid <= 1'b0;
    else
      staged_update.valid <= update.valid;
  end

  always_ff @(posedge clk) begin
    staged_update.entry <= update.entry;
    staged_update.bank <= update.bank;
    staged_update.set <= update.set;
    staged_update.state <= update.state;
    staged_update.snoop_hosts <= update.snoop_hosts;
    staged_update.snoop_victim <= update.snoop_victim;
    staged_update.victim_valid <= update.victim_valid;
    staged_update.victim_tag <= update.victim_tag;
    staged_update.held_valid <= update.held_valid;
    staged_update.held_way <= update.held_way;
    staged_update.held_victim <= update.held_victim;
  end

  // Rotate the first victim candidate on every eviction
  always_ff @(posedge clk) begin
    if (!rst_n)
      victim_pointer <= 2'd0;
    else if (update.valid && update.snoop_victim)
      victim_pointer <= victim_pointer + 2'd1;
  end

  // Error flags, and the location of the last error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 1'b0;
      ecc_location <= '0;
    end else begin
      ecc_corrected <= s2_valid && any_corrected;
      ecc_uncorrected <= s2_valid && any_uncorrected;
      if (s2_valid && (any_corrected || any_uncorrected))
        ecc_location <= {lookup.bank, lookup.set, any_uncorrected ? uncorrected_index : corrected_index};
    end
  end

endmodule
