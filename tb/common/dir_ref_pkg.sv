// Directory reference model

package dir_ref_pkg;

  import dir_pkg::*;

  // Directory view of one line
  typedef struct packed {
    logic [2:0] state;
    logic [HOSTS-1:0] sharers;
    logic [3:0] owner;
  } ref_line_t;

  localparam ref_line_t LINE_INVALID = '{state: DIR_I, sharers: '0, owner: '0};

  // What the directory owes one request; completion 0 is no NDR
  typedef struct packed {
    logic [3:0] completion;
    logic mem_valid;
    logic mem_write;
    logic [1:0] mem_grant;
    logic [HOSTS-1:0] back_invalidate;
    logic allocate;
    ref_line_t next;
  } ref_outcome_t;

  // Where a line's word lives, {slice, bank, set}
  typedef logic [10:0] set_key_t;

  function automatic set_key_t set_key(input logic [LINE_W-1:0] line);
    return {slice_of(line), bank_of(line), set_of(line)};
  endfunction

  // Hosts that may hold the line
  function automatic logic [HOSTS-1:0] holders(input ref_line_t entry);
    logic [HOSTS-1:0] result;
    result = '0;
    if (entry.state == DIR_S)
      result = entry.sharers;
    if (entry.state == DIR_E)
      result[entry.owner] = 1'b1;
    return result;
  endfunction

  // Line held by the requester alone in E
  function automatic ref_line_t exclusive(input logic [3:0] host);
    ref_line_t entry;
    entry = LINE_INVALID;
    entry.state = DIR_E;
    entry.owner = host;
    return entry;
  endfunction

  // Line shared by the given hosts, or invalid when none is left
  function automatic ref_line_t shared(input logic [HOSTS-1:0] sharers);
    ref_line_t entry;
    entry = LINE_INVALID;
    if (sharers != '0) begin
      entry.state = DIR_S;
      entry.sharers = sharers;
    end
    return entry;
  endfunction

  function automatic logic [HOSTS-1:0] host_bit(input logic [3:0] host);
    logic [HOSTS-1:0] result;
    result = '0;
    result[host] = 1'b1;
    return result;
  endfunction

  // Error completion that changes nothing
  function automatic ref_outcome_t error_outcome(input ref_line_t entry);
    ref_outcome_t outcome;
    outcome = '0;
    outcome.completion = RSP_ERR;
    outcome.next = entry;
    return outcome;
  endfunction

  // Outcome of a shared request on a line in the given state.
  // set_poisoned: some way of the line's set is poisoned, so a miss that reads
  // or takes ownership first back-invalidates the line at every host.
  // set_full_poisoned: all four ways are poisoned, so such a miss has no way.
  function automatic ref_outcome_t predict(input logic rwd, input logic [3:0] opcode, input logic [3:0] host,
                                           input ref_line_t entry, input logic set_poisoned,
                                           input logic set_full_poisoned);
    ref_outcome_t outcome;
    logic [HOSTS-1:0] others;
    logic owner_is_requester;

    outcome = '0;
    outcome.next = entry;
    others = holders(entry) & ~host_bit(host);
    owner_is_requester = entry.state == DIR_E && entry.owner == host;

    // RwD channel
    if (rwd) begin
      if (opcode == OP_BICONFLICT) begin
        outcome.completion = RSP_BICONFLICTACK;
        return outcome;
      end
      if (opcode != OP_MEMWR)
        return error_outcome(entry);

      // Write back from the owner or the only sharer, or to an untracked line
      if (others != '0)
        return error_outcome(entry);
      outcome.completion = RSP_CMP;
      outcome.mem_valid = 1'b1;
      outcome.mem_write = 1'b1;
      outcome.mem_grant = GRANT_I;
      outcome.next = LINE_INVALID;
      return outcome;
    end

    // Eviction of a clean line never needs a way or a back-invalidate
    if (opcode == OP_MEMCLNEVCT) begin
      outcome.completion = RSP_CMP;
      if (entry.state == DIR_S)
        outcome.next = shared(entry.sharers & ~host_bit(host));
      if (owner_is_requester)
        outcome.next = LINE_INVALID;
      return outcome;
    end

    if (opcode != OP_MEMRDS && opcode != OP_MEMRDA && opcode != OP_MEMRDI && opcode != OP_MEMINV)
      return error_outcome(entry);

    // Miss in a set whose poisoned ways may have held this line
    if (entry.state == DIR_I && set_poisoned) begin
      if (set_full_poisoned)
        return error_outcome(entry);
      outcome.back_invalidate = '1;
    end

    // Owner of E needs no back-invalidate: it dropped the line silently
    if (entry.state == DIR_E && !owner_is_requester)
      outcome.back_invalidate = host_bit(entry.owner);

    case (opcode)
      OP_MEMRDS: begin
        outcome.completion = RSP_CMP_S;
        outcome.mem_valid = 1'b1;
        outcome.mem_grant = GRANT_S;
        if (entry.state == DIR_S)
          outcome.next = shared(entry.sharers | host_bit(host));
        else
          outcome.next = shared(host_bit(host));
      end
      OP_MEMRDA, OP_MEMINV: begin
        outcome.completion = RSP_CMP_E;
        outcome.mem_valid = opcode == OP_MEMRDA;
        outcome.mem_grant = outcome.mem_valid ? GRANT_E : GRANT_UNTRACKED;
        if (entry.state == DIR_S)
          outcome.back_invalidate = others;
        outcome.next = exclusive(host);
      end
      default: begin
        // The read data completes a MemRdI, so it gets no NDR
        outcome.completion = '0;
        outcome.mem_valid = 1'b1;
        outcome.mem_grant = GRANT_I;
        if (entry.state == DIR_E && !owner_is_requester)
          outcome.next = LINE_INVALID;
      end
    endcase

    outcome.allocate = entry.state == DIR_I && outcome.next.state != DIR_I;
    return outcome;
  endfunction

  // Outcome of a request outside the shared region: straight to its channel
  function automatic ref_outcome_t predict_pooled(input logic rwd, input logic [3:0] opcode);
    ref_outcome_t outcome;
    outcome = error_outcome(LINE_INVALID);
    if (rwd) begin
      if (opcode == OP_MEMWR) begin
        outcome.completion = RSP_CMP;
        outcome.mem_valid = 1'b1;
        outcome.mem_write = 1'b1;
      end
      if (opcode == OP_BICONFLICT)
        outcome.completion = RSP_BICONFLICTACK;
      return outcome;
    end
    case (opcode)
      OP_MEMRDS, OP_MEMRDA, OP_MEMRDI: begin
        outcome.completion = '0;
        outcome.mem_valid = 1'b1;
      end
      OP_MEMINV:
        outcome.completion = RSP_CMP_E;
      OP_MEMCLNEVCT:
        outcome.completion = RSP_CMP;
      default: ;
    endcase
    return outcome;
  endfunction

  // Directory contents of the whole device, one entry per tracked line
  class dir_ref_model;

    ref_line_t lines[logic [LINE_W-1:0]];
    int unsigned poisoned_ways[set_key_t];

    // Forget every line and every poisoned way, as a directory clear does
    function void clear();
      lines.delete();
      poisoned_ways.delete();
    endfunction

    // Forget one slice, after its reset and clear. The keys are collected first, because a simulator
    // may end the walk at a key that was deleted under it.
    function void clear_slice(input logic [1:0] slice);
      logic [LINE_W-1:0] gone_lines[$];
      set_key_t gone_keys[$];
      foreach (lines[line])
        if (slice_of(line) == slice)
          gone_lines.push_back(line);
      foreach (gone_lines[index])
        lines.delete(gone_lines[index]);
      foreach (poisoned_ways[key])
        if (key[10:9] == slice)
          gone_keys.push_back(key);
      foreach (gone_keys[index])
        poisoned_ways.delete(gone_keys[index]);
    endfunction

    function ref_line_t get(input logic [LINE_W-1:0] line);
      if (lines.exists(line))
        return lines[line];
      return LINE_INVALID;
    endfunction

    function void put(input logic [LINE_W-1:0] line, input ref_line_t entry);
      if (entry.state == DIR_I)
        lines.delete(line);
      else
        lines[line] = entry;
    endfunction

    function int unsigned poisoned(input logic [LINE_W-1:0] line);
      set_key_t key;
      key = set_key(line);
      if (poisoned_ways.exists(key))
        return poisoned_ways[key];
      return 0;
    endfunction

    // Predict a shared request without changing the directory
    function ref_outcome_t peek(input logic rwd, input logic [3:0] opcode, input logic [3:0] host,
                                input logic [LINE_W-1:0] line);
      int unsigned bad_ways;
      bad_ways = poisoned(line);
      return predict(rwd, opcode, host, get(line), bad_ways != 0, bad_ways >= WAYS);
    endfunction

    // Predict a shared request and apply its new state
    function ref_outcome_t apply(input logic rwd, input logic [3:0] opcode, input logic [3:0] host,
                                 input logic [LINE_W-1:0] line);
      ref_outcome_t outcome;
      outcome = peek(rwd, opcode, host, line);
      put(line, outcome.next);
      return outcome;
    endfunction

    // Victim chosen for a miss: its hosts are back-invalidated, then it leaves
    function logic [HOSTS-1:0] evict(input logic [LINE_W-1:0] line);
      logic [HOSTS-1:0] victims;
      victims = holders(get(line));
      lines.delete(line);
      return victims;
    endfunction

    // Double-bit error in a line's word: the request that reads it gets an
    // error, the way is poisoned, and the line is no longer tracked
    function void poison(input logic [LINE_W-1:0] line);
      set_key_t key;
      key = set_key(line);
      lines.delete(line);
      if (!poisoned_ways.exists(key))
        poisoned_ways[key] = 0;
      if (poisoned_ways[key] < WAYS)
        poisoned_ways[key]++;
    endfunction

    // Double-bit error in a free way
    function void poison_free_way(input set_key_t key);
      if (!poisoned_ways.exists(key))
        poisoned_ways[key] = 0;
      if (poisoned_ways[key] < WAYS)
        poisoned_ways[key]++;
    endfunction

    // Tracked lines of one set
    function int unsigned occupied(input set_key_t key);
      logic [LINE_W-1:0] line;
      int unsigned count;
      count = 0;
      if (lines.first(line) != 0) begin
        do begin
          if (set_key(line) == key)
            count++;
        end while (lines.next(line) != 0);
      end
      return count;
    endfunction

  endclass

endpackage
