// Top testbench hosts, memory and scoreboard

package dir_top_env_pkg;

  import dir_pkg::*;
  import dir_ref_pkg::*;

  typedef logic [LINE_W-1:0] line_t;

  // An NDR leaves at least two cycles after its lookup's decision, and a request accepted in cycle t
  // is decided in cycle t + 6 at the earliest, so an NDR up to four cycles after t was ordered first
  localparam int NDR_LEAD = 4;

  // Where a slice stands for the checks
  localparam int SLICE_OPEN = 0;
  localparam int SLICE_CLOSED = 1;
  localparam int SLICE_CHANGING = 2;

  // Steps of a host answering a BISnp
  localparam int SNOOP_CONFLICT = 0;
  localparam int SNOOP_WAIT = 1;
  localparam int SNOOP_WRITEBACK = 2;

  // Copies that the hosts really hold of one line
  typedef struct packed {
    logic [HOSTS-1:0] shared_copy;
    logic [HOSTS-1:0] exclusive_copy;
    logic [HOSTS-1:0] dirty;
  } copies_t;

  // One request from its queueing to its end
  typedef struct {
    int id;
    bit rwd;
    logic [3:0] opcode;
    logic [3:0] host;
    logic [REQ_TAG_W-1:0] tag;
    line_t line;
    bit shared_line;
    bit snoop_writeback;
    bit probe;
    bit keep;
    bit accepted;
    bit mem_seen;
    bit rsp_seen;
    bit applied;
    bit may_fail;
    bit must_fail;
    longint queue_cycle;
    longint accept_cycle;
    longint mem_cycle;
    longint rsp_cycle;
    mem_cmd_t mem;
    logic [3:0] completion;
    ref_outcome_t expected;
    int unsigned version;
  } request_t;

  // One BISnp that a host still has to answer
  typedef struct {
    logic [3:0] host;
    line_t line;
    logic [BI_TAG_W-1:0] bi_tag;
    int phase;
    longint due;
    int conflict_id;
    int request_id;
    int writeback_id;
  } snoop_t;

  // One BIRsp waiting for its port
  typedef struct {
    logic [3:0] host;
    line_t line;
    logic [BI_TAG_W-1:0] bi_tag;
  } birsp_t;

  // One BISnp as seen at a head port
  typedef struct {
    longint cycle;
    logic [3:0] host;
    line_t line;
    logic [BI_TAG_W-1:0] bi_tag;
  } snoop_seen_t;

  class dir_top_env;

    // Random source, the same in every simulator
    int unsigned random_state;

    // Traffic and back-pressure settings
    int rsp_ready_pct;
    int bisnp_ready_pct;
    int mem_ready_pct;
    int req_rate_pct;
    int rwd_rate_pct;
    int pooled_pct;
    int drop_pct;
    int snoop_delay_min;
    int snoop_delay_max;
    int bisnp_gap[HEADS];
    logic [HOSTS-1:0] slow_hosts;
    int slow_delay;
    int host_delay[logic [3:0]];
    int completion_timeout;
    bit traffic_on;
    bit workload;
    int workload_read_pct;
    bit writes_untracked;
    line_t shared_pool[$];
    line_t pooled_pool[$];
    line_t untracked_pool[$];
    logic [31:0] shared_base;
    logic [31:0] shared_limit;
    bit shared_enabled;
    int slice_mode[SLICES];

    // Scoreboard
    dir_ref_model model;
    longint cycle;
    int errors;
    int next_id;
    logic [REQ_TAG_W-1:0] next_tag[HOSTS];
    request_t requests[int];
    int id_of_key[logic [15:0]];
    request_t finished[int];
    bit abandoned_key[logic [15:0]];
    string ended[logic [15:0]];
    copies_t copies[line_t];
    int unsigned copy_version[logic [LINE_W+3:0]];
    int unsigned latest[line_t];
    longint latest_cycle[line_t];
    longint dirty_cycle[logic [LINE_W+3:0]];
    int unsigned memory[line_t];
    logic [HOSTS-1:0] recent_holders[line_t];
    snoop_t snoops[$];
    snoop_seen_t snoop_log[$];

    // Pooled writes that carry a version, and the newest one per line that got its Cmp
    bit check_pooled_data;
    int unsigned pooled_done[line_t];

    // Hosts that may still get a BISnp sent before a slice reset, and how many came
    bit stale_pairs[logic [LINE_W+3:0]];
    int unsigned stale_snoops;

    // Hosts that drop a clean copy as a BISnp arrives and answer it late
    bit late_answers;
    int late_min;
    int late_max;
    int unsigned late_snoops;

    // Shared requests whose NDR came before their memory command, in NDR order
    int ndr_first[$];

    // Events of one line are printed with +watch_line=HEX
    line_t watch_line;
    bit watching;

    // Indexes of the requests and snoops by line and by host and line
    int line_requests[line_t];
    int line_accepted_reqs[line_t];
    int host_line_requests[logic [LINE_W+3:0]];
    int host_line_writes[logic [LINE_W+3:0]];
    int host_line_req_id[logic [LINE_W+3:0]];
    int line_snoops[line_t];
    int host_line_snoops[logic [LINE_W+3:0]];
    bit log_snoops;

    // Port queues and what each port drives now
    int req_queue[HEADS][$];
    int rwd_queue[HEADS][$];
    birsp_t birsp_queue[HEADS][$];
    bit req_valid[HEADS];
    bit rwd_valid[HEADS];
    bit birsp_valid[HEADS];
    logic [63:0] req_data[HEADS];
    logic [63:0] rwd_data[HEADS];
    logic [31:0] birsp_data[HEADS];
    int req_current[HEADS];
    int rwd_current[HEADS];
    bit rsp_ready[HEADS];
    bit bisnp_ready[HEADS];
    bit mem_ready[SLICES];

    // Figures
    bit count_window;
    int unsigned lookups[SLICES];
    int unsigned rwd_lookups[SLICES];
    int unsigned req_stalls[HEADS];
    int unsigned rwd_stalls[HEADS];
    int unsigned rsp_count[HEADS];
    int max_probe_latency;
    int probes;
    int unsigned completed_shared;
    int unsigned completed_pooled;
    int unsigned snoops_seen;
    int bi_life;
    int bi_life_before;
    int unsigned earlier_life_snoops;
    int unsigned earlier_life_left[HEADS];
    int unsigned conflicts_sent;
    int unsigned writebacks_sent;
    int unsigned snoop_writebacks;
    int unsigned evictions_seen;
    int unsigned error_completions;

    function new(input int unsigned seed);
      random_state = seed == 0 ? 32'h1234_5678 : seed;
      model = new();
      forget_lives();
      rsp_ready_pct = 100;
      bisnp_ready_pct = 100;
      mem_ready_pct = 100;
      req_rate_pct = 0;
      rwd_rate_pct = 0;
      pooled_pct = 0;
      drop_pct = 0;
      snoop_delay_min = 2;
      snoop_delay_max = 30;
      completion_timeout = 4000;
      shared_enabled = 1'b0;
      for (int slice = 0; slice < SLICES; slice++)
        slice_mode[slice] = SLICE_CLOSED;
      for (int head = 0; head < HEADS; head++) begin
        req_current[head] = -1;
        rwd_current[head] = -1;
        rsp_ready[head] = 1'b1;
        bisnp_ready[head] = 1'b1;
      end
      for (int channel = 0; channel < SLICES; channel++)
        mem_ready[channel] = 1'b1;
      for (int host = 0; host < HOSTS; host++)
        next_tag[host] = REQ_TAG_W'(host * 97);
    endfunction

    // Draw a number
    function int unsigned random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int unsigned below(input int unsigned limit);
      return limit == 0 ? 0 : random() % limit;
    endfunction

    function bit chance(input int pct);
      return int'(below(100)) < pct;
    endfunction

    // Time a host takes to look at a BISnp
    function int snoop_delay(input logic [3:0] host);
      if (host_delay.exists(host))
        return host_delay[host];
      if (slow_hosts[host])
        return slow_delay;
      return snoop_delay_min + int'(below(snoop_delay_max - snoop_delay_min + 1));
    endfunction

    // Report a failed check
    function void fail(input string text);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function string op_name(input bit rwd, input logic [3:0] opcode);
      if (rwd)
        return opcode == OP_MEMWR ? "MemWr" : opcode == OP_BICONFLICT ? "BIConflict" : $sformatf("RwD%0d", opcode);
      case (opcode)
        OP_MEMRDS: return "MemRdS";
        OP_MEMRDA: return "MemRdA";
        OP_MEMRDI: return "MemRdI";
        OP_MEMINV: return "MemInv";
        OP_MEMCLNEVCT: return "MemClnEvct";
        default: return $sformatf("Req%0d", opcode);
      endcase
    endfunction

    function string rsp_name(input logic [3:0] opcode);
      case (opcode)
        RSP_CMP: return "Cmp";
        RSP_CMP_S: return "Cmp-S";
        RSP_CMP_E: return "Cmp-E";
        RSP_BICONFLICTACK: return "BIConflictAck";
        RSP_ERR: return "error";
        4'h0: return "none";
        default: return $sformatf("rsp%0d", opcode);
      endcase
    endfunction

    function string describe(input request_t request);
      return $sformatf("%s host %0d tag 0x%03h line 0x%012h (slice %0d bank %0d set %0d)%s",
                       op_name(request.rwd, request.opcode), request.host, request.tag, request.line,
                       slice_of(request.line), bank_of(request.line), set_of(request.line),
                       request.shared_line ? string'("") : string'(" pooled"));
    endfunction

    // Shared-region decode of the registers
    function bit is_shared(input line_t line);
      return shared_enabled && line[44:13] >= shared_base && line[44:13] <= shared_limit;
    endfunction

    function copies_t copies_of(input line_t line);
      if (copies.exists(line))
        return copies[line];
      return '0;
    endfunction

    function int cache_state(input logic [3:0] host, input line_t line);
      copies_t entry;
      entry = copies_of(line);
      if (entry.exclusive_copy[host])
        return 2;
      if (entry.shared_copy[host])
        return 1;
      return 0;
    endfunction

    function int unsigned latest_of(input line_t line);
      return latest.exists(line) ? latest[line] : 0;
    endfunction

    function int unsigned memory_of(input line_t line);
      return memory.exists(line) ? memory[line] : 0;
    endfunction

    // Coherence of the hosts' real copies
    function void check_copies(input line_t line, input string when);
      copies_t entry;
      entry = copies_of(line);
      if ($countones(entry.exclusive_copy) > 1)
        fail($sformatf("line 0x%012h held in E by hosts %04h after %s", line, entry.exclusive_copy, when));
      if (entry.exclusive_copy != '0 && entry.shared_copy != '0)
        fail($sformatf("line 0x%012h held in E by %04h and in S by %04h after %s", line, entry.exclusive_copy,
                       entry.shared_copy, when));
      if ((entry.dirty & ~entry.exclusive_copy) != '0)
        fail($sformatf("line 0x%012h dirty outside E after %s", line, when));
    endfunction

    function void set_copy(input logic [3:0] host, input line_t line, input int state, input bit dirty,
                           input int unsigned version, input string when);
      copies_t entry;
      entry = copies_of(line);
      entry.shared_copy[host] = state == 1;
      entry.exclusive_copy[host] = state == 2;
      entry.dirty[host] = dirty;
      if (entry == '0)
        copies.delete(line);
      else
        copies[line] = entry;
      copy_version[{line, host}] = version;
      if (dirty)
        dirty_cycle[{line, host}] = cycle;
      check_copies(line, when);
    endfunction

    // Request bookkeeping
    function logic [15:0] key_of(input logic [3:0] host, input logic [REQ_TAG_W-1:0] tag);
      return {host, tag};
    endfunction

    function logic [REQ_TAG_W-1:0] take_tag(input logic [3:0] host);
      logic [REQ_TAG_W-1:0] tag;
      for (int tries = 0; tries < 4096; tries++) begin
        tag = next_tag[host];
        next_tag[host] = next_tag[host] + 1;
        if (!id_of_key.exists(key_of(host, tag)) && !abandoned_key.exists(key_of(host, tag)))
          return tag;
      end
      fail($sformatf("host %0d has no free tag", host));
      return '0;
    endfunction

    function int count_of(const ref int counts[line_t], input line_t line);
      return counts.exists(line) ? counts[line] : 0;
    endfunction

    function int host_count_of(const ref int counts[logic [LINE_W+3:0]], input logic [3:0] host, input line_t line);
      return counts.exists({line, host}) ? counts[{line, host}] : 0;
    endfunction

    function bit host_busy(input logic [3:0] host, input line_t line);
      return host_count_of(host_line_requests, host, line) != 0 || host_count_of(host_line_snoops, host, line) != 0;
    endfunction

    function bit line_busy(input line_t line);
      return count_of(line_requests, line) != 0 || count_of(line_snoops, line) != 0;
    endfunction

    // Keep the indexes as requests come and go
    function void index_request(input request_t request, input int delta);
      line_requests[request.line] = count_of(line_requests, request.line) + delta;
      host_line_requests[{request.line, request.host}] =
        host_count_of(host_line_requests, request.host, request.line) + delta;
      if (request.rwd && request.opcode == OP_MEMWR)
        host_line_writes[{request.line, request.host}] =
          host_count_of(host_line_writes, request.host, request.line) + delta;
      if (!request.rwd) begin
        if (delta > 0)
          host_line_req_id[{request.line, request.host}] = request.id;
        else if (host_line_req_id.exists({request.line, request.host}) &&
                 host_line_req_id[{request.line, request.host}] == request.id)
          host_line_req_id.delete({request.line, request.host});
        if (delta < 0 && request.accepted)
          line_accepted_reqs[request.line] = count_of(line_accepted_reqs, request.line) - 1;
      end
    endfunction

    function void index_snoop(input snoop_t snoop, input int delta);
      line_snoops[snoop.line] = count_of(line_snoops, snoop.line) + delta;
      host_line_snoops[{snoop.line, snoop.host}] = host_count_of(host_line_snoops, snoop.host, snoop.line) + delta;
    endfunction

    function void remove_request(input int id);
      index_request(requests[id], -1);
      id_of_key.delete(key_of(requests[id].host, requests[id].tag));
      requests.delete(id);
    endfunction

    // Queue a request at its head; a front request goes before the others
    function int issue(input bit rwd, input logic [3:0] opcode, input logic [3:0] host, input line_t line,
                       input bit front = 1'b0);
      request_t request;
      request = '{default: 0};
      request.id = next_id;
      next_id++;
      request.rwd = rwd;
      request.opcode = opcode;
      request.host = host;
      request.tag = take_tag(host);
      request.line = line;
      request.shared_line = is_shared(line);
      request.queue_cycle = cycle;
      requests[request.id] = request;
      id_of_key[key_of(host, request.tag)] = request.id;
      index_request(request, 1);
      if (rwd) begin
        if (front)
          rwd_queue[host[3:2]].push_front(request.id);
        else
          rwd_queue[host[3:2]].push_back(request.id);
      end else begin
        if (front)
          req_queue[host[3:2]].push_front(request.id);
        else
          req_queue[host[3:2]].push_back(request.id);
      end
      return request.id;
    endfunction

    function bit done(input int id);
      return !requests.exists(id);
    endfunction

    function int outstanding();
      return requests.num();
    endfunction

    // Write back a dirty copy: the host gives the line up as it sends
    function int write_back(input logic [3:0] host, input line_t line, input bit front);
      int id;
      int unsigned version;
      version = copy_version.exists({line, host}) ? copy_version[{line, host}] : 0;
      id = issue(1'b1, OP_MEMWR, host, line, front);
      requests[id].version = version;
      set_copy(host, line, 0, 1'b0, 0, "write-back");
      writebacks_sent++;
      return id;
    endfunction

    // The owner writes its line, so its copy becomes the newest version
    function void make_dirty(input logic [3:0] host, input line_t line);
      latest[line] = latest_of(line) + 1;
      latest_cycle[line] = cycle;
      set_copy(host, line, 2, 1'b1, latest[line], $sformatf("write by host %0d", host));
    endfunction

    // Every host gives up the shared region: dirty lines are written back, clean ones dropped
    function void release_all();
      line_t lines[$];
      foreach (copies[line])
        lines.push_back(line);
      foreach (lines[index])
        for (int host = 0; host < HOSTS; host++) begin
          if (copies_of(lines[index]).dirty[host])
            void'(write_back(4'(host), lines[index], 1'b0));
          else if (cache_state(4'(host), lines[index]) != 0)
            set_copy(4'(host), lines[index], 0, 1'b0, 0, "release");
        end
    endfunction

    // Hosts that got a BISnp for a line since the log was cleared
    function logic [HOSTS-1:0] snooped(input line_t line);
      logic [HOSTS-1:0] result;
      result = '0;
      foreach (snoop_log[index])
        if (snoop_log[index].line == line)
          result[snoop_log[index].host] = 1'b1;
      return result;
    endfunction

    // Write to a line that no host holds, as the workload does
    function int write_untracked(input logic [3:0] host, input line_t line);
      int id;
      latest[line] = latest_of(line) + 1;
      latest_cycle[line] = cycle;
      id = issue(1'b1, OP_MEMWR, host, line);
      requests[id].version = latest[line];
      return id;
    endfunction

    // Drop every request and snoop, as a reset of the whole block does
    function void abandon_all();
      foreach (requests[id])
        abandoned_key[key_of(requests[id].host, requests[id].tag)] = 1'b1;
      requests.delete();
      id_of_key.delete();
      snoops.delete();
      line_requests.delete();
      line_accepted_reqs.delete();
      host_line_requests.delete();
      host_line_writes.delete();
      host_line_req_id.delete();
      line_snoops.delete();
      host_line_snoops.delete();
      ndr_first.delete();
      for (int head = 0; head < HEADS; head++) begin
        req_queue[head].delete();
        rwd_queue[head].delete();
        birsp_queue[head].delete();
        req_valid[head] = 1'b0;
        rwd_valid[head] = 1'b0;
        birsp_valid[head] = 1'b0;
        req_current[head] = -1;
        rwd_current[head] = -1;
      end
    endfunction

    // Drop the requests and snoops of one slice's shared lines. Hosts that keep their snoops still
    // answer them.
    function void abandon_slice(input int slice, input bit keep_snoops = 1'b0);
      int ids[$];
      foreach (requests[id])
        if (requests[id].shared_line && slice_of(requests[id].line) == slice && requests[id].accepted)
          ids.push_back(id);
      foreach (ids[index]) begin
        abandoned_key[key_of(requests[ids[index]].host, requests[ids[index]].tag)] = 1'b1;
        remove_request(ids[index]);
      end
      if (keep_snoops)
        return;
      for (int index = snoops.size() - 1; index >= 0; index--)
        if (slice_of(snoops[index].line) == slice) begin
          index_snoop(snoops[index], -1);
          snoops.delete(index);
        end
    endfunction

    // Forget the hosts' copies and the directory of one slice.
    // Dirty data in it is lost on purpose, so memory becomes the newest version.
    function void forget_slice(input int slice);
      line_t line;
      line_t lines[$];
      foreach (copies[line_key])
        if (slice_of(line_key) == slice)
          lines.push_back(line_key);
      foreach (lines[index])
        copies.delete(lines[index]);
      foreach (latest[line_key])
        if (slice_of(line_key) == slice)
          latest[line_key] = memory_of(line_key);
      foreach (recent_holders[line_key])
        if (slice_of(line_key) == slice)
          recent_holders[line_key] = '0;
      model.clear_slice(2'(slice));
    endfunction

    // Forget the directory of one slice but not the hosts' copies, which the hosts release themselves
    function void clear_directory(input int slice);
      foreach (recent_holders[line_key])
        if (slice_of(line_key) == slice)
          recent_holders[line_key] = '0;
      model.clear_slice(2'(slice));
    endfunction

    // Note every host that a BISnp sent before a slice reset may still reach
    function void note_stale_snoops();
      foreach (model.lines[line_key])
        for (int host = 0; host < HOSTS; host++)
          if (holders(model.lines[line_key])[host])
            stale_pairs[{line_key, 4'(host)}] = 1'b1;
      foreach (recent_holders[line_key])
        for (int host = 0; host < HOSTS; host++)
          if (recent_holders[line_key][host])
            stale_pairs[{line_key, 4'(host)}] = 1'b1;
      foreach (host_line_req_id[pair])
        stale_pairs[pair] = 1'b1;
    endfunction

    // Host-side effects of a finished request
    function void finish(input int id);
      request_t request;
      int unsigned version;
      int latency;
      request = requests[id];

      if (request.probe) begin
        latency = int'((request.mem_cycle > request.rsp_cycle ? request.mem_cycle : request.rsp_cycle) -
                       request.accept_cycle);
        if (!request.mem_seen)
          latency = int'(request.rsp_cycle - request.accept_cycle);
        probes++;
        if (latency > max_probe_latency)
          max_probe_latency = latency;
      end

      if (request.shared_line && !request.rwd) begin
        case (request.completion)
          RSP_CMP_S: begin
            set_copy(request.host, request.line, 1, 1'b0, request.version,
                     $sformatf("Cmp-S to host %0d", request.host));
          end
          RSP_CMP_E: begin
            if (request.opcode == OP_MEMINV || chance(50)) begin
              version = latest_of(request.line) + 1;
              latest[request.line] = version;
              latest_cycle[request.line] = cycle;
              set_copy(request.host, request.line, 2, 1'b1, version, $sformatf("Cmp-E to host %0d", request.host));
            end else begin
              set_copy(request.host, request.line, 2, 1'b0, request.version,
                       $sformatf("Cmp-E to host %0d", request.host));
            end
          end
          default: ;
        endcase
      end

      // A clean eviction ordered after every snoop of its line: the host is no longer a holder
      if (!request.rwd && request.opcode == OP_MEMCLNEVCT && recent_holders.exists(request.line) &&
          cache_state(request.host, request.line) == 0)
        recent_holders[request.line][request.host] = 1'b0;

      if (request.rwd && request.opcode == OP_MEMWR && request.shared_line && request.completion == RSP_ERR &&
          request.snoop_writeback && slice_mode[slice_of(request.line)] == SLICE_OPEN)
        fail($sformatf("write-back lost: %s got an error completion", describe(request)));

      // Continue the snoops that waited for this request
      foreach (snoops[index]) begin
        if (snoops[index].conflict_id == id && snoops[index].phase == SNOOP_CONFLICT) begin
          // A request granted before the BIConflict entered must have its NDR ahead of the ack
          if (requests.exists(snoops[index].request_id) && slice_mode[slice_of(request.line)] == SLICE_OPEN) begin
            request_t earlier;
            earlier = requests[snoops[index].request_id];
            if (!earlier.rsp_seen && earlier.mem_seen && earlier.mem_cycle < request.accept_cycle &&
                earlier.expected.completion != '0)
              fail($sformatf("BIConflictAck at %0d overtook the NDR of %s, granted by cycle %0d", cycle,
                             describe(earlier), earlier.mem_cycle));
          end
          snoops[index].phase = SNOOP_WAIT;
          snoops[index].due = cycle + snoop_delay(snoops[index].host);
        end
        if (snoops[index].writeback_id == id && snoops[index].phase == SNOOP_WRITEBACK) begin
          snoops[index].phase = SNOOP_WAIT;
          snoops[index].due = cycle + 1 + below(4);
        end
      end

      if (request.keep)
        finished[id] = request;
      ended[key_of(request.host, request.tag)] = $sformatf("%s accepted at %0d, %s at %0d%s", describe(request),
                                                          request.accept_cycle, rsp_name(request.completion),
                                                          request.rsp_cycle,
                                                          request.mem_seen ? $sformatf(", memory at %0d", request.mem_cycle) : "");
      if (request.shared_line)
        completed_shared++;
      else
        completed_pooled++;
      remove_request(id);
    endfunction

    // Apply a shared request to the model, in the directory's order for its line.
    // A request whose NDR left before this one was accepted was ordered first, even when its
    // memory command is still held back by the channel, so it is applied first.
    function void apply(input int id);
      line_t line;
      longint accept_cycle;
      int earlier;
      bit first;
      line = requests[id].line;
      accept_cycle = requests[id].accept_cycle;
      for (int index = 0; index < ndr_first.size(); index++) begin
        earlier = ndr_first[index];
        first = 1'b0;
        if (earlier != id && requests.exists(earlier))
          first = requests[earlier].line == line && !requests[earlier].applied &&
                  requests[earlier].rsp_cycle <= accept_cycle + NDR_LEAD;
        if (first) begin
          apply_one(earlier);
          check_completion(earlier);
        end
        if (first || !requests.exists(earlier) || earlier == id) begin
          ndr_first.delete(index);
          index--;
        end
      end
      apply_one(id);
    endfunction

    // Requests that got their NDR while their memory command is still held back by the channel may
    // have been ordered before a later request without one, as a write-back applied to a
    // back-invalidating entry is ordered before the entry's own grant. Keep the later request
    // first unless only the other order explains every completion seen.
    function bit explains(const ref int order[$]);
      bit result;
      result = 1'b1;
      foreach (order[index])
        if (model.apply(requests[order[index]].rwd, requests[order[index]].opcode, requests[order[index]].host,
                        requests[order[index]].line).completion != requests[order[index]].completion)
          result = 1'b0;
      return result;
    endfunction

    function void reconcile(input int id, input logic [3:0] completion);
      request_t request;
      ref_line_t saved;
      int earlier[$];
      int order[$];
      bit later_first;
      bit earlier_first;
      request = requests[id];
      request.completion = completion;
      requests[id] = request;
      foreach (ndr_first[index])
        if (ndr_first[index] != id && requests.exists(ndr_first[index]))
          if (requests[ndr_first[index]].line == request.line && !requests[ndr_first[index]].applied)
            earlier.push_back(ndr_first[index]);
      if (earlier.size() == 0)
        return;
      saved = model.get(request.line);
      order = earlier;
      order.push_front(id);
      later_first = explains(order);
      model.put(request.line, saved);
      order = earlier;
      order.push_back(id);
      earlier_first = explains(order);
      model.put(request.line, saved);
      if (later_first || !earlier_first)
        return;
      foreach (earlier[index]) begin
        apply_one(earlier[index]);
        check_completion(earlier[index]);
      end
    endfunction

    function void watch(input int id, input string what);
      if (watching && requests[id].line == watch_line)
        $display("watch %0d: %s %s", cycle, describe(requests[id]), what);
    endfunction

    function void apply_one(input int id);
      request_t request;
      request = requests[id];
      watch(id, "applied to the model");
      request.expected = model.apply(request.rwd, request.opcode, request.host, request.line);
      request.applied = 1'b1;
      requests[id] = request;
      if (!recent_holders.exists(request.line))
        recent_holders[request.line] = '0;
      recent_holders[request.line] |= holders(model.get(request.line));
    endfunction

    function void check_completion(input int id);
      request_t request;
      request = requests[id];
      if (request.completion != request.expected.completion)
        fail($sformatf("%s completed with %s, expected %s (state before: see model)", describe(request),
                       rsp_name(request.completion), rsp_name(request.expected.completion)));
    endfunction

    // Memory command at channel port
    function void on_mem(input int channel, input logic [63:0] data);
      mem_cmd_t command;
      int id;
      request_t request;
      ref_outcome_t pooled;
      command = mem_cmd_t'(data);

      if (!id_of_key.exists(key_of(command.host, command.tag))) begin
        if (abandoned_key.exists(key_of(command.host, command.tag)))
          return;
        fail($sformatf("mem%0d command 0x%016h (host %0d tag 0x%03h line 0x%012h) matches no outstanding request%s",
                       channel, data, command.host, command.tag, command.line,
                       ended.exists(key_of(command.host, command.tag)) ?
                         {" (last: ", ended[key_of(command.host, command.tag)], ", finished)"} : ""));
        return;
      end
      id = id_of_key[key_of(command.host, command.tag)];
      request = requests[id];
      if (!request.accepted)
        fail($sformatf("mem%0d command before its request was accepted: %s", channel, describe(request)));
      if (request.mem_seen)
        fail($sformatf("second memory command for %s", describe(request)));
      if (command.line != request.line)
        fail($sformatf("mem%0d command line 0x%012h for %s", channel, command.line, describe(request)));
      if (channel != slice_of(request.line))
        fail($sformatf("memory command on channel %0d for %s", channel, describe(request)));
      request.mem_seen = 1'b1;
      request.mem = command;
      request.mem_cycle = cycle;
      requests[id] = request;
      watch(id, $sformatf("memory command write %0d grant %0d", command.write, command.grant));
      if (request.must_fail)
        fail($sformatf("memory command for %s, which must get the error NDR", describe(request)));

      // Pooled: straight through with grant untracked
      if (!request.shared_line) begin
        pooled = predict_pooled(request.rwd, request.opcode);
        if (!pooled.mem_valid || command.write != pooled.mem_write || command.grant != GRANT_UNTRACKED)
          fail($sformatf("pooled %s gave memory command write %0d grant %0d", describe(request), command.write,
                         command.grant));

        // A pooled write lands in order, and a read reaches memory behind every write completed before it
        if (check_pooled_data && request.rwd && request.opcode == OP_MEMWR && request.version != 0) begin
          if (request.version < memory_of(request.line))
            fail($sformatf("%s writes version %0d over newer %0d", describe(request), request.version,
                           memory_of(request.line)));
          memory[request.line] = request.version;
        end
        if (check_pooled_data && !request.rwd && memory_of(request.line) < request.version)
          fail($sformatf("%s reaches memory at version %0d ahead of version %0d, whose Cmp came before it was accepted",
                         describe(request), memory_of(request.line), request.version));
        if (!request.rwd || request.rsp_seen)
          finish(id);
        return;
      end

      if (slice_mode[channel] == SLICE_CLOSED)
        fail($sformatf("memory command from a closed slice for %s", describe(request)));

      // Shared: the channel carries the directory's order
      if (!request.applied)
        apply(id);
      request = requests[id];
      if (!request.expected.mem_valid || command.write != request.expected.mem_write ||
          command.grant != request.expected.mem_grant)
        fail($sformatf("%s gave memory command write %0d grant %0d, expected %s", describe(request),
                       command.write, command.grant,
                       request.expected.mem_valid ? $sformatf("write %0d grant %0d", request.expected.mem_write,
                                                              request.expected.mem_grant) : "none"));

      // Data versions
      if (command.write) begin
        if (request.version < memory_of(request.line))
          fail($sformatf("%s writes version %0d over newer %0d", describe(request), request.version,
                         memory_of(request.line)));
        memory[request.line] = request.version;
      end else begin
        // A copy made dirty before this read arrived must have been written back first
        for (int host = 0; host < HOSTS; host++)
          if (host != request.host && copies_of(request.line).dirty[host] &&
              dirty_cycle[{request.line, 4'(host)}] < request.accept_cycle)
            fail($sformatf("%s reads while host %0d holds the line dirty since cycle %0d (accepted at %0d)",
                           describe(request), host, dirty_cycle[{request.line, 4'(host)}], request.accept_cycle));
        if (latest.exists(request.line) && latest_cycle[request.line] < request.accept_cycle &&
            memory_of(request.line) != latest_of(request.line))
          fail($sformatf("%s reads version %0d, newest is %0d from cycle %0d (write-back lost)", describe(request),
                         memory_of(request.line), latest_of(request.line), latest_cycle[request.line]));
        request.version = memory_of(request.line);
        requests[id] = request;
      end

      if (request.rsp_seen) begin
        check_completion(id);
        finish(id);
      end else if (request.expected.completion == '0) begin
        finish(id);
      end
    endfunction

    // Completion at a head port
    function void on_rsp(input int head, input logic [63:0] data);
      head_rsp_t flit;
      logic [3:0] host;
      int id;
      request_t request;
      ref_outcome_t outcome;
      flit = head_rsp_t'(data);
      host = {2'(head), flit.host};

      if (flit.reserved != '0)
        fail($sformatf("head%0d rsp 0x%016h has reserved bits set", head, data));
      if (!id_of_key.exists(key_of(host, flit.tag))) begin
        if (abandoned_key.exists(key_of(host, flit.tag)))
          return;
        fail($sformatf("head%0d %s for host %0d tag 0x%03h matches no outstanding request%s", head,
                       rsp_name(flit.opcode), host, flit.tag,
                       ended.exists(key_of(host, flit.tag)) ? {" (last: ", ended[key_of(host, flit.tag)], ", finished)"} : ""));
        return;
      end
      id = id_of_key[key_of(host, flit.tag)];
      request = requests[id];
      if (!request.accepted)
        fail($sformatf("completion before the request was accepted: %s", describe(request)));
      if (request.rsp_seen)
        fail($sformatf("second completion %s for %s", rsp_name(flit.opcode), describe(request)));
      if (flit.slice != slice_of(request.line))
        fail($sformatf("completion of %s names slice %0d", describe(request), flit.slice));
      request.rsp_seen = 1'b1;
      request.rsp_cycle = cycle;
      request.completion = flit.opcode;
      requests[id] = request;
      watch(id, rsp_name(flit.opcode));
      if (flit.opcode == RSP_ERR)
        error_completions++;

      if (request.must_fail) begin
        if (flit.opcode != RSP_ERR)
          fail($sformatf("%s completed with %s, expected error", describe(request), rsp_name(flit.opcode)));
        finish(id);
        return;
      end

      // Pooled, or answered by the top for a closed slice
      if (!request.shared_line) begin
        outcome = predict_pooled(request.rwd, request.opcode);
        if (outcome.completion != flit.opcode)
          fail($sformatf("pooled %s completed with %s, expected %s", describe(request), rsp_name(flit.opcode),
                         rsp_name(outcome.completion)));
        if (check_pooled_data && request.rwd && request.opcode == OP_MEMWR && flit.opcode == RSP_CMP &&
            request.version > (pooled_done.exists(request.line) ? pooled_done[request.line] : 0))
          pooled_done[request.line] = request.version;
        if (!outcome.mem_valid || request.mem_seen)
          finish(id);
        return;
      end
      if (request.rwd && request.opcode == OP_BICONFLICT) begin
        if (slice_mode[slice_of(request.line)] == SLICE_CLOSED ? flit.opcode != RSP_ERR :
            flit.opcode != RSP_BICONFLICTACK &&
            !(flit.opcode == RSP_ERR && slice_mode[slice_of(request.line)] == SLICE_CHANGING))
          fail($sformatf("%s completed with %s", describe(request), rsp_name(flit.opcode)));
        finish(id);
        return;
      end
      if (slice_mode[slice_of(request.line)] == SLICE_CLOSED) begin
        if (flit.opcode != RSP_ERR || request.mem_seen)
          fail($sformatf("%s completed with %s while its slice is closed", describe(request), rsp_name(flit.opcode)));
        finish(id);
        return;
      end
      if (slice_mode[slice_of(request.line)] == SLICE_CHANGING && flit.opcode == RSP_ERR && !request.mem_seen) begin
        finish(id);
        return;
      end
      if (request.may_fail && flit.opcode == RSP_ERR && !request.mem_seen) begin
        finish(id);
        return;
      end

      // Shared: apply now unless a memory command is still to come
      if (!request.applied) begin
        outcome = model.peek(request.rwd, request.opcode, request.host, request.line);
        if (flit.opcode != RSP_ERR && outcome.mem_valid) begin
          ndr_first.push_back(id);
          return;
        end
        reconcile(id, flit.opcode);
        apply(id);
      end
      check_completion(id);
      request = requests[id];
      if (request.expected.mem_valid && !request.mem_seen)
        return;
      finish(id);
    endfunction

    // Could this host be asked to give up this line?
    function bit snoop_justified(input logic [3:0] host, input line_t line);
      if (holders(model.get(line))[host])
        return 1'b1;
      if (recent_holders.exists(line) && recent_holders[line][host])
        return 1'b1;
      if (model.poisoned(line) != 0)
        return 1'b1;
      return host_line_req_id.exists({line, host});
    endfunction

    // Forget the slices' life count, which rst_n clears
    function void forget_lives();
      bi_life = -1;
      bi_life_before = -1;
      foreach (earlier_life_left[head])
        earlier_life_left[head] = 0;
    endfunction

    // BISnp at a head port
    function void on_bisnp(input int head, input logic [63:0] data);
      head_bisnp_t flit;
      snoop_t snoop;
      snoop_seen_t seen;
      logic [3:0] host;
      bit line_requested;
      bit stale;
      int conflict_id;
      flit = head_bisnp_t'(data);
      host = {2'(head), flit.host};
      snoops_seen++;

      if (flit.opcode != BISNP_INV || flit.reserved != 1'b0)
        fail($sformatf("head%0d BISnp 0x%016h is malformed", head, data));

      // The tag's life counts the slices' reset releases, which the bench does not see one by one.
      // Once a new life shows, only the two BISnp that a head's port queue held across the reset
      // may still carry the one before.
      if (bi_life < 0 || flit.bi_tag[11:7] == 5'(bi_life)) begin
        bi_life = int'(flit.bi_tag[11:7]);
      end else if (bi_life_before >= 0 && flit.bi_tag[11:7] == 5'(bi_life_before)) begin
        if (earlier_life_left[head] == 0)
          fail($sformatf("head%0d BISnp 0x%016h carries life %0d after life %0d began", head, data,
                         flit.bi_tag[11:7], bi_life));
        else
          earlier_life_left[head]--;
        earlier_life_snoops++;
      end else begin
        bi_life_before = bi_life;
        bi_life = int'(flit.bi_tag[11:7]);
        foreach (earlier_life_left[index])
          earlier_life_left[index] = 2;
      end
      if (flit.bi_tag[6:5] != slice_of(flit.line))
        fail($sformatf("head%0d BISnp for line 0x%012h names slice %0d", head, flit.line, flit.bi_tag[6:5]));
      if (!is_shared(flit.line) && slice_mode[slice_of(flit.line)] == SLICE_OPEN)
        fail($sformatf("head%0d BISnp for line 0x%012h outside the shared region", head, flit.line));
      if (slice_mode[slice_of(flit.line)] == SLICE_CLOSED)
        fail($sformatf("head%0d BISnp from closed slice %0d", head, slice_of(flit.line)));
      stale = !snoop_justified(host, flit.line) && stale_pairs.exists({flit.line, host});
      if (stale)
        stale_snoops++;
      else if (!snoop_justified(host, flit.line))
        fail($sformatf("BISnp to host %0d for line 0x%012h, which the directory never gave it", host, flit.line));

      if (log_snoops) begin
        seen.cycle = cycle;
        seen.host = host;
        seen.line = flit.line;
        seen.bi_tag = flit.bi_tag;
        snoop_log.push_back(seen);
      end

      // A snoop with no request for its line is an eviction
      line_requested = count_of(line_accepted_reqs, flit.line) != 0;
      if (!stale && !line_requested && model.poisoned(flit.line) == 0 && holders(model.get(flit.line)) != '0) begin
        void'(model.evict(flit.line));
        evictions_seen++;
      end

      // Race with the host's own request: send BIConflict first
      conflict_id = host_line_req_id.exists({flit.line, host}) ? host_line_req_id[{flit.line, host}] : -1;
      snoop.host = host;
      snoop.line = flit.line;
      snoop.bi_tag = flit.bi_tag;
      snoop.writeback_id = -1;
      snoop.conflict_id = -1;
      snoop.request_id = conflict_id;
      if (conflict_id >= 0) begin
        snoop.phase = SNOOP_CONFLICT;
        snoop.due = cycle;
        snoop.conflict_id = issue(1'b1, OP_BICONFLICT, host, flit.line, 1'b1);
        conflicts_sent++;
      end else if (late_answers && !copies_of(flit.line).dirty[host]) begin
        set_copy(host, flit.line, 0, 1'b0, 0, "BISnp answered late");
        snoop.phase = SNOOP_WAIT;
        snoop.due = cycle + late_min + below(late_max - late_min + 1);
        late_snoops++;
      end else begin
        snoop.phase = SNOOP_WAIT;
        snoop.due = cycle + snoop_delay(host);
      end
      snoops.push_back(snoop);
      index_snoop(snoop, 1);
    endfunction

    // Answer the snoops whose time has come
    function void step_snoops();
      bit write_pending;
      int granted;
      for (int index = 0; index < snoops.size(); index++) begin
        if (snoops[index].phase != SNOOP_WAIT || snoops[index].due > cycle)
          continue;

        // Answer only after an own write to the line got Cmp
        write_pending = host_count_of(host_line_writes, snoops[index].host, snoops[index].line) != 0;
        if (write_pending)
          continue;

        // A granted read whose data is still to come takes the line first, and the snoop then removes it
        if (host_line_req_id.exists({snoops[index].line, snoops[index].host})) begin
          granted = host_line_req_id[{snoops[index].line, snoops[index].host}];
          if (requests.exists(granted))
            if (requests[granted].rsp_seen)
              continue;
        end

        if (copies_of(snoops[index].line).dirty[snoops[index].host]) begin
          snoops[index].writeback_id = write_back(snoops[index].host, snoops[index].line, 1'b1);
          requests[snoops[index].writeback_id].snoop_writeback = 1'b1;
          snoop_writebacks++;
          snoops[index].phase = SNOOP_WRITEBACK;
          continue;
        end
        set_copy(snoops[index].host, snoops[index].line, 0, 1'b0, 0, "BIRspI");
        birsp_queue[snoops[index].host[3:2]].push_back('{host: snoops[index].host, line: snoops[index].line,
                                                         bi_tag: snoops[index].bi_tag});
        index_snoop(snoops[index], -1);
        snoops.delete(index);
        index--;
      end
    endfunction

    // Random host traffic
    function void generate_req(input int head);
      logic [3:0] host;
      line_t line;
      int state;
      int pick;
      logic [3:0] opcode;
      host = {2'(head), 2'(below(4))};

      // Workload: hits of hosts that are already sharers, a share of them MemRdI
      if (workload) begin
        for (int tries = 0; tries < 4; tries++) begin
          host = {2'(head), 2'(below(4))};
          line = shared_pool[below(shared_pool.size())];
          if (!host_busy(host, line)) begin
            void'(issue(1'b0, chance(workload_read_pct) ? OP_MEMRDI : OP_MEMRDS, host, line));
            return;
          end
        end
        return;
      end

      if (pooled_pool.size() != 0 && chance(pooled_pct)) begin
        line = pooled_pool[below(pooled_pool.size())];
        pick = below(100);
        opcode = pick < 30 ? OP_MEMRDS : pick < 50 ? OP_MEMRDA : pick < 70 ? OP_MEMRDI : pick < 85 ? OP_MEMINV :
                 pick < 97 ? OP_MEMCLNEVCT : 4'h7;
        void'(issue(1'b0, opcode, host, line));
        return;
      end
      if (shared_pool.size() == 0)
        return;
      line = shared_pool[below(shared_pool.size())];
      if (host_busy(host, line))
        return;
      state = cache_state(host, line);
      pick = below(100);
      case (state)
        0: opcode = pick < 45 ? OP_MEMRDS : pick < 70 ? OP_MEMRDA : pick < 82 ? OP_MEMRDI : pick < 94 ? OP_MEMINV :
                    OP_MEMCLNEVCT;
        1: opcode = pick < 40 ? OP_MEMRDA : pick < 55 ? OP_MEMINV : pick < 85 ? OP_MEMCLNEVCT : OP_MEMRDS;
        default: begin
          if (copies_of(line).dirty[host]) begin
            void'(write_back(host, line, 1'b0));
            return;
          end
          opcode = OP_MEMCLNEVCT;
        end
      endcase
      if (opcode == OP_MEMCLNEVCT)
        set_copy(host, line, 0, 1'b0, 0, "MemClnEvct");
      void'(issue(1'b0, opcode, host, line));
    endfunction

    function void generate_rwd(input int head);
      logic [3:0] host;
      line_t line;
      host = {2'(head), 2'(below(4))};
      if (writes_untracked && untracked_pool.size() != 0) begin
        for (int tries = 0; tries < 4; tries++) begin
          line = untracked_pool[below(untracked_pool.size())];
          if (!line_busy(line)) begin
            void'(write_untracked(host, line));
            return;
          end
        end
        return;
      end
      if (pooled_pool.size() != 0 && chance(pooled_pct)) begin
        void'(issue(1'b1, chance(95) ? OP_MEMWR : 4'h9, host, pooled_pool[below(pooled_pool.size())]));
        return;
      end
      if (shared_pool.size() == 0)
        return;
      line = shared_pool[below(shared_pool.size())];
      if (copies_of(line).dirty[host] && !host_busy(host, line))
        void'(write_back(host, line, 1'b0));
    endfunction

    // Silent drop of a clean copy
    function void generate_drop();
      logic [3:0] host;
      line_t line;
      int state;
      if (shared_pool.size() == 0)
        return;
      host = 4'(below(HOSTS));
      line = shared_pool[below(shared_pool.size())];
      state = cache_state(host, line);
      if (state != 0 && !copies_of(line).dirty[host] && !host_busy(host, line))
        set_copy(host, line, 0, 1'b0, 0, "silent drop");
    endfunction

    // Flit of a queued request
    function logic [63:0] flit_of(input int id);
      head_req_t flit;
      flit = '0;
      flit.opcode = requests[id].opcode;
      flit.host = requests[id].host[1:0];
      flit.tag = requests[id].tag;
      flit.line = requests[id].line;
      return flit;
    endfunction

    // Handshakes of the cycle just ended
    function void req_taken(input int head);
      int id;
      id = req_current[head];
      req_valid[head] = 1'b0;
      req_current[head] = -1;
      if (id < 0 || !requests.exists(id))
        return;
      requests[id].accepted = 1'b1;
      requests[id].accept_cycle = cycle;
      watch(id, "accepted");
      line_accepted_reqs[requests[id].line] = count_of(line_accepted_reqs, requests[id].line) + 1;
      if (check_pooled_data && !requests[id].shared_line && pooled_done.exists(requests[id].line))
        requests[id].version = pooled_done[requests[id].line];
      if (count_window && requests[id].shared_line)
        lookups[slice_of(requests[id].line)]++;
    endfunction

    function void rwd_taken(input int head);
      int id;
      id = rwd_current[head];
      rwd_valid[head] = 1'b0;
      rwd_current[head] = -1;
      if (id < 0 || !requests.exists(id))
        return;
      requests[id].accepted = 1'b1;
      requests[id].accept_cycle = cycle;
      watch(id, "accepted");
      if (count_window && requests[id].shared_line) begin
        lookups[slice_of(requests[id].line)]++;
        rwd_lookups[slice_of(requests[id].line)]++;
      end
    endfunction

    // Port activity of the sustained window
    function void count_stalls(input int head, input bit req_stalled, input bit rwd_stalled, input bit rsp_taken);
      if (!count_window)
        return;
      req_stalls[head] += req_stalled;
      rwd_stalls[head] += rwd_stalled;
      rsp_count[head] += rsp_taken;
    endfunction

    // Shared requests of each slice accepted at a head port and not yet answered
    function void count_in_flight(output int unsigned counts[SLICES]);
      for (int slice = 0; slice < SLICES; slice++)
        counts[slice] = 0;
      foreach (requests[id])
        if (requests[id].accepted && requests[id].shared_line)
          counts[slice_of(requests[id].line)]++;
    endfunction

    function void birsp_taken(input int head);
      birsp_valid[head] = 1'b0;
    endfunction

    // Look for requests that never end
    function void check_timeouts();
      foreach (requests[id]) begin
        if (requests[id].accepted && cycle - requests[id].accept_cycle > completion_timeout) begin
          fail($sformatf("no completion within %0d cycles: %s (rsp %0d, mem %0d)", completion_timeout,
                         describe(requests[id]), requests[id].rsp_seen, requests[id].mem_seen));
          requests[id].accept_cycle = cycle;
        end
      end
      foreach (snoops[index])
        if (snoops[index].phase == SNOOP_CONFLICT && cycle - snoops[index].due > completion_timeout * 2)
          fail($sformatf("host %0d waits for BIConflictAck on line 0x%012h", snoops[index].host, snoops[index].line));
    endfunction

    // Everything the bench does between two clock edges
    function void step();
      head_birsp_t response;
      int id;

      step_snoops();
      if (traffic_on) begin
        for (int head = 0; head < HEADS; head++) begin
          if (req_queue[head].size() < 2 && chance(req_rate_pct))
            generate_req(head);
          if (rwd_queue[head].size() < 2 && chance(rwd_rate_pct))
            generate_rwd(head);
        end
        if (chance(drop_pct))
          generate_drop();
      end
      if (cycle % 256 == 0)
        check_timeouts();

      // Present the next flit on every free input port
      for (int head = 0; head < HEADS; head++) begin
        if (!req_valid[head] && req_queue[head].size() != 0) begin
          id = req_queue[head].pop_front();
          req_current[head] = id;
          req_valid[head] = 1'b1;
          req_data[head] = flit_of(id);
        end
        if (!rwd_valid[head] && rwd_queue[head].size() != 0) begin
          id = rwd_queue[head].pop_front();
          rwd_current[head] = id;
          rwd_valid[head] = 1'b1;
          rwd_data[head] = flit_of(id);
        end
        if (!birsp_valid[head] && birsp_queue[head].size() != 0) begin
          birsp_t pending;
          pending = birsp_queue[head].pop_front();
          response = '0;
          response.opcode = BIRSP_I;
          response.host = pending.host[1:0];
          response.bi_tag = pending.bi_tag;
          birsp_valid[head] = 1'b1;
          birsp_data[head] = response;
          if (recent_holders.exists(pending.line))
            recent_holders[pending.line][pending.host] = 1'b0;
        end
        rsp_ready[head] = chance(rsp_ready_pct);
        // A negative gap holds the BISnp port, a positive one takes a BISnp in that many cycles
        if (bisnp_gap[head] < 0)
          bisnp_ready[head] = 1'b0;
        else if (bisnp_gap[head] > 0)
          bisnp_ready[head] = cycle % bisnp_gap[head] == 0;
        else
          bisnp_ready[head] = chance(bisnp_ready_pct);
      end
      for (int channel = 0; channel < SLICES; channel++)
        mem_ready[channel] = chance(mem_ready_pct);
      cycle++;
    endfunction

    // Nothing left to send or to answer
    function bit quiet();
      if (requests.num() != 0 || snoops.size() != 0)
        return 1'b0;
      for (int head = 0; head < HEADS; head++)
        if (birsp_queue[head].size() != 0 || birsp_valid[head])
          return 1'b0;
      return 1'b1;
    endfunction

    // Lines of the shared region built from a tag
    function line_t shared_line_at(input int unsigned tag_seed, input int slice, input int bank, input int set);
      logic [TAG_W-1:0] tag;
      tag = {shared_base + 32'(tag_seed % (shared_limit - shared_base + 1)), 2'(tag_seed >> 20)};
      return line_at(tag, 2'(slice), 2'(bank), 7'(set));
    endfunction

    function line_t pooled_line_at(input int unsigned tag_seed, input int slice);
      logic [TAG_W-1:0] tag;
      tag = {shared_limit + 32'd1 + 32'(tag_seed % 4096), 2'(tag_seed >> 20)};
      return line_at(tag, 2'(slice), 2'(tag_seed >> 8), 7'(tag_seed >> 12));
    endfunction

    function void report();
      $display("bench: %0d shared and %0d pooled requests completed, %0d BISnp, %0d BIConflict, %0d write-backs (%0d answering a BISnp), %0d evictions, %0d error completions",
               completed_shared, completed_pooled, snoops_seen, conflicts_sent, writebacks_sent, snoop_writebacks,
               evictions_seen, error_completions);
    endfunction

  endclass

endpackage
