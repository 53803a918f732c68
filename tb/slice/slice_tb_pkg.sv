// Slice bench models and checks

package slice_tb_pkg;

  import dir_pkg::*;
  import dir_ref_pkg::*;

  typedef bit [SLICE_LINE_W-1:0] slice_line_t;

  // Host copy states; MODIFIED is an exclusive copy with data newer than memory
  typedef enum int {INVALID, SHARED, EXCLUSIVE, MODIFIED} host_state_e;

  // Why a host sent a transaction
  typedef enum int {
    PURPOSE_REQUEST,
    PURPOSE_WRITEBACK,
    PURPOSE_UNCACHED_WRITE,
    PURPOSE_CONFLICT,
    PURPOSE_ILLEGAL,
    PURPOSE_ROGUE_WRITE
  } purpose_e;

  // Snoop progress at a host
  typedef enum int {
    SNOOP_START,
    SNOOP_WAIT_ACK,
    SNOOP_WAIT_WRITE,
    SNOOP_ACT,
    SNOOP_WAIT_WRITEBACK,
    SNOOP_RESPOND,
    SNOOP_DONE
  } snoop_phase_e;

  // Run state
  longint unsigned cycle = 0;
  int unsigned error_count = 0;
  bit [1:0] slice_id = 2'd0;
  bit verbose = 1'b0;

  // Random source, the same in every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // Traffic settings of the run
  int issue_per_mille = 300;
  int birsp_delay_max = 8;
  int snoop_ack_ready_max = 4;
  int modify_percent = 40;
  int silent_drop_percent = 10;
  int uncached_write_percent = 4;
  int illegal_percent = 1;
  bit hosts_issue = 1'b0;
  bit flush_dirty = 1'b0;
  bit [HOSTS-1:0] snoop_hold = '0;
  slice_line_t line_pool[$];

  // Directed host behaviour: hosts that answer every BISnp with a BIConflict after a delay, and a fixed
  // BIRsp delay per host (negative: random up to birsp_delay_max)
  bit [HOSTS-1:0] conflict_always = '0;
  int conflict_delay = 0;
  int birsp_delay_fixed[HOSTS] = '{default: -1};

  // Directory as the specification defines it, applied in completion order
  dir_ref_model model = new();

  // Counters for the summary
  int unsigned requests_sent = 0;
  int unsigned completions = 0;
  int unsigned snoops_seen = 0;
  int unsigned conflicts_sent = 0;
  int unsigned writebacks_sent = 0;
  int unsigned memory_reads = 0;
  int unsigned memory_writes = 0;
  int unsigned errors_seen = 0;
  int unsigned version_count = 0;
  int unsigned evictions = 0;
  int unsigned broadcasts = 0;
  int unsigned lost_lines = 0;

  // Report a failed check
  int unsigned errors_printed = 0;

  function automatic void error(input string text);
    error_count++;
    errors_printed++;
    if (errors_printed <= 60)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors_printed == 60)
      $display("ERROR cycle %0d: further errors are counted, not printed", cycle);
  endfunction

  // Report a failed port check, printing only its first cycle
  int unsigned repeats[string];

  function automatic void error_once(input string kind, input string text);
    if (repeats.exists(kind)) begin
      repeats[kind]++;
      error_count++;
      return;
    end
    repeats[kind] = 0;
    error($sformatf("%s (later repeats of this check are counted, not printed)", text));
  endfunction

  function automatic void seed(input longint unsigned value);
    random_state = value * 64'h2545_F491_4F6C_DD1D + 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // Uniform in 0..limit-1
  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0)
      return 0;
    return int'(random64() % limit);
  endfunction

  function automatic bit chance(input int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  function automatic string op_name(input bit rwd, input logic [3:0] opcode);
    if (rwd) begin
      case (opcode)
        OP_MEMWR: return "MemWr";
        OP_BICONFLICT: return "BIConflict";
        default: return $sformatf("RwD-op%0d", opcode);
      endcase
    end
    case (opcode)
      OP_MEMRDS: return "MemRdS";
      OP_MEMRDA: return "MemRdA";
      OP_MEMRDI: return "MemRdI";
      OP_MEMINV: return "MemInv";
      OP_MEMCLNEVCT: return "MemClnEvct";
      default: return $sformatf("Req-op%0d", opcode);
    endcase
  endfunction

  function automatic string rsp_name(input logic [3:0] opcode);
    case (opcode)
      RSP_CMP: return "Cmp";
      RSP_CMP_S: return "Cmp-S";
      RSP_CMP_E: return "Cmp-E";
      RSP_BICONFLICTACK: return "BIConflictAck";
      RSP_ERR: return "error";
      default: return $sformatf("rsp-op%0d", opcode);
    endcase
  endfunction

  // Lines and their places
  function automatic logic [LINE_W-1:0] wide_line(input slice_line_t line);
    return full_line(line, slice_id);
  endfunction

  function automatic slice_line_t line_in(input logic [1:0] bank, input logic [SET_W-1:0] set,
                                          input logic [TAG_W-1:0] tag);
    logic [LINE_W-1:0] line;
    line = line_at(tag, slice_id, bank, set);
    return line[LINE_W-1:2];
  endfunction

  function automatic logic [1:0] bank_of_line(input slice_line_t line);
    return bank_of(wide_line(line));
  endfunction

  function automatic logic [SET_W-1:0] set_of_line(input slice_line_t line);
    return set_of(wide_line(line));
  endfunction

  // One request or RwD header from a host
  class txn_c;
    int id;
    bit rwd;
    logic [3:0] opcode;
    logic [3:0] host;
    logic [REQ_TAG_W-1:0] tag;
    slice_line_t line;
    purpose_e purpose;
    longint unsigned not_before;
    longint unsigned accept_cycle;
    longint unsigned response_cycle;
    longint unsigned memory_cycle;
    bit accepted;
    bit responded;
    bit completed;
    bit applied;
    bit memory_seen;
    logic [3:0] response;
    mem_cmd_t memory;
    int read_version;
    int write_base;
    int snoop_id;
    // Outcome that the reference model gave
    int expect_memory;
    int expect_grant;
    bit expect_write;
    int expect_completion;

    // Set by a test on the request whose lookup finds a double-bit error
    bit poison_detect;
    bit poison_has_candidate;
    slice_line_t poison_line;
    bit closed;
  endclass

  // Per line: what each host holds and what memory holds
  class line_c;
    slice_line_t line;
    host_state_e state[HOSTS];
    bit has_data[HOSTS];
    int base[HOSTS];
    int version[HOSTS];
    int busy[HOSTS];
    int grant_txn[HOSTS];
    int snooping[HOSTS];
    int memory_version;
    function new(input slice_line_t address);
      line = address;
      memory_version = 0;
      for (int host = 0; host < HOSTS; host++) begin
        state[host] = INVALID;
        has_data[host] = 1'b0;
        base[host] = -1;
        version[host] = 0;
        busy[host] = 0;
        grant_txn[host] = 0;
        snooping[host] = 0;
      end
    endfunction
  endclass

  // A BISnpInv being answered by its host
  class snoop_c;
    int id;
    int host;
    int entry;
    slice_line_t line;
    snoop_phase_e phase;
    longint unsigned arrive_cycle;
    longint unsigned respond_cycle;
    int txn_id;
    int request_id;
  endclass

  // A BIRspI waiting to be driven
  typedef struct {
    logic [3:0] host;
    logic [ENTRY_W-1:0] entry;
    longint unsigned not_before;
    int snoop_id;
  } birsp_item_t;

  // Every BISnp of a line to a host, with the cycle of its BIRsp
  typedef bit [SLICE_LINE_W+3:0] line_host_t;

  typedef struct {
    longint unsigned cycle;
    longint unsigned answered;
    int entry;
  } bisnp_time_t;

  bisnp_time_t bisnp_log[line_host_t][$];

  // Acceptance cycle of the request that last made each host a holder of a line
  longint unsigned holder_since[slice_line_t][HOSTS];

  // Bench state
  txn_c txns[int];
  int open_key[int];
  line_c lines[slice_line_t];
  snoop_c snoops[int];
  int snoop_pending[int];
  txn_c conflict_log[$];
  txn_c req_queue[$];
  txn_c rwd_queue[$];
  birsp_item_t birsp_queue[$];
  int next_txn_id = 1;
  int next_snoop_id = 1;
  logic [REQ_TAG_W-1:0] next_tag[HOSTS] = '{default: '0};

  // Per line: accepted Req not yet applied to the model, in acceptance order, and RwD waiting behind a MemRdI
  int req_order[slice_line_t][$];
  int rwd_waiting[slice_line_t][$];

  // Line states before the last few Req applied, for a MemWr judged on an active entry's copy
  typedef struct {
    longint unsigned cycle;
    ref_line_t state;
  } past_state_t;

  past_state_t past_states[slice_line_t][$];

  // A double-bit error in a set whose lost line is not yet known: {bank, set} to the line it may have held
  slice_line_t poison_candidate[int];
  longint unsigned poison_cycle[int];

  // Per-line order of memory commands: by completion and as seen at the port
  int memory_by_completion[slice_line_t][$];
  int memory_by_port[slice_line_t][$];


  // Event counters for the ECC checks
  int unsigned ecc_corrected_pulses = 0;
  int unsigned ecc_uncorrected_pulses = 0;
  logic [10:0] last_ecc_location = '0;

  function automatic int key_of(input logic [3:0] host, input logic [REQ_TAG_W-1:0] tag);
    return int'({host, tag});
  endfunction

  function automatic line_c line_record(input slice_line_t line);
    if (!lines.exists(line))
      lines[line] = new(line);
    return lines[line];
  endfunction

  function automatic int new_version();
    version_count++;
    return version_count;
  endfunction

  // Forget every transaction and copy, as after a slice reset
  function automatic void forget_all();
    txns.delete();
    open_key.delete();
    lines.delete();
    snoops.delete();
    snoop_pending.delete();
    conflict_log.delete();
    req_queue.delete();
    rwd_queue.delete();
    birsp_queue.delete();
    memory_by_completion.delete();
    memory_by_port.delete();
    bisnp_log.delete();
    holder_since.delete();
    past_states.delete();
    req_order.delete();
    rwd_waiting.delete();
    poison_candidate.delete();
    model.clear();
  endfunction

  // Pick a tag that no open transaction of the host uses
  function automatic logic [REQ_TAG_W-1:0] take_tag(input logic [3:0] host);
    logic [REQ_TAG_W-1:0] tag;
    for (int tries = 0; tries < 4096; tries++) begin
      tag = next_tag[host];
      next_tag[host] = next_tag[host] + 1;
      if (!open_key.exists(key_of(host, tag)))
        return tag;
    end
    error($sformatf("host %0d has no free tag", host));
    return '0;
  endfunction

  // Build a transaction and queue it for its port
  function automatic txn_c send(input logic [3:0] host, input bit rwd, input logic [3:0] opcode,
                                input slice_line_t line, input purpose_e purpose,
                                input longint unsigned delay);
    txn_c txn;
    line_c record;
    txn = new();
    txn.id = next_txn_id;
    next_txn_id++;
    txn.rwd = rwd;
    txn.opcode = opcode;
    txn.host = host;
    txn.tag = take_tag(host);
    txn.line = line;
    txn.purpose = purpose;
    txn.not_before = cycle + delay;
    txn.read_version = -1;
    txn.write_base = -1;
    txn.snoop_id = 0;
    txn.expect_memory = -1;
    txn.expect_grant = -1;
    txn.expect_write = 1'b0;
    txn.poison_detect = 1'b0;
    txn.poison_has_candidate = 1'b0;
    txn.expect_completion = -1;
    txn.completed = 1'b0;
    txn.applied = 1'b0;
    record = line_record(line);
    txns[txn.id] = txn;
    open_key[key_of(host, txn.tag)] = txn.id;
    if (purpose != PURPOSE_CONFLICT)
      record.busy[host] = txn.id;
    if (rwd)
      rwd_queue.push_back(txn);
    else
      req_queue.push_back(txn);
    requests_sent++;
    if (verbose)
      $display("cycle %0d: host %0d queues %s tag %0h line %h", cycle, host, op_name(rwd, opcode), txn.tag, line);
    return txn;
  endfunction

  // Host issues a request for a line, updating its own copy first
  function automatic txn_c host_request(input int host, input logic [3:0] opcode, input slice_line_t line,
                                        input longint unsigned delay);
    line_c record;
    record = line_record(line);
    if (opcode == OP_MEMCLNEVCT) begin
      record.state[host] = INVALID;
      record.has_data[host] = 1'b0;
    end
    return send(host[3:0], 1'b0, opcode, line, PURPOSE_REQUEST, delay);
  endfunction

  // Host writes a line back (dirty copy) or writes it without holding it
  function automatic txn_c host_write(input int host, input slice_line_t line, input longint unsigned delay);
    line_c record;
    txn_c txn;
    purpose_e purpose;
    int version;
    int base;
    record = line_record(line);
    if (record.state[host] == MODIFIED) begin
      purpose = PURPOSE_WRITEBACK;
      version = record.version[host];
      base = record.base[host];
      writebacks_sent++;
    end else begin
      purpose = PURPOSE_UNCACHED_WRITE;
      version = new_version();
      base = -1;
    end
    record.state[host] = INVALID;
    record.has_data[host] = 1'b0;
    txn = send(host[3:0], 1'b1, OP_MEMWR, line, purpose, delay);
    txn.write_base = base;
    return txn;
  endfunction

  // Host changes its exclusive copy
  function automatic void host_modify(input int host, input slice_line_t line);
    line_c record;
    record = line_record(line);
    if (!(record.state[host] inside {EXCLUSIVE, MODIFIED}) || !record.has_data[host])
      return;
    for (int other = 0; other < HOSTS; other++)
      if (other != host && record.state[other] != INVALID)
        error($sformatf("host %0d writes line %h while host %0d holds it in %s", host, line, other,
                        record.state[other].name()));
    record.state[host] = MODIFIED;
    record.version[host] = new_version();
  endfunction

  // Coherence of a grant at the hosts
  function automatic void check_grant(input int host, input slice_line_t line, input bit exclusive);
    line_c record;
    record = line_record(line);
    for (int other = 0; other < HOSTS; other++) begin
      if (other == host)
        continue;
      if (exclusive && record.state[other] != INVALID)
        error($sformatf("Cmp-E for line %h to host %0d while host %0d still holds it in %s", line, host, other,
                        record.state[other].name()));
      if (!exclusive && record.state[other] inside {EXCLUSIVE, MODIFIED})
        error($sformatf("Cmp-S for line %h to host %0d while host %0d holds it in %s", line, host, other,
                        record.state[other].name()));
    end
  endfunction

  // Release a transaction once it is applied and its memory command is settled
  function automatic void close_if_done(input txn_c txn);
    if (txn.closed || !txn.applied || !txn.completed)
      return;
    if (txn.expect_memory == 1 && !txn.memory_seen)
      return;
    txn.closed = 1'b1;
    open_key.delete(key_of(txn.host, txn.tag));
  endfunction

  function automatic bit is_memrdi(input txn_c txn);
    return !txn.rwd && txn.opcode == OP_MEMRDI;
  endfunction

  // A transfer accepted at req or rwd
  function automatic void on_accept(input txn_c txn);
    txn.accepted = 1'b1;
    txn.accept_cycle = cycle;
    if (!txn.rwd && txn.purpose != PURPOSE_ILLEGAL)
      req_order[txn.line].push_back(txn.id);
  endfunction

  // Response at the rsp port: the host learns its grant now; the model follows in the slice's order
  function automatic txn_c on_response(input slice_rsp_t response);
    int key;
    txn_c txn;
    line_c record;
    int host;
    key = key_of(response.host, response.tag);
    if (!open_key.exists(key)) begin
      error($sformatf("rsp %s for host %0d tag %0h matches no open request", rsp_name(response.opcode),
                      response.host, response.tag));
      return null;
    end
    txn = txns[open_key[key]];
    if (txn.responded || txn.completed) begin
      error($sformatf("second completion, rsp %s, for host %0d tag %0h (%s line %h)", rsp_name(response.opcode),
                      response.host, response.tag, op_name(txn.rwd, txn.opcode), txn.line));
      return null;
    end
    if (!txn.accepted) begin
      error($sformatf("rsp for host %0d tag %0h before its request was accepted", response.host, response.tag));
      return null;
    end
    txn.responded = 1'b1;
    txn.completed = 1'b1;
    txn.response = response.opcode;
    txn.response_cycle = cycle;
    completions++;
    if (response.opcode == RSP_ERR)
      errors_seen++;
    if (verbose)
      $display("cycle %0d: host %0d gets %s for %s tag %0h line %h", cycle, txn.host, rsp_name(response.opcode),
               op_name(txn.rwd, txn.opcode), txn.tag, txn.line);
    host = int'(txn.host);
    record = line_record(txn.line);

    // NDRs of one line keep the order in which their Reqs were accepted. An unknown opcode, which the
    // top answers in the full design, changes nothing and is judged where it comes.
    if (!txn.rwd && req_order.exists(txn.line) && txn.purpose != PURPOSE_ILLEGAL) begin
      int order[$];
      order = req_order[txn.line];
      foreach (order[index]) begin
        txn_c earlier;
        earlier = txns[order[index]];
        if (earlier.id == txn.id)
          break;
        if (!earlier.completed && !is_memrdi(earlier))
          error($sformatf("host %0d %s line %h completed before host %0d %s accepted earlier for that line",
                          host, op_name(txn.rwd, txn.opcode), txn.line, earlier.host,
                          op_name(earlier.rwd, earlier.opcode)));
      end
    end

    // Apply the grant to the host's copy
    if (!txn.rwd && txn.purpose == PURPOSE_REQUEST) begin
      if (response.opcode == RSP_CMP_S) begin
        check_grant(host, txn.line, 1'b0);
        record.state[host] = SHARED;
        record.grant_txn[host] = txn.id;
        record.has_data[host] = txn.read_version >= 0;
        if (txn.read_version >= 0)
          record.base[host] = txn.read_version;
      end else if (response.opcode == RSP_CMP_E) begin
        check_grant(host, txn.line, 1'b1);
        record.grant_txn[host] = txn.id;
        if (txn.opcode == OP_MEMINV) begin
          record.state[host] = MODIFIED;
          record.has_data[host] = 1'b1;
          record.base[host] = -1;
          record.version[host] = new_version();
        end else begin
          record.state[host] = EXCLUSIVE;
          record.has_data[host] = txn.read_version >= 0;
          if (txn.read_version >= 0)
            record.base[host] = txn.read_version;
        end
      end else if (response.opcode == RSP_ERR && record.state[host] != INVALID) begin
        record.state[host] = INVALID;
        record.has_data[host] = 1'b0;
      end
    end
    if (txn.purpose == PURPOSE_WRITEBACK && response.opcode != RSP_CMP)
      error($sformatf("writeback of dirty line %h by host %0d got %s: data lost", txn.line, host,
                      rsp_name(response.opcode)));
    if (txn.purpose != PURPOSE_CONFLICT && record.busy[host] == txn.id)
      record.busy[host] = 0;
    if (txn.applied) begin
      if (txn.expect_completion >= 0 && txn.response != txn.expect_completion[3:0])
        error($sformatf("host %0d %s tag %0h line %h: expected %s, seen %s", txn.host, op_name(txn.rwd, txn.opcode),
                        txn.tag, txn.line, rsp_name(txn.expect_completion[3:0]), rsp_name(txn.response)));
      close_if_done(txn);
    end else if (txn.purpose == PURPOSE_ILLEGAL) begin
      apply_txn(txn);
    end else if (txn.rwd) begin
      rwd_waiting[txn.line].push_back(txn.id);
    end
    settle_line(txn.line);
    return txn;
  endfunction

  // Apply what the slice has completed on a line, in the slice's order. Req follow acceptance order.
  // An RwD goes before every Req whose NDR had not come; against a MemRdI, which has no NDR, the memory
  // port orders a forwarded MemWr, and a refused one or a BIConflict changes no state.
  function automatic void settle_line(input slice_line_t line);
    txn_c head;
    txn_c waiting;
    bit progressed;
    int order[$];
    forever begin
      progressed = 1'b0;
      head = null;
      if (req_order.exists(line) && req_order[line].size() > 0)
        head = txns[req_order[line][0]];
      if (rwd_waiting.exists(line) && rwd_waiting[line].size() > 0) begin
        bit blocked;
        bit go;
        waiting = txns[rwd_waiting[line][0]];
        blocked = 1'b0;
        if (req_order.exists(line))
          order = req_order[line];
        else
          order.delete();
        foreach (order[index]) begin
          txn_c request;
          request = txns[order[index]];
          if (request.responded && request.response_cycle < waiting.response_cycle)
            blocked = 1'b1;
        end
        go = 1'b0;
        if (!blocked) begin
          if (head == null)
            go = 1'b1;
          else if (!is_memrdi(head))
            go = 1'b1;
          else if (waiting.response != RSP_CMP || waiting.opcode != OP_MEMWR)
            go = 1'b1;
          else if (waiting.memory_seen && (!head.memory_seen || waiting.memory_cycle < head.memory_cycle))
            go = 1'b1;
        end
        if (go) begin
          void'(rwd_waiting[line].pop_front());
          apply_txn(waiting);
          progressed = 1'b1;
        end
      end
      if (!progressed && head != null) begin
        if (head.completed && is_memrdi(head)) begin
          txn_c earlier_write;
          earlier_write = write_before(line, head);
          if (earlier_write != null) begin
            apply_txn(earlier_write);
            progressed = 1'b1;
          end
        end
      end
      if (!progressed && head != null) begin
        if (head.completed) begin
          void'(req_order[line].pop_front());
          apply_txn(head);
          progressed = 1'b1;
        end
      end
      if (!progressed)
        break;
    end
    if (req_order.exists(line) && req_order[line].size() == 0)
      req_order.delete(line);
    if (rwd_waiting.exists(line) && rwd_waiting[line].size() == 0)
      rwd_waiting.delete(line);
  endfunction

  // A forwarded MemWr of the line, not yet applied, whose write reached the memory port before the
  // MemRdI's read: it passed S3 first, though its NDR may still be on its way
  function automatic txn_c write_before(input slice_line_t line, input txn_c read);
    txn_c found;
    found = null;
    foreach (open_key[key]) begin
      txn_c txn;
      txn = txns[open_key[key]];
      if (txn.rwd && txn.opcode == OP_MEMWR && txn.line == line && !txn.applied && txn.memory_seen &&
          txn.memory_cycle < read.memory_cycle) begin
        if (found == null)
          found = txn;
        else if (txn.memory_cycle < found.memory_cycle)
          found = txn;
      end
    end
    return found;
  endfunction

  // One completed transaction against the reference model
  function automatic void apply_txn(input txn_c txn);
    ref_line_t previous;
    ref_outcome_t outcome;
    logic [3:0] seen;
    txn.applied = 1'b1;
    if (txn.rwd && rwd_waiting.exists(txn.line))
      for (int index = 0; index < rwd_waiting[txn.line].size(); index++)
        if (rwd_waiting[txn.line][index] == txn.id) begin
          rwd_waiting[txn.line].delete(index);
          break;
        end
    if (!txn.rwd || txn.opcode == OP_MEMWR)
      resolve_poison(txn);
    if (txn.rwd && txn.opcode == OP_MEMWR)
      resolve_write(txn);
    previous = model.get(wide_line(txn.line));
    if (txn.rwd && txn.opcode == OP_MEMWR && txn.response == RSP_ERR && refused_on_copy(txn)) begin
      outcome = error_outcome(previous);
    end else if (txn.poison_detect) begin
      outcome = error_outcome(previous);
      if (txn.poison_has_candidate) begin
        poison_candidate[set_index(txn.poison_line)] = txn.poison_line;
        poison_cycle[set_index(txn.poison_line)] = cycle;
      end
      else
        model.poison_free_way(set_key(wide_line(txn.line)));
    end else begin
      outcome = model.apply(txn.rwd, txn.opcode, txn.host, wide_line(txn.line));
    end
    if (!txn.rwd && !txn.poison_detect)
      check_back_invalidate(txn, previous, outcome.back_invalidate);
    if (!txn.rwd) begin
      past_state_t past;
      past.cycle = cycle;
      past.state = previous;
      past_states[txn.line].push_back(past);
      if (past_states[txn.line].size() > 4)
        void'(past_states[txn.line].pop_front());
    end
    if (!txn.rwd) begin
      logic [HOSTS-1:0] added;
      added = holders(model.get(wide_line(txn.line))) & ~holders(previous);
      if (outcome.completion == RSP_CMP_S || outcome.completion == RSP_CMP_E)
        added = added | (holders(outcome.next) & host_bit(txn.host));
      for (int host = 0; host < HOSTS; host++)
        if (added[host])
          holder_since[txn.line][host] = txn.accept_cycle;
    end
    seen = txn.responded ? txn.response : 4'd0;
    txn.expect_completion = int'(outcome.completion);
    if (txn.rwd && !txn.responded) begin
      // Applied from its memory command; its NDR is judged when it comes
    end else if (seen != outcome.completion)
      error($sformatf("host %0d %s tag %0h line %h on %s: expected %s, seen %s", txn.host, op_name(txn.rwd, txn.opcode),
                      txn.tag, txn.line, line_text(previous), outcome.completion == 0 ? "no NDR" : rsp_name(outcome.completion),
                      seen == 0 ? "no NDR" : rsp_name(seen)));
    txn.expect_memory = outcome.mem_valid ? 1 : 0;
    txn.expect_write = outcome.mem_write;
    txn.expect_grant = int'(outcome.mem_grant);
    if (txn.memory_seen)
      check_memory_command(txn);
    if (txn.expect_memory == 1) begin
      memory_by_completion[txn.line].push_back(txn.id);
      match_memory_order(txn.line);
    end
    close_if_done(txn);
  endfunction

  function automatic bit all_snooped(input slice_line_t line, input longint unsigned since);
    for (int host = 0; host < HOSTS; host++)
      if (!snooped_since(line, host, since))
        return 1'b0;
    return 1'b1;
  endfunction

  // A refused MemWr that the current state would accept: the slice judged it on the copy of an entry
  // that was active then, the state before a Req applied since the MemWr was accepted
  function automatic bit refused_on_copy(input txn_c txn);
    ref_outcome_t now;
    past_state_t pasts[$];
    now = model.peek(1'b1, OP_MEMWR, txn.host, wide_line(txn.line));
    if (now.completion == RSP_ERR || !past_states.exists(txn.line))
      return 1'b0;
    pasts = past_states[txn.line];
    foreach (pasts[index]) begin
      ref_outcome_t then;
      if (pasts[index].cycle < txn.accept_cycle)
        continue;
      then = predict(1'b1, OP_MEMWR, txn.host, pasts[index].state, 1'b0, 1'b0);
      if (then.completion == RSP_ERR)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A lost line of a set with a new poisoned way: a miss of that line broadcasts, a hit does not
  function automatic void resolve_poison(input txn_c txn);
    int place;
    place = set_index(txn.line);
    if (!poison_candidate.exists(place) || txn.poison_detect)
      return;

    // The owner's write leaves the line in I whether or not its way was the poisoned one. A BISnp of the
    // line to another host since the error is the broadcast of a miss, and a forwarded write from
    // another host is a miss, so in both cases the line was the lost one.
    if (txn.rwd) begin
      if (poison_candidate[place] == txn.line) begin
        bit broadcast;
        broadcast = 1'b0;
        for (int host = 0; host < HOSTS; host++)
          if (host != int'(txn.host) && snooped_since(txn.line, host, poison_cycle[place]))
            broadcast = 1'b1;
        if (!holders(model.get(wide_line(txn.line)))[txn.host] && txn.response == RSP_CMP)
          broadcast = 1'b1;
        if (broadcast) begin
          model.poison(wide_line(txn.line));
          lost_lines++;
        end else begin
          model.poison_free_way(set_key(wide_line(txn.line)));
        end
        poison_candidate.delete(place);
      end
      return;
    end
    if (poison_candidate[place] == txn.line && all_snooped(txn.line, txn.accept_cycle)) begin
      model.poison(wide_line(txn.line));
      poison_candidate.delete(place);
      lost_lines++;
      if (verbose)
        $display("cycle %0d: line %h was in the poisoned way", cycle, txn.line);
    end else if (poison_candidate[place] == txn.line || !model.lines.exists(wide_line(poison_candidate[place]))) begin
      model.poison_free_way(set_key(wide_line(txn.line)));
      poison_candidate.delete(place);
      if (verbose)
        $display("cycle %0d: the poisoned way of line %h's set was free", cycle, txn.line);
    end
  endfunction

  function automatic string line_text(input ref_line_t entry);
    case (entry.state)
      DIR_I: return "I";
      DIR_S: return $sformatf("S %04h", entry.sharers);
      DIR_E: return $sformatf("E host %0d", entry.owner);
      default: return $sformatf("state %0d", entry.state);
    endcase
  endfunction

  // Memory command against the reference model's outcome
  function automatic void check_memory_command(input txn_c txn);
    if (txn.expect_memory == 0) begin
      error($sformatf("host %0d %s line %h got %s and must send no memory command, yet sent a %s", txn.host,
                      op_name(txn.rwd, txn.opcode), txn.line, rsp_name(txn.response),
                      txn.memory.write ? "write" : "read"));
      return;
    end
    if (txn.memory.write != txn.expect_write)
      error($sformatf("mem_req for host %0d %s line %h is a %s", txn.host, op_name(txn.rwd, txn.opcode), txn.line,
                      txn.memory.write ? "write" : "read"));
    if (int'(txn.memory.grant) != txn.expect_grant)
      error($sformatf("mem_req for host %0d %s line %h has grant %0d, expected %0d", txn.host,
                      op_name(txn.rwd, txn.opcode), txn.line, txn.memory.grant, txn.expect_grant));
  endfunction

  function automatic int set_index(input slice_line_t line);
    return int'({bank_of_line(line), set_of_line(line)});
  endfunction

  // A BISnp of the line to the host, sent at or after a cycle and answered
  function automatic bit snooped_since(input slice_line_t line, input int host, input longint unsigned since);
    line_host_t key;
    bisnp_time_t sent[$];
    key = {line, host[3:0]};
    if (!bisnp_log.exists(key))
      return 1'b0;
    sent = bisnp_log[key];
    foreach (sent[index])
      if (sent[index].cycle >= since && sent[index].answered != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every host that the outcome must invalidate got a BISnp of the line after it became a holder (or,
  // for a host that holds nothing, after the request came in) and answered it before the completion.
  // The BISnp may be the request's own or an eviction's: either way the host gave the line up.
  function automatic void check_back_invalidate(input txn_c txn, input ref_line_t previous,
                                                input logic [HOSTS-1:0] needed);
    logic [HOSTS-1:0] missing;
    missing = '0;
    if (needed == '1)
      broadcasts++;
    for (int host = 0; host < HOSTS; host++) begin
      longint unsigned since;
      if (!needed[host])
        continue;
      since = txn.accept_cycle;
      if (holders(previous)[host] && holder_since.exists(txn.line))
        since = holder_since[txn.line][host];
      if (!snooped_since(txn.line, host, since))
        missing[host] = 1'b1;
    end
    if (missing != '0)
      error($sformatf("host %0d %s tag %0h line %h on %s completed before hosts %04h were back-invalidated", txn.host,
                      op_name(txn.rwd, txn.opcode), txn.tag, txn.line, line_text(previous), missing));
  endfunction

  // Hosts of a line that were snooped after they became holders: the slice may have evicted the line
  function automatic logic [HOSTS-1:0] snooped_holders(input slice_line_t line, input ref_line_t entry);
    logic [HOSTS-1:0] result;
    result = '0;
    for (int host = 0; host < HOSTS; host++)
      if (holders(entry)[host] && holder_since.exists(line) && snooped_since(line, host, holder_since[line][host]))
        result[host] = 1'b1;
    return result;
  endfunction

  // A write from a host that is not the only holder, to a line whose other holders were all snooped:
  // after an eviction the write finds the line in I, while the evicting entry or a request of the line
  // is active it is judged on that entry's copy. Only the completion tells them apart.
  function automatic void resolve_write(input txn_c txn);
    ref_line_t entry;
    logic [HOSTS-1:0] others;
    entry = model.get(wide_line(txn.line));
    others = holders(entry) & ~host_bit(txn.host);
    if (others == '0 || txn.response != RSP_CMP)
      return;
    if ((snooped_holders(txn.line, entry) & others) == others) begin
      void'(model.evict(wide_line(txn.line)));
      evictions++;
    end
  endfunction

  // Memory commands of one line leave in completion order
  function automatic void match_memory_order(input slice_line_t line);
    int by_completion;
    int by_port;
    while (memory_by_completion.exists(line) && memory_by_port.exists(line) &&
           memory_by_completion[line].size() > 0 && memory_by_port[line].size() > 0) begin
      by_completion = memory_by_completion[line].pop_front();
      by_port = memory_by_port[line].pop_front();
      if (by_completion != by_port)
        error($sformatf("line %h: memory command of host %0d tag %0h left before that of host %0d tag %0h, against completion order",
                        line, txns[by_port].host, txns[by_port].tag, txns[by_completion].host, txns[by_completion].tag));
    end
  endfunction

  // Memory command at the mem_req port
  function automatic void on_memory(input mem_cmd_t command);
    int order[$];
    int key;
    txn_c txn;
    line_c record;
    int host;
    key = key_of(command.host, command.tag);
    if (!open_key.exists(key)) begin
      error($sformatf("mem_req %s host %0d tag %0h line %h matches no open request", command.write ? "write" : "read",
                      command.host, command.tag, command.line));
      return;
    end
    txn = txns[open_key[key]];
    host = int'(txn.host);
    if (txn.memory_seen) begin
      error($sformatf("second mem_req for host %0d tag %0h (%s line %h)", host, txn.tag, op_name(txn.rwd, txn.opcode),
                      txn.line));
      return;
    end
    if (!txn.accepted)
      error($sformatf("mem_req for host %0d tag %0h before its request was accepted", host, txn.tag));
    txn.memory_seen = 1'b1;
    txn.memory = command;
    txn.memory_cycle = cycle;
    if (verbose)
      $display("cycle %0d: mem_req %s grant %0d for host %0d tag %0h line %h", cycle, command.write ? "write" : "read",
               command.grant, host, txn.tag, txn.line);
    if (command.line != wide_line(txn.line))
      error($sformatf("mem_req for host %0d tag %0h has line %h, expected %h", host, txn.tag, command.line,
                      wide_line(txn.line)));
    if (txn.applied)
      check_memory_command(txn);

    // Data: a write lands only when no other host holds data read from memory, and a read only when no
    // other host holds such data exclusive. A copy granted by MemInv was never read and is not judged here.
    record = line_record(txn.line);
    if (command.write && txn.purpose == PURPOSE_ROGUE_WRITE) begin
      memory_writes++;
    end else if (command.write) begin
      memory_writes++;
      for (int other = 0; other < HOSTS; other++)
        if (other != host && record.state[other] != INVALID && record.has_data[other] && record.base[other] >= 0)
          error($sformatf("write of line %h by host %0d reaches memory while host %0d holds a copy in %s", txn.line,
                          host, other, record.state[other].name()));
      if (txn.write_base >= 0 && txn.write_base != record.memory_version)
        error($sformatf("writeback of line %h by host %0d is based on version %0d, memory has %0d: a write was lost",
                        txn.line, host, txn.write_base, record.memory_version));
      record.memory_version = new_version();
    end else begin
      memory_reads++;
      for (int other = 0; other < HOSTS; other++)
        if (other != host && record.state[other] inside {EXCLUSIVE, MODIFIED} && record.has_data[other] &&
            record.base[other] >= 0)
          error($sformatf("read of line %h for host %0d reaches memory while host %0d holds it in %s", txn.line, host,
                          other, record.state[other].name()));
      txn.read_version = record.memory_version;
      if (record.grant_txn[host] == txn.id && record.state[host] != INVALID) begin
        record.has_data[host] = 1'b1;
        record.base[host] = txn.read_version;
      end
    end
    memory_by_port[txn.line].push_back(txn.id);
    if (txn.applied && txn.expect_memory == 1)
      match_memory_order(txn.line);

    // The read completes a MemRdI, in memory order with other MemRdI of its line
    if (is_memrdi(txn) && !txn.completed) begin
      txn.completed = 1'b1;
      completions++;
      if (record.busy[host] == txn.id)
        record.busy[host] = 0;
      order = req_order[txn.line];
      foreach (order[index]) begin
        txn_c earlier;
        earlier = txns[order[index]];
        if (earlier.id == txn.id)
          break;
        if (!earlier.completed && is_memrdi(earlier))
          error($sformatf("read of host %0d MemRdI line %h left before that of host %0d MemRdI accepted earlier",
                          host, txn.line, earlier.host));
      end
    end
    settle_line(txn.line);
    close_if_done(txn);
  endfunction

  // BISnpInv at the bisnp port
  function automatic void on_bisnp(input slice_bisnp_t bisnp);
    snoop_c snoop;
    line_c record;
    slice_line_t line;
    int key;
    snoops_seen++;
    line = bisnp.line[LINE_W-1:2];
    if (slice_of(bisnp.line) != slice_id)
      error($sformatf("BISnp line %h does not belong to slice %0d", bisnp.line, slice_id));
    if (int'(bisnp.entry) >= TRACK_ENTRIES)
      error($sformatf("BISnp names entry %0d of %0d", bisnp.entry, TRACK_ENTRIES));
    key = int'({bisnp.entry, bisnp.host});
    if (snoop_pending.exists(key))
      error($sformatf("second BISnp to host %0d from entry %0d before its BIRsp (line %h, earlier %h)", bisnp.host,
                      bisnp.entry, line, snoops[snoop_pending[key]].line));
    log_bisnp(line, int'(bisnp.host), int'(bisnp.entry));
    snoop = new();
    snoop.id = next_snoop_id;
    next_snoop_id++;
    snoop.host = int'(bisnp.host);
    snoop.entry = int'(bisnp.entry);
    snoop.line = line;
    snoop.phase = SNOOP_START;
    snoop.arrive_cycle = cycle;
    snoop.txn_id = 0;
    snoop.request_id = 0;
    snoops[snoop.id] = snoop;
    snoop_pending[key] = snoop.id;
    record = line_record(line);
    record.snooping[snoop.host]++;
    if (verbose)
      $display("cycle %0d: BISnp to host %0d entry %0d line %h", cycle, bisnp.host, bisnp.entry, line);
  endfunction

  // Keep the last few BISnps of each line and host
  function automatic void log_bisnp(input slice_line_t line, input int host, input int entry);
    bisnp_time_t seen;
    line_host_t key;
    key = {line, host[3:0]};
    seen.cycle = cycle;
    seen.answered = 0;
    seen.entry = entry;
    bisnp_log[key].push_back(seen);
    if (bisnp_log[key].size() > 8)
      void'(bisnp_log[key].pop_front());
    if (!line_has_request(line))
      evictions++;
  endfunction

  // An accepted Req of the line not yet complete
  function automatic bit line_has_request(input slice_line_t line);
    int order[$];
    if (!req_order.exists(line))
      return 1'b0;
    order = req_order[line];
    foreach (order[index])
      if (txns[order[index]].accepted)
        return 1'b1;
    return 1'b0;
  endfunction

  // Advance every snoop at its host
  function automatic void step_snoops();
    int ids[$];
    foreach (snoops[id])
      ids.push_back(id);
    foreach (ids[index])
      step_snoop(snoops[ids[index]]);
  endfunction

  function automatic void step_snoop(input snoop_c snoop);
    line_c record;
    txn_c busy_txn;
    txn_c txn;
    birsp_item_t item;
    if (snoop_hold[snoop.host])
      return;
    record = line_record(snoop.line);
    case (snoop.phase)
      SNOOP_START: begin
        busy_txn = null;
        if (record.busy[snoop.host] != 0)
          busy_txn = txns[record.busy[snoop.host]];
        if (conflict_always[snoop.host] && (busy_txn == null || !busy_txn.rwd)) begin
          txn = send(snoop.host[3:0], 1'b1, OP_BICONFLICT, snoop.line, PURPOSE_CONFLICT, conflict_delay);
          txn.snoop_id = snoop.id;
          snoop.txn_id = txn.id;
          snoop.request_id = busy_txn == null ? 0 : busy_txn.id;
          snoop.phase = SNOOP_WAIT_ACK;
          conflicts_sent++;
          conflict_log.push_back(txn);
        end else if (busy_txn == null) begin
          snoop.phase = SNOOP_ACT;
        end else if (!busy_txn.rwd) begin
          txn = send(snoop.host[3:0], 1'b1, OP_BICONFLICT, snoop.line, PURPOSE_CONFLICT,
                     random_below(snoop_ack_ready_max + 1));
          txn.snoop_id = snoop.id;
          snoop.txn_id = txn.id;
          snoop.request_id = busy_txn.id;
          snoop.phase = SNOOP_WAIT_ACK;
          conflicts_sent++;
          conflict_log.push_back(txn);
        end else begin
          snoop.txn_id = busy_txn.id;
          snoop.phase = SNOOP_WAIT_WRITE;
        end
      end
      SNOOP_WAIT_ACK: begin
        if (txns[snoop.txn_id].responded)
          snoop.phase = SNOOP_ACT;
      end
      SNOOP_WAIT_WRITE: begin
        if (txns[snoop.txn_id].responded)
          snoop.phase = SNOOP_ACT;
      end
      default: ;
    endcase

    // Write a dirty copy back first; drop a clean one
    if (snoop.phase == SNOOP_ACT) begin
      if (record.state[snoop.host] == MODIFIED) begin
        txn = host_write(snoop.host, snoop.line, 0);
        snoop.txn_id = txn.id;
        snoop.phase = SNOOP_WAIT_WRITEBACK;
      end else begin
        record.state[snoop.host] = INVALID;
        record.has_data[snoop.host] = 1'b0;
        snoop.respond_cycle = cycle + birsp_delay(snoop.host);
        snoop.phase = SNOOP_RESPOND;
      end
    end
    if (snoop.phase == SNOOP_WAIT_WRITEBACK && txns[snoop.txn_id].responded) begin
      snoop.respond_cycle = cycle + birsp_delay(snoop.host);
      snoop.phase = SNOOP_RESPOND;
    end
    if (snoop.phase == SNOOP_RESPOND && cycle >= snoop.respond_cycle) begin
      item.host = snoop.host[3:0];
      item.entry = snoop.entry[ENTRY_W-1:0];
      item.not_before = cycle;
      item.snoop_id = snoop.id;
      birsp_queue.push_back(item);
      snoop.phase = SNOOP_DONE;
    end
  endfunction

  function automatic longint unsigned birsp_delay(input int host);
    if (birsp_delay_fixed[host] >= 0)
      return longint'(birsp_delay_fixed[host]);
    return random_below(birsp_delay_max + 1);
  endfunction

  // BISnps of a line to one host, and the hosts that got one, at or after a cycle
  function automatic int bisnps_since(input slice_line_t line, input int host, input longint unsigned since);
    line_host_t key;
    int count;
    key = {line, host[3:0]};
    count = 0;
    if (bisnp_log.exists(key))
      foreach (bisnp_log[key][index])
        if (bisnp_log[key][index].cycle >= since)
          count++;
    return count;
  endfunction

  function automatic logic [HOSTS-1:0] snooped_hosts_since(input slice_line_t line, input longint unsigned since);
    logic [HOSTS-1:0] result;
    result = '0;
    for (int host = 0; host < HOSTS; host++)
      result[host] = bisnps_since(line, host, since) > 0;
    return result;
  endfunction

  // Cycle of the last BISnp of a line to a host, 0 if none
  function automatic longint unsigned last_bisnp_cycle(input slice_line_t line, input int host);
    line_host_t key;
    key = {line, host[3:0]};
    if (!bisnp_log.exists(key) || bisnp_log[key].size() == 0)
      return 0;
    return bisnp_log[key][bisnp_log[key].size() - 1].cycle;
  endfunction

  // Cycle at which a request completed at the ports: its NDR, or for a MemRdI its memory read
  function automatic longint unsigned completion_cycle(input txn_c txn);
    if (!txn.rwd && txn.opcode == OP_MEMRDI)
      return txn.memory_cycle;
    return txn.response_cycle;
  endfunction

  // BIRspI driven: the snoop is finished
  function automatic void on_birsp_sent(input birsp_item_t item);
    snoop_c snoop;
    line_c record;
    line_host_t key_sent;
    int key;
    if (!snoops.exists(item.snoop_id))
      return;
    snoop = snoops[item.snoop_id];
    key = int'({item.entry, item.host});
    if (snoop_pending.exists(key) && snoop_pending[key] == snoop.id)
      snoop_pending.delete(key);
    key_sent = {snoop.line, snoop.host[3:0]};
    if (bisnp_log.exists(key_sent))
      for (int index = 0; index < bisnp_log[key_sent].size(); index++)
        if (bisnp_log[key_sent][index].entry == snoop.entry && bisnp_log[key_sent][index].answered == 0) begin
          bisnp_log[key_sent][index].answered = cycle;
          break;
        end
    record = line_record(snoop.line);
    record.snooping[snoop.host]--;
    snoops.delete(item.snoop_id);
  endfunction

  // Random host behaviour for one cycle
  function automatic void step_hosts();
    int host;
    slice_line_t line;
    line_c record;
    if (!hosts_issue || line_pool.size() == 0)
      return;
    if (!chance(issue_per_mille))
      return;
    host = int'(random_below(HOSTS));
    line = line_pool[random_below(line_pool.size())];
    record = line_record(line);
    if (record.busy[host] != 0 || record.snooping[host] != 0)
      return;
    host_act(host, line, record);
  endfunction

  function automatic void host_act(input int host, input slice_line_t line, input line_c record);
    int pick;
    pick = int'(random_below(100));
    if (chance(illegal_percent * 10)) begin
      void'(send(host[3:0], random_below(2) == 1, random_illegal_opcode(), line, PURPOSE_ILLEGAL, 0));
      return;
    end
    case (record.state[host])
      INVALID: begin
        if (pick < 40)
          void'(host_request(host, OP_MEMRDS, line, 0));
        else if (pick < 62)
          void'(host_request(host, OP_MEMRDA, line, 0));
        else if (pick < 74)
          void'(host_request(host, OP_MEMRDI, line, 0));
        else if (pick < 86)
          void'(host_request(host, OP_MEMINV, line, 0));
        else if (pick < 86 + uncached_write_percent)
          void'(host_write(host, line, 0));
        else
          void'(host_request(host, OP_MEMCLNEVCT, line, 0));
      end
      SHARED: begin
        if (!record.has_data[host])
          return;
        if (pick < 30)
          void'(host_request(host, OP_MEMRDA, line, 0));
        else if (pick < 40)
          void'(host_request(host, OP_MEMINV, line, 0));
        else if (pick < 70)
          void'(host_request(host, OP_MEMCLNEVCT, line, 0));
        else if (pick < 70 + silent_drop_percent)
          host_drop(host, line);
      end
      EXCLUSIVE: begin
        if (!record.has_data[host])
          return;
        if (pick < modify_percent)
          host_modify(host, line);
        else if (pick < modify_percent + 25)
          void'(host_request(host, OP_MEMCLNEVCT, line, 0));
        else if (pick < modify_percent + 25 + silent_drop_percent)
          host_drop(host, line);
      end
      MODIFIED: begin
        if (pick < modify_percent)
          host_modify(host, line);
        else
          void'(host_write(host, line, 0));
      end
      default: ;
    endcase
  endfunction

  function automatic logic [3:0] random_illegal_opcode();
    logic [3:0] opcode;
    opcode = random_below(16);
    if (opcode >= 4'd1 && opcode <= 4'd5)
      opcode = 4'd0;
    return opcode;
  endfunction

  // Drop a clean copy without telling the directory
  function automatic void host_drop(input int host, input slice_line_t line);
    line_c record;
    record = line_record(line);
    if (record.state[host] == MODIFIED)
      return;
    record.state[host] = INVALID;
    record.has_data[host] = 1'b0;
  endfunction

  // Write back every dirty copy that is free to go
  function automatic void step_flush();
    foreach (lines[line]) begin
      for (int host = 0; host < HOSTS; host++) begin
        if (lines[line].state[host] == MODIFIED && lines[line].busy[host] == 0 && lines[line].snooping[host] == 0)
          void'(host_write(host, line, random_below(4)));
      end
    end
  endfunction

  // Work still open at the bench
  function automatic int open_work();
    return open_key.size() + snoops.size() + req_queue.size() + rwd_queue.size() + birsp_queue.size();
  endfunction

  function automatic int dirty_copies();
    int count;
    count = 0;
    foreach (lines[line])
      for (int host = 0; host < HOSTS; host++)
        if (lines[line].state[host] == MODIFIED)
          count++;
    return count;
  endfunction

  // Name what is still open, for a hang
  function automatic void report_open(input int limit);
    int shown;
    shown = 0;
    foreach (open_key[key]) begin
      txn_c txn;
      txn = txns[open_key[key]];
      if (shown < limit)
        error($sformatf("open: host %0d %s tag %0h line %h accepted %0d (cycle %0d) responded %0d memory %0d/%0d",
                        txn.host, op_name(txn.rwd, txn.opcode), txn.tag, txn.line, txn.accepted, txn.accept_cycle,
                        txn.responded, txn.memory_seen, txn.expect_memory));
      shown++;
    end
    foreach (snoops[id]) begin
      if (shown < limit)
        error($sformatf("open: snoop of host %0d entry %0d line %h in %s since cycle %0d", snoops[id].host,
                        snoops[id].entry, snoops[id].line, snoops[id].phase.name(), snoops[id].arrive_cycle));
      shown++;
    end
  endfunction

endpackage
