// Directory slice testbench

module dir_slice_tb;

  import dir_pkg::*;
  import dir_ref_pkg::*;
  import slice_tb_pkg::*;

  // Latest clear_done after the release of a slice reset: 128 sets, and up to four cycles to start and finish
  localparam int CLEAR_CYCLES_MAX = SETS + 4;

  // Low tag bits that the victim choice compares with younger lookups, from the specification
  localparam int NEAR_BITS = 10;

  // Directory word: 57 data bits, the owner field from bit 53
  localparam int DATA_BITS = 57;
  localparam int OWNER_LOW = 53;

  // Shortest slice reset, in clk_core cycles
  localparam int SLICE_RESET_MIN_CYCLES = 1;

  // Clock
  real period_ns;
  logic clk_core;

  initial begin
    clk_core = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Slice ports
  logic rst_n = 1'b0;
  logic [1:0] slice_number = 2'd0;
  logic req_valid = 1'b0;
  logic req_ready;
  slice_req_t req_data = '0;
  logic rwd_valid = 1'b0;
  logic rwd_ready;
  slice_req_t rwd_data = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  slice_rsp_t rsp_data;
  logic bisnp_valid;
  logic bisnp_ready = 1'b0;
  slice_bisnp_t bisnp_data;
  logic birsp_valid = 1'b0;
  logic birsp_ready;
  slice_birsp_t birsp_data = '0;
  logic mem_req_valid;
  logic mem_req_ready = 1'b0;
  mem_cmd_t mem_req_data;
  logic clear_done;
  logic idle;
  logic ecc_corrected;
  logic ecc_uncorrected;
  logic [10:0] ecc_location;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  dir_slice dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .slice_id(slice_number),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rwd_valid(rwd_valid),
    .rwd_ready(rwd_ready),
    .rwd_data(rwd_data),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .bisnp_valid(bisnp_valid),
    .bisnp_ready(bisnp_ready),
    .bisnp_data(bisnp_data),
    .birsp_valid(birsp_valid),
    .birsp_ready(birsp_ready),
    .birsp_data(birsp_data),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_data(mem_req_data),
    .clear_done(clear_done),
    .idle(idle),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .ecc_location(ecc_location),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed_value;
  longint unsigned cycle_limit = 200000;
  int rsp_stall_percent = 0;
  int bisnp_stall_percent = 0;
  int mem_stall_percent = 0;
  int stall_burst_per_mille = 0;
  int stall_burst_cycles = 0;
  bit ecc_expected = 1'b0;
  bit drive_enable = 1'b0;
  bit rsp_hold = 1'b0;

  // Driver state
  txn_c req_current;
  txn_c rwd_current;
  birsp_item_t birsp_current;
  bit birsp_loaded = 1'b0;
  int burst_left = 0;

  // Port history for the checks
  int reset_edges = 0;
  bit clearing = 1'b0;
  bit cleared_once = 1'b0;
  longint unsigned release_cycle = 0;
  longint unsigned clear_done_cycle = 0;
  int clear_cycles_seen = -1;
  bit last_rsp_stalled = 1'b0;
  bit last_bisnp_stalled = 1'b0;
  bit last_mem_stalled = 1'b0;
  slice_rsp_t last_rsp_data;
  slice_bisnp_t last_bisnp_data;
  mem_cmd_t last_mem_data;
  bit last_outputs_valid = 1'b0;

  // Throughput counters
  longint unsigned accepted_requests = 0;

  // One clock edge: sample, check, step the hosts, drive
  always @(posedge clk_core) begin
    cycle++;
    check_reset_and_clear();
    if (rst_n && reset_edges == 0) begin
      monitor_inputs();
      monitor_outputs();
      check_outputs_held();
      check_idle();
      check_ecc_pulses();
      step_snoops();
      step_hosts();
      if (flush_dirty)
        step_flush();
    end
    drive_inputs();
    drive_readies();
    if (cycle >= cycle_limit)
      watchdog_expired();
  end

  // Reset and clear as the interface specification states them: in reset every valid and ready is low,
  // clear_done low and idle high; birsp_ready is high from the cycle after the release; req_ready and
  // rwd_ready stay low, and no output is valid, until clear_done, which rises 128 to 132 cycles after
  // the release
  task automatic check_reset_and_clear();
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        if (req_ready || rwd_ready || birsp_ready)
          error_once("ready in reset", $sformatf("ready high in reset: req %0b rwd %0b birsp %0b", req_ready, rwd_ready, birsp_ready));
        if (rsp_valid || bisnp_valid || mem_req_valid)
          error_once("valid in reset", $sformatf("valid high in reset: rsp %0b bisnp %0b mem_req %0b", rsp_valid, bisnp_valid, mem_req_valid));
        if (clear_done)
          error_once("clear_done in reset", "clear_done high in reset");
        if (!idle)
          error_once("idle in reset", "idle low in reset");
      end
      clearing = 1'b0;
      return;
    end
    if (reset_edges > 0) begin
      if (req_ready || rwd_ready || birsp_ready || rsp_valid || bisnp_valid || mem_req_valid || clear_done || !idle)
        error_once("release values", $sformatf("outputs not at reset values at the release: ready %0b%0b%0b valid %0b%0b%0b clear_done %0b idle %0b",
                                               req_ready, rwd_ready, birsp_ready, rsp_valid, bisnp_valid, mem_req_valid,
                                               clear_done, idle));
      reset_edges = 0;
      clearing = 1'b1;
      release_cycle = cycle;
      return;
    end
    if (!birsp_ready)
      error_once("birsp_ready", "birsp_ready low outside reset");
    if (clearing) begin
      if (clear_done) begin
        clearing = 1'b0;
        cleared_once = 1'b1;
        clear_done_cycle = cycle;
        $display("cycle %0d: clear_done %0d cycles after the release", cycle, int'(cycle - release_cycle));
        if (int'(cycle - release_cycle) < SETS || int'(cycle - release_cycle) > CLEAR_CYCLES_MAX)
          error($sformatf("clear_done came %0d cycles after the release, expected %0d to %0d", int'(cycle - release_cycle),
                          SETS, CLEAR_CYCLES_MAX));
        if (clear_cycles_seen >= 0 && clear_cycles_seen != int'(cycle - release_cycle))
          error($sformatf("clear took %0d cycles, earlier %0d: the count is not fixed", int'(cycle - release_cycle),
                          clear_cycles_seen));
        clear_cycles_seen = int'(cycle - release_cycle);
      end else begin
        if (req_ready || rwd_ready)
          error_once("ready in clear", $sformatf("ready high during the clear: req %0b rwd %0b", req_ready, rwd_ready));
        if (rsp_valid || bisnp_valid || mem_req_valid)
          error_once("valid in clear", $sformatf("valid high during the clear: rsp %0b bisnp %0b mem_req %0b", rsp_valid,
                                                 bisnp_valid, mem_req_valid));
        if (int'(cycle - release_cycle) > CLEAR_CYCLES_MAX + 64) begin
          error("clear_done never rose after the release");
          clearing = 1'b0;
        end
      end
    end else if (cleared_once && !clear_done) begin
      error_once("clear_done fell", "clear_done fell outside reset");
    end
  endtask

  // Transfers on the input ports
  task automatic monitor_inputs();
    if (req_ready && rwd_ready)
      error_once("both readies", "req_ready and rwd_ready high in one cycle");
    if (req_valid && req_ready && req_current != null) begin
      on_accept(req_current);
      accepted_requests++;
      req_current = null;
    end
    if (rwd_valid && rwd_ready && rwd_current != null) begin
      on_accept(rwd_current);
      rwd_current = null;
    end
    if (birsp_valid && birsp_ready && birsp_loaded) begin
      on_birsp_sent(birsp_current);
      birsp_loaded = 1'b0;
    end
  endtask

  // Transfers on the output ports
  task automatic monitor_outputs();
    if (rsp_valid && rsp_ready)
      check_conflict_order(on_response(rsp_data));
    if (mem_req_valid && mem_req_ready)
      on_memory(mem_req_data);
    if (bisnp_valid && bisnp_ready)
      on_bisnp(bisnp_data);
  endtask

  // BIConflictAck after any completion that the slice ordered first
  task automatic check_conflict_order(input txn_c txn);
    txn_c request;
    if (txn == null)
      return;
    if (!txn.rwd || txn.opcode != OP_BICONFLICT || txn.snoop_id == 0)
      return;
    if (!snoops.exists(txn.snoop_id))
      return;
    if (snoops[txn.snoop_id].request_id == 0 || !txns.exists(snoops[txn.snoop_id].request_id))
      return;
    request = txns[snoops[txn.snoop_id].request_id];
    if (!is_memrdi(request) && !request.responded && request.memory_seen && request.memory_cycle < txn.accept_cycle)
      error($sformatf("BIConflictAck to host %0d for line %h before the completion of its %s, whose memory command left at cycle %0d",
                      txn.host, txn.line, op_name(request.rwd, request.opcode), request.memory_cycle));
  endtask

  // Outputs hold while valid and not ready
  task automatic check_outputs_held();
    if (last_rsp_stalled && (!rsp_valid || rsp_data != last_rsp_data))
      error($sformatf("rsp changed while stalled: %0h became valid %0b %0h", last_rsp_data, rsp_valid, rsp_data));
    if (last_bisnp_stalled && (!bisnp_valid || bisnp_data != last_bisnp_data))
      error($sformatf("bisnp changed while stalled: %0h became valid %0b %0h", last_bisnp_data, bisnp_valid,
                      bisnp_data));
    if (last_mem_stalled && (!mem_req_valid || mem_req_data != last_mem_data))
      error($sformatf("mem_req changed while stalled: %0h became valid %0b %0h", last_mem_data, mem_req_valid,
                      mem_req_data));
    last_rsp_stalled = rsp_valid && !rsp_ready;
    last_bisnp_stalled = bisnp_valid && !bisnp_ready;
    last_mem_stalled = mem_req_valid && !mem_req_ready;
    last_rsp_data = rsp_data;
    last_bisnp_data = bisnp_data;
    last_mem_data = mem_req_data;
  endtask

  // idle low while the slice holds work
  task automatic check_idle();
    bit outputs_valid;
    longint unsigned oldest;
    oldest = cycle;
    foreach (open_key[key]) begin
      txn_c txn;
      txn = txns[open_key[key]];
      if (txn.accepted && !txn.completed && txn.accept_cycle < oldest)
        oldest = txn.accept_cycle;
    end
    outputs_valid = rsp_valid || bisnp_valid || mem_req_valid;
    if (idle && oldest + 2 <= cycle)
      error_once("idle busy", $sformatf("idle high while a request accepted at cycle %0d is not complete", oldest));
    if (idle && outputs_valid && last_outputs_valid)
      error_once("idle output", "idle high while an output holds a transfer");
    last_outputs_valid = outputs_valid;
  endtask

  // ECC pulses only where a test injects an error
  task automatic check_ecc_pulses();
    if (ecc_corrected) begin
      ecc_corrected_pulses++;
      last_ecc_location = ecc_location;
      $display("cycle %0d: ecc_corrected at bank %0d set %0d way %0d", cycle, ecc_location[10:9], ecc_location[8:2],
               ecc_location[1:0]);
    end
    if (ecc_uncorrected) begin
      ecc_uncorrected_pulses++;
      last_ecc_location = ecc_location;
      $display("cycle %0d: ecc_uncorrected at bank %0d set %0d way %0d", cycle, ecc_location[10:9],
               ecc_location[8:2], ecc_location[1:0]);
    end
    if ((ecc_corrected || ecc_uncorrected) && !ecc_expected)
      error_once("ecc pulse", "ECC pulse with no error injected");
  endtask

  // Offer the next queued transfer on each input port
  task automatic drive_inputs();
    if (!drive_enable) begin
      req_valid <= 1'b0;
      rwd_valid <= 1'b0;
      birsp_valid <= 1'b0;
      return;
    end
    if (req_current == null && req_queue.size() > 0 && req_queue[0].not_before <= cycle)
      req_current = req_queue.pop_front();
    if (rwd_current == null && rwd_queue.size() > 0 && rwd_queue[0].not_before <= cycle)
      rwd_current = rwd_queue.pop_front();
    if (!birsp_loaded && birsp_queue.size() > 0 && birsp_queue[0].not_before <= cycle) begin
      birsp_current = birsp_queue.pop_front();
      birsp_loaded = 1'b1;
    end
    req_valid <= req_current != null;
    if (req_current != null)
      req_data <= flit_of(req_current);
    rwd_valid <= rwd_current != null;
    if (rwd_current != null)
      rwd_data <= flit_of(rwd_current);
    birsp_valid <= birsp_loaded;
    if (birsp_loaded) begin
      slice_birsp_t flit;
      flit.host = birsp_current.host;
      flit.entry = birsp_current.entry;
      birsp_data <= flit;
    end
  endtask

  function automatic slice_req_t flit_of(input txn_c txn);
    slice_req_t flit;
    flit.opcode = txn.opcode;
    flit.host = txn.host;
    flit.tag = txn.tag;
    flit.line = txn.line;
    return flit;
  endfunction

  // Random back-pressure, with bursts that fill the output FIFOs
  task automatic drive_readies();
    if (burst_left > 0) begin
      burst_left--;
    end else if (stall_burst_per_mille > 0 && chance(stall_burst_per_mille)) begin
      burst_left = 1 + int'(random_below(stall_burst_cycles));
    end
    rsp_ready <= !rsp_hold && burst_left == 0 && int'(random_below(100)) >= rsp_stall_percent;
    bisnp_ready <= burst_left == 0 && int'(random_below(100)) >= bisnp_stall_percent;
    mem_req_ready <= burst_left == 0 && int'(random_below(100)) >= mem_stall_percent;
  endtask

  task automatic watchdog_expired();
    error($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
    report_open(20);
    finish_run();
  endtask

  // Verdict
  task automatic finish_run();
    $display("summary: cycles %0d, requests %0d, completions %0d, errors returned %0d, BISnps %0d, BIConflicts %0d, writebacks %0d, memory reads %0d, writes %0d, eviction BISnps %0d, broadcasts %0d",
             cycle, requests_sent, completions, errors_seen, snoops_seen, conflicts_sent, writebacks_sent,
             memory_reads, memory_writes, evictions, broadcasts);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish(0);
  endtask

  // Wait tasks, at the falling edge so that tests never race the monitors
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Slice reset of a given length, then the clear
  task automatic reset_slice(input int length);
    @(negedge clk_core);
    rst_n = 1'b0;
    drive_enable = 1'b0;
    req_current = null;
    rwd_current = null;
    birsp_loaded = 1'b0;
    last_rsp_stalled = 1'b0;
    last_bisnp_stalled = 1'b0;
    last_mem_stalled = 1'b0;
    last_outputs_valid = 1'b0;
    forget_all();
    repeat (length) @(negedge clk_core);
    rst_n = 1'b1;
    drive_enable = 1'b1;
  endtask

  task automatic wait_clear();
    longint unsigned start;
    start = cycle;
    while (!clear_done || clearing) begin
      @(negedge clk_core);
      if (cycle > start + CLEAR_CYCLES_MAX + 100) begin
        error("clear_done did not rise");
        return;
      end
    end
  endtask

  // Wait until nothing is open at the bench, then for idle
  task automatic wait_drained(input int limit, input string phase);
    longint unsigned start;
    start = cycle;
    while (open_work() != 0 || (flush_dirty && dirty_copies() != 0)) begin
      @(negedge clk_core);
      if (cycle > start + limit) begin
        error($sformatf("%s: work still open after %0d cycles", phase, limit));
        report_open(20);
        return;
      end
    end
    start = cycle;
    while (!idle) begin
      @(negedge clk_core);
      if (cycle > start + 64) begin
        error($sformatf("%s: idle did not rise once every transfer had completed", phase));
        return;
      end
    end
  endtask

  // Stop issuing, write every dirty copy back, and settle
  task automatic drain(input string phase);
    hosts_issue = 1'b0;
    flush_dirty = 1'b1;
    wait_drained(20000, phase);
    flush_dirty = 1'b0;
    $display("cycle %0d: %s drained", cycle, phase);
  endtask

  task automatic progress(input string phase, input longint unsigned length);
    longint unsigned stop;
    stop = cycle + length;
    while (cycle < stop) begin
      wait_cycles(1000);
      $display("cycle %0d: %s: %0d requests, %0d completions, %0d BISnps, %0d BIConflicts, %0d evictions", cycle,
               phase, requests_sent, completions, snoops_seen, conflicts_sent, evictions);
    end
  endtask

  // Line pools small enough that sets fill
  task automatic make_pool(input int full_sets, input int lines_per_set, input int spread_lines);
    line_pool.delete();
    for (int index = 0; index < full_sets; index++) begin
      logic [1:0] bank;
      logic [SET_W-1:0] set;
      bank = random_below(BANKS);
      set = random_below(SETS);
      for (int way = 0; way < lines_per_set; way++)
        line_pool.push_back(line_in(bank, set, {random64()}[TAG_W-1:0]));
    end
    for (int index = 0; index < spread_lines; index++)
      line_pool.push_back(line_in(random_below(BANKS), random_below(SETS), {random64()}[TAG_W-1:0]));
  endtask

  // Random mixed traffic in three phases: full sets, a few hot lines, and more sets
  task automatic run_random(input int length);
    make_pool(2, 7, 8);
    issue_per_mille = 350;
    hosts_issue = 1'b1;
    progress("random traffic, full sets", length / 2);
    make_pool(0, 0, 3);
    issue_per_mille = 700;
    progress("random traffic, hot lines", length / 4);
    make_pool(4, 6, 4);
    issue_per_mille = 450;
    progress("random traffic, more sets", length / 4);
    drain("random traffic");
  endtask

  // A fresh set of a given bank that no earlier case used
  int next_fresh_set = 0;

  function automatic logic [SET_W-1:0] fresh_set();
    logic [SET_W-1:0] set;
    set = next_fresh_set[SET_W-1:0];
    next_fresh_set = next_fresh_set + 1;
    return set;
  endfunction

  function automatic slice_line_t line_of(input logic [1:0] bank, input logic [SET_W-1:0] set, input int number);
    return line_in(bank, set, {random64()}[TAG_W-1:0] ^ TAG_W'(number));
  endfunction

  // Issue a request from the falling edge, offered no earlier than a given delay
  function automatic txn_c ask(input int host, input logic [3:0] opcode, input slice_line_t line, input int delay);
    return host_request(host, opcode, line, longint'(delay));
  endfunction

  task automatic wait_applied(input txn_c txn, input int limit, input string what);
    longint unsigned start;
    start = cycle;
    while (!txn.applied) begin
      @(negedge clk_core);
      if (cycle > start + limit) begin
        error($sformatf("%s: host %0d %s line %h not complete after %0d cycles", what, txn.host,
                        op_name(txn.rwd, txn.opcode), txn.line, limit));
        return;
      end
    end
  endtask

  task automatic settle(input string what);
    wait_drained(5000, what);
  endtask

  // Give a line to a host in E, changed (a dirty copy)
  task automatic make_dirty(input int host, input slice_line_t line);
    txn_c txn;
    txn = ask(host, OP_MEMRDA, line, 0);
    wait_applied(txn, 200, "make dirty");
    wait_drained(200, "make dirty");
    host_modify(host, line);
  endtask

  // DR-2: two misses to one set with a write-queue drain between them, at every spacing
  task automatic case_dr2();
    $display("cycle %0d: DR-2, two misses to one set, spacing 0 to 8", cycle);
    for (int gap = 0; gap <= 8; gap++) begin
      logic [SET_W-1:0] set;
      logic [1:0] bank;
      slice_line_t first;
      slice_line_t second;
      txn_c check;
      bank = gap % BANKS;
      set = fresh_set();

      // Three lines already in the set, so the second miss must evict
      for (int index = 0; index < 3; index++)
        void'(ask(index, OP_MEMRDS, line_of(bank, set, 100 + index), 0));
      wait_drained(500, "DR-2 fill");
      first = line_of(bank, set, 1);
      second = line_of(bank, set, 2);
      void'(ask(4, OP_MEMRDS, first, 0));
      void'(ask(5, OP_MEMRDS, second, gap));
      wait_drained(1000, "DR-2 pair");

      // Both lines keep their sharers: taking them exclusive must invalidate those
      check = ask(6, OP_MEMRDA, first, 0);
      check = ask(7, OP_MEMRDA, second, 0);
      settle("DR-2");
    end
  endtask

  // DR-3: a miss that evicts, and requests for every line of its set one to three cycles after it,
  // or one for a line of the set one or two cycles before it
  task automatic case_dr3();
    int offsets[5] = '{-2, -1, 1, 2, 3};
    $display("cycle %0d: DR-3, a miss and requests for its possible victims, offsets -2 to 3", cycle);
    foreach (offsets[position]) begin
      for (int rotation = 0; rotation < WAYS; rotation++) begin
        logic [SET_W-1:0] set;
        logic [1:0] bank;
        slice_line_t held[WAYS];
        int offset;
        offset = offsets[position];
        bank = random_below(BANKS);
        set = fresh_set();
        for (int way = 0; way < WAYS; way++) begin
          held[way] = line_of(bank, set, way);
          void'(ask(way, OP_MEMRDS, held[way], 0));
        end
        wait_drained(500, "DR-3 fill");
        if (offset < 0) begin
          void'(ask(9, OP_MEMRDS, held[rotation], 0));
          void'(ask(8, OP_MEMRDS, line_of(bank, set, 50), -offset));
        end else begin
          void'(ask(8, OP_MEMRDS, line_of(bank, set, 50), 0));
          for (int step = 0; step < WAYS; step++)
            void'(ask(9, OP_MEMRDS, held[(rotation + step) % WAYS], offset + step));
        end
        wait_drained(2000, "DR-3 race");

        // Every line that host 9 holds must be invalidated before another host takes it
        for (int way = 0; way < WAYS; way++)
          void'(ask(10, OP_MEMRDA, held[way], 0));
        settle("DR-3");
      end
    end
  endtask

  // DR-4: three requests to one line while it is being back-invalidated
  task automatic case_dr4();
    slice_line_t line;
    txn_c first;
    $display("cycle %0d: DR-4, three requests to one line during a back-invalidate", cycle);
    line = line_of(random_below(BANKS), fresh_set(), 0);
    make_dirty(1, line);
    snoop_hold[1] = 1'b1;
    first = ask(2, OP_MEMRDA, line, 0);
    wait_cycles(12);
    void'(ask(3, OP_MEMRDS, line, 0));
    void'(ask(4, OP_MEMRDA, line, 0));
    void'(ask(5, OP_MEMRDS, line, 0));
    wait_cycles(40);
    if (first.completed)
      error("DR-4: the MemRdA completed while its owner had not answered the BISnp");
    snoop_hold[1] = 1'b0;
    settle("DR-4");
  endtask

  // SR-1: the conflict queue fills while the owners' MemWr and BIRsp must still pass
  task automatic case_sr1();
    slice_line_t first;
    slice_line_t second;
    int low;
    $display("cycle %0d: SR-1, full conflict queue behind two back-invalidates", cycle);
    first = line_of(random_below(BANKS), fresh_set(), 0);
    second = line_of(random_below(BANKS), fresh_set(), 1);
    make_dirty(1, first);
    make_dirty(2, second);
    snoop_hold[1] = 1'b1;
    snoop_hold[2] = 1'b1;
    void'(ask(3, OP_MEMRDA, first, 0));
    void'(ask(4, OP_MEMRDA, second, 0));
    for (int host = 5; host < HOSTS; host++) begin
      void'(ask(host, OP_MEMRDS, first, 0));
      void'(ask(host, OP_MEMRDS, second, 0));
    end

    // Wait until the slice refuses Req, then let the owners write back and answer
    low = 0;
    for (int count = 0; count < 400 && low < 20; count++) begin
      wait_cycles(1);
      low = req_ready ? 0 : low + 1;
    end
    if (low < 20)
      error("SR-1: req_ready never stayed low, so the conflict queue did not fill");
    else
      $display("cycle %0d: conflict queue full, %0d Req still waiting at the port", cycle, req_queue.size());
    snoop_hold[1] = 1'b0;
    snoop_hold[2] = 1'b0;
    settle("SR-1");
  endtask

  // SR-3: five misses to one full set while its victims are being invalidated
  task automatic case_sr3();
    logic [SET_W-1:0] set;
    logic [1:0] bank;
    $display("cycle %0d: SR-3, five misses to one full set during back-invalidates", cycle);
    bank = random_below(BANKS);
    set = fresh_set();
    for (int way = 0; way < WAYS; way++)
      void'(ask(way, OP_MEMRDS, line_of(bank, set, way), 0));
    wait_drained(500, "SR-3 fill");
    snoop_hold[3:0] = '1;
    for (int miss = 0; miss < 5; miss++)
      void'(ask(8 + miss, OP_MEMRDS, line_of(bank, set, 10 + miss), 0));
    wait_cycles(60);
    snoop_hold[3:0] = '0;
    settle("SR-3");
  endtask

  // SR-2: MemWr from a host that does not own the line, to a shared and to an owned line, is refused
  task automatic case_sr2();
    slice_line_t shared_line;
    slice_line_t owned_line;
    txn_c write;
    $display("cycle %0d: SR-2, MemWr from a host that does not own the line", cycle);
    shared_line = line_of(random_below(BANKS), fresh_set(), 0);
    owned_line = line_of(random_below(BANKS), fresh_set(), 1);
    void'(ask(1, OP_MEMRDS, shared_line, 0));
    void'(ask(2, OP_MEMRDS, shared_line, 0));
    make_dirty(3, owned_line);
    write = host_write(4, shared_line, 0);
    settle("SR-2 shared");
    if (write.response != RSP_ERR || write.memory_seen)
      error("SR-2: a MemWr to a line that two other hosts share was not refused");
    write = host_write(4, owned_line, 0);
    settle("SR-2 owned");
    if (write.response != RSP_ERR || write.memory_seen)
      error("SR-2: a MemWr to a line that another host owns was not refused");
  endtask

  // MF-1: a replay that writes nothing must still wake the request behind it
  task automatic case_mf1();
    slice_line_t line;
    txn_c last;
    $display("cycle %0d: MF-1, a replay that changes no word, with a request behind it", cycle);
    line = line_of(random_below(BANKS), fresh_set(), 0);
    make_dirty(1, line);
    snoop_hold[1] = 1'b1;
    void'(ask(2, OP_MEMRDA, line, 0));
    wait_cycles(10);
    void'(ask(4, OP_MEMCLNEVCT, line, 0));
    last = ask(5, OP_MEMRDS, line, 2);
    wait_cycles(30);
    snoop_hold[1] = 1'b0;
    settle("MF-1");
    if (!last.completed)
      error("MF-1: the request behind a replay that wrote nothing never completed");
  endtask

  // MF-2: a request for a line whose entry's word leaves the write queue, at every spacing
  task automatic case_mf2();
    $display("cycle %0d: MF-2, a request meeting an entry as its word is written, spacing 0 to 8", cycle);
    for (int gap = 0; gap <= 8; gap++) begin
      slice_line_t line;
      line = line_of(gap % BANKS, fresh_set(), 0);
      void'(ask(1, OP_MEMRDS, line, 0));
      wait_drained(200, "MF-2 fill");
      void'(ask(2, OP_MEMRDS, line, 0));
      void'(ask(3, OP_MEMRDS, line, gap));
      void'(ask(4, OP_MEMRDA, line, gap + 1));
      settle("MF-2");
    end
  endtask

  // BIConflictAck after the completion that the slice ordered first
  task automatic case_conflict_order();
    slice_line_t line;
    txn_c read;
    txn_c take;
    $display("cycle %0d: BIConflictAck behind the requester's own Cmp-S", cycle);
    line = line_of(random_below(BANKS), fresh_set(), 0);
    rsp_hold = 1'b1;
    read = ask(5, OP_MEMRDS, line, 0);
    wait_cycles(12);
    take = ask(6, OP_MEMRDA, line, 0);
    wait_cycles(30);
    if (conflicts_sent == 0)
      error("conflict order: host 5 sent no BIConflict");
    rsp_hold = 1'b0;
    settle("conflict order");
    if (read.response_cycle > take.response_cycle)
      error("conflict order: Cmp-E of the second request came before Cmp-S of the first");
  endtask

  // MemWr from the owner during a back-invalidate of its line and of its line as a victim
  task automatic case_write_during_invalidate();
    slice_line_t line;
    logic [SET_W-1:0] set;
    logic [1:0] bank;
    txn_c take;
    $display("cycle %0d: MemWr during a back-invalidate, of the line and of a victim", cycle);
    line = line_of(random_below(BANKS), fresh_set(), 0);
    make_dirty(1, line);
    take = ask(2, OP_MEMRDS, line, 0);
    settle("MemWr during back-invalidate");

    bank = random_below(BANKS);
    set = fresh_set();
    for (int way = 0; way < WAYS; way++)
      make_dirty(way, line_of(bank, set, way));
    void'(ask(7, OP_MEMRDA, line_of(bank, set, 9), 0));
    settle("MemWr of a victim");
  endtask

  // R2-1: four evictions whose victims' hosts answer with BIConflict, and six misses that find no way, which
  // take all ten general entries. Waiters must not keep S0 from the BIConflicts.
  task automatic case_r21(input bit alike, input bit evictor_conflicts);
    logic [SET_W-1:0] set;
    logic [1:0] bank;
    logic [TAG_W-1:0] base;
    txn_c misses[$];
    int first_conflict;
    int worst;
    if (evictor_conflicts)
      $display("cycle %0d: R2-1, BIConflict behind ten waiting entries in one set, and from host 8 among their restarts", cycle);
    else if (alike)
      $display("cycle %0d: R2-1, BIConflict behind ten waiting entries in one set, low tag bits alike", cycle);
    else
      $display("cycle %0d: R2-1, BIConflict behind ten waiting entries in one set, low tag bits different", cycle);
    bank = random_below(BANKS);
    set = fresh_set();
    base = {random64()}[TAG_W-1:0];
    for (int way = 0; way < WAYS; way++)
      void'(ask(1 + way, OP_MEMRDS, r21_line(bank, set, base, way, alike), 0));
    wait_drained(500, "R2-1 fill");

    conflict_always[4:1] = '1;
    conflict_always[8] = evictor_conflicts;
    conflict_delay = 40;
    for (int host = 0; host < HOSTS; host++)
      birsp_delay_fixed[host] = 3;
    first_conflict = conflict_log.size();
    for (int miss = 0; miss < 4; miss++)
      misses.push_back(ask(8, OP_MEMRDS, r21_line(bank, set, base, 10 + miss, alike), 0));
    wait_cycles(15);
    for (int host = 9; host <= 14; host++)
      misses.push_back(ask(host, OP_MEMRDS, r21_line(bank, set, base, 20 + host, alike), 0));

    // Host 8's BIConflicts, for the lines that the waiters evict, come at once among the waiters' restarts
    if (evictor_conflicts) begin
      wait_cycles(30);
      conflict_delay = 0;
    end
    settle("R2-1");

    foreach (misses[index])
      if (!misses[index].completed || misses[index].response != RSP_CMP_S)
        error($sformatf("R2-1: host %0d MemRdS line %h ended with %s", misses[index].host, misses[index].line,
                        misses[index].completed ? rsp_name(misses[index].response) : "no completion"));
    if (conflict_log.size() - first_conflict < (evictor_conflicts ? 8 : 4))
      error($sformatf("R2-1: %0d BIConflicts sent, expected one from each of hosts 1 to 4 and any from host 8",
                      conflict_log.size() - first_conflict));
    worst = 0;
    for (int index = first_conflict; index < conflict_log.size(); index++) begin
      txn_c conflict;
      conflict = conflict_log[index];
      if (!conflict.responded || conflict.response != RSP_BICONFLICTACK) begin
        error($sformatf("R2-1: BIConflict of host %0d got no BIConflictAck", conflict.host));
      end else begin
        if (int'(conflict.response_cycle - conflict.accept_cycle) > worst)
          worst = int'(conflict.response_cycle - conflict.accept_cycle);
        if (conflict.response_cycle > conflict.accept_cycle + 16)
          error($sformatf("R2-1: BIConflictAck to host %0d %0d cycles after its BIConflict, more than 16",
                          conflict.host, conflict.response_cycle - conflict.accept_cycle));
      end
    end
    $display("cycle %0d: R2-1: %0d BIConflictAcks, the slowest %0d cycles after its handshake", cycle,
             conflict_log.size() - first_conflict, worst);
    conflict_always = '0;
    conflict_delay = 0;
    for (int host = 0; host < HOSTS; host++)
      birsp_delay_fixed[host] = -1;
  endtask

  // Lines of one set whose low ten tag bits are all equal, or all different
  function automatic slice_line_t r21_line(input logic [1:0] bank, input logic [SET_W-1:0] set,
                                           input logic [TAG_W-1:0] base, input int number, input bit alike);
    logic [TAG_W-1:0] tag;
    tag = base ^ (TAG_W'(number + 1) << (alike ? NEAR_BITS : 0));
    return line_in(bank, set, tag);
  endfunction

  // R2-4: a miss that waits on the only way not held by snoops must wake when the hit on that way retires
  task automatic case_r24();
    $display("cycle %0d: R2-4, a miss waiting for the one way that a hit holds, spacing 1 to 4", cycle);
    for (int gap = 1; gap <= 4; gap++) begin
      logic [SET_W-1:0] set;
      logic [1:0] bank;
      slice_line_t owned[3];
      slice_line_t shared_line;
      txn_c hit;
      txn_c miss;
      longint unsigned start;
      bank = random_below(BANKS);
      set = fresh_set();
      for (int way = 0; way < 3; way++) begin
        owned[way] = line_of(bank, set, way);
        void'(ask(9, OP_MEMRDA, owned[way], 0));
      end
      shared_line = line_of(bank, set, 3);
      void'(ask(5, OP_MEMRDS, shared_line, 0));
      wait_drained(500, "R2-4 fill");

      snoop_hold[9] = 1'b1;
      for (int way = 0; way < 3; way++)
        void'(ask(10, OP_MEMRDA, owned[way], 0));
      start = cycle;
      while (bisnps_since(owned[0], 9, start) + bisnps_since(owned[1], 9, start) + bisnps_since(owned[2], 9, start) < 3
             && cycle < start + 100)
        wait_cycles(1);
      hit = ask(1, OP_MEMRDS, shared_line, 0);
      miss = ask(2, OP_MEMRDS, line_of(bank, set, 4), gap);
      start = cycle;
      while (!miss.completed && cycle < start + 300)
        wait_cycles(1);
      if (!miss.completed) begin
        error($sformatf("R2-4 spacing %0d: host 2's miss did not complete while host 9 was silent", gap));
      end else begin
        if (miss.response != RSP_CMP_S)
          error($sformatf("R2-4 spacing %0d: host 2 got %s, expected Cmp-S", gap, rsp_name(miss.response)));
        if (!hit.completed || hit.response_cycle > miss.response_cycle)
          error($sformatf("R2-4 spacing %0d: host 1's hit did not complete before host 2's miss", gap));
        for (int host = 1; host <= 5; host += 4) begin
          longint unsigned sent;
          sent = last_bisnp_cycle(shared_line, host);
          if (sent < miss.accept_cycle || sent > miss.response_cycle)
            error($sformatf("R2-4 spacing %0d: no BISnp of the victim to host %0d before host 2's Cmp-S", gap, host));
        end
        $display("cycle %0d: R2-4 spacing %0d: Cmp-S to host 2 %0d cycles after its request, host 9 silent", cycle,
                 gap, miss.response_cycle - miss.accept_cycle);
      end
      snoop_hold[9] = 1'b0;
      settle("R2-4");
    end
  endtask

  // Model finding 1: a chain of replays that write nothing, each of which must wake the next
  task automatic case_mf1_chain();
    slice_line_t line;
    txn_c chain[$];
    $display("cycle %0d: model finding 1, replays that write nothing in one chain", cycle);
    line = line_of(random_below(BANKS), fresh_set(), 0);
    void'(ask(3, OP_MEMRDA, line, 0));
    wait_drained(200, "model finding 1 fill");
    birsp_delay_fixed[3] = 40;
    chain.push_back(ask(4, OP_MEMRDA, line, 0));
    wait_cycles(8);
    chain.push_back(ask(5, OP_MEMCLNEVCT, line, 0));
    chain.push_back(ask(4, OP_MEMRDI, line, 0));
    chain.push_back(ask(7, OP_MEMCLNEVCT, line, 0));
    chain.push_back(ask(6, OP_MEMRDS, line, 0));
    settle("model finding 1");
    birsp_delay_fixed[3] = -1;
    foreach (chain[index]) begin
      if (!chain[index].completed)
        error($sformatf("model finding 1: host %0d %s never completed", chain[index].host,
                        op_name(1'b0, chain[index].opcode)));
      else if (index > 0 && completion_cycle(chain[index]) <= completion_cycle(chain[index - 1]))
        error($sformatf("model finding 1: host %0d %s completed at cycle %0d, not after host %0d %s at cycle %0d",
                        chain[index].host, op_name(1'b0, chain[index].opcode), completion_cycle(chain[index]),
                        chain[index - 1].host, op_name(1'b0, chain[index - 1].opcode),
                        completion_cycle(chain[index - 1])));
    end
  endtask

  // Model finding 2: a request that meets an entry as it retires, after a write and after none
  task automatic case_mf2_retire();
    $display("cycle %0d: model finding 2, MemRdS behind MemRdA (spacing 0 to 7) and MemRdI (0 to 6)", cycle);
    for (int variant = 0; variant < 2; variant++) begin
      for (int gap = 0; gap <= 7 - variant; gap++) begin
        slice_line_t line;
        txn_c first;
        txn_c second;
        logic [HOSTS-1:0] snooped;
        line = line_of(gap % BANKS, fresh_set(), 0);
        first = ask(1, variant == 0 ? OP_MEMRDA : OP_MEMRDI, line, 0);
        second = ask(2, OP_MEMRDS, line, gap);
        settle("model finding 2");
        snooped = snooped_hosts_since(line, first.accept_cycle);
        if (!second.completed || second.response != RSP_CMP_S)
          error($sformatf("model finding 2 %s spacing %0d: host 2 got %s, expected Cmp-S", op_name(1'b0, first.opcode),
                          gap, second.completed ? rsp_name(second.response) : "nothing"));
        if (variant == 0 && (snooped != 16'h0002 || bisnps_since(line, 1, first.accept_cycle) != 1
                             || last_bisnp_cycle(line, 1) > second.response_cycle))
          error($sformatf("model finding 2 MemRdA spacing %0d: BISnps to hosts %04h (%0d to host 1), expected exactly one to host 1 before Cmp-S",
                          gap, snooped, bisnps_since(line, 1, first.accept_cycle)));
        if (variant == 1 && snooped != '0)
          error($sformatf("model finding 2 MemRdI spacing %0d: BISnps to hosts %04h after a MemRdI that left the line in I",
                          gap, snooped));
      end
    end
  endtask

  // R2-7: the only sharer's MemWr and another host's MemRdS of its line, -3 to +4 cycles apart
  task automatic case_r27();
    int writes_first;
    $display("cycle %0d: R2-7, MemWr of the only sharer against a MemRdS of its line, -3 to +4 cycles", cycle);
    writes_first = 0;
    for (int offset = -3; offset <= 4; offset++) begin
      slice_line_t line;
      txn_c read;
      txn_c write;
      txn_c take;
      logic [HOSTS-1:0] snooped;
      logic [HOSTS-1:0] expected;
      line = line_of(random_below(BANKS), fresh_set(), 0);
      void'(ask(2, OP_MEMRDS, line, 0));
      wait_drained(200, "R2-7 fill");
      read = ask(5, OP_MEMRDS, line, offset < 0 ? -offset : 0);
      write = host_write(2, line, offset > 0 ? offset : 0);
      settle("R2-7 race");
      take = ask(7, OP_MEMRDA, line, 0);
      settle("R2-7 check");
      snooped = snooped_hosts_since(line, take.accept_cycle);
      if (!read.completed || read.response != RSP_CMP_S || !read.memory_seen)
        error($sformatf("R2-7 offset %0d: host 5's MemRdS did not get Cmp-S and its read", offset));
      if (write.memory_seen) begin
        writes_first++;
        expected = 16'h0020;
        if (write.response != RSP_CMP)
          error($sformatf("R2-7 offset %0d: forwarded MemWr got %s, expected Cmp", offset, rsp_name(write.response)));
        if (read.memory_seen && read.memory_cycle <= write.memory_cycle)
          error($sformatf("R2-7 offset %0d: the forwarded write left after the read that the slice ordered behind it",
                          offset));
      end else begin
        expected = 16'h0024;
        if (write.response != RSP_ERR)
          error($sformatf("R2-7 offset %0d: MemWr with no memory command got %s, expected error", offset,
                          rsp_name(write.response)));
      end
      if (snooped != expected)
        error($sformatf("R2-7 offset %0d: MemWr %s, the later MemRdA snooped hosts %04h, expected %04h", offset,
                        write.memory_seen ? "first" : "second", snooped, expected));
      if (write.memory_seen)
        $display("cycle %0d: R2-7 offset %0d: MemWr ordered first, Cmp", cycle, offset);
      else
        $display("cycle %0d: R2-7 offset %0d: MemRdS ordered first, MemWr refused", cycle, offset);
    end
    if (writes_first == 0 || writes_first == 8)
      error($sformatf("R2-7: the MemWr came first at %0d of 8 offsets, so only one order was seen", writes_first));
  endtask

  // Ten entries back-invalidating lines whose owners stay silent; the owner of each line is host index
  task automatic hold_ten(input slice_line_t lines[10], input int requester, output txn_c takes[10]);
    longint unsigned start;
    int seen;
    for (int index = 0; index < 10; index++)
      void'(ask(index, OP_MEMRDA, lines[index], 0));
    settle("ten owned lines");
    for (int index = 0; index < 10; index++)
      snoop_hold[index] = 1'b1;
    start = cycle;
    for (int index = 0; index < 10; index++)
      takes[index] = ask(requester, OP_MEMRDA, lines[index], 0);
    seen = 0;
    while (seen < 10 && cycle < start + 200) begin
      wait_cycles(1);
      seen = 0;
      for (int index = 0; index < 10; index++)
        seen += bisnps_since(lines[index], index, start) > 0;
    end
    if (seen < 10)
      error($sformatf("ten held entries: only %0d of 10 owners got a BISnp", seen));
  endtask

  // Entry of the last BISnp of a line to a host
  function automatic int bisnp_entry(input slice_line_t line, input int host);
    line_host_t key;
    key = {line, host[3:0]};
    if (!bisnp_log.exists(key) || bisnp_log[key].size() == 0)
      return -1;
    return bisnp_log[key][bisnp_log[key].size() - 1].entry;
  endfunction

  // Admission with exactly two general entries free: a Req needs an entry beyond the one that the Req in S0
  // takes, so two Reqs offered back to back enter S0 in consecutive cycles and their NDRs leave so
  // too. Each pair of entries with adjacent numbers is freed in turn, named by the BI tags.
  task automatic case_two_free();
    slice_line_t lines[10];
    slice_line_t reads[2];
    txn_c takes[10];
    $display("cycle %0d: two free general entries admit two Reqs in consecutive cycles", cycle);
    for (int index = 0; index < 10; index++)
      lines[index] = line_of(random_below(BANKS), fresh_set(), index);
    for (int index = 0; index < 2; index++)
      reads[index] = line_of(random_below(BANKS), fresh_set(), 30 + index);
    for (int low = 0; low < 9; low++) begin
      txn_c first;
      txn_c second;
      int freed;
      for (int index = 0; index < 2; index++)
        void'(ask(11, OP_MEMRDS, reads[index], 0));
      hold_ten(lines, 15, takes);
      freed = 0;
      for (int index = 0; index < 10; index++) begin
        int entry;
        entry = bisnp_entry(lines[index], index);
        if (entry == low || entry == low + 1) begin
          snoop_hold[index] = 1'b0;
          wait_applied(takes[index], 100, "freeing an entry");
          freed++;
        end
      end
      if (freed != 2)
        error($sformatf("two free entries: %0d of the ten held entries were numbered %0d or %0d", freed, low, low + 1));
      wait_cycles(10);
      first = ask(12, OP_MEMRDS, reads[0], 0);
      second = ask(13, OP_MEMRDS, reads[1], 0);
      wait_applied(second, 100, "second of two Reqs");
      if (!first.completed || !second.completed || second.response_cycle != first.response_cycle + 1)
        error($sformatf("entries %0d and %0d free: the two Cmp-S left at cycles %0d and %0d, expected consecutive cycles",
                        low, low + 1, first.response_cycle, second.response_cycle));
      snoop_hold = '0;
      settle("two free entries");
      for (int index = 0; index < 2; index++) begin
        void'(ask(11, OP_MEMCLNEVCT, reads[index], 0));
        void'(ask(12 + index, OP_MEMCLNEVCT, reads[index], 0));
      end
      settle("two free entries, reads released");
    end
  endtask

  // A BIConflict that arrives while the resumes and replays of ten lines crowd S0 goes ahead of them, so its
  // BIConflictAck leaves at most 5 cycles after its handshake. Ten entries wait for silent owners, and sixteen
  // requests for their lines wait behind them; the owners then answer together, host 9 with a BIConflict.
  // The lines take the banks in turn, so that no bank's write queue is full when the BIConflict comes.
  task automatic case_conflict_in_burst();
    slice_line_t lines[10];
    txn_c takes[10];
    int first_conflict;
    int worst;
    $display("cycle %0d: a BIConflict among the resumes and replays of ten lines", cycle);
    for (int index = 0; index < 10; index++)
      lines[index] = line_of(2'(index % BANKS), fresh_set(), index);
    hold_ten(lines, 15, takes);
    for (int index = 0; index < 10; index++)
      void'(ask(14, OP_MEMRDS, lines[index], 0));
    for (int index = 0; index < 6; index++)
      void'(ask(13, OP_MEMRDS, lines[index], 0));
    wait_cycles(40);
    conflict_always[9] = 1'b1;
    conflict_delay = 4;
    first_conflict = conflict_log.size();
    for (int host = 0; host < HOSTS; host++)
      birsp_delay_fixed[host] = 0;
    snoop_hold = '0;
    settle("a BIConflict in a burst");
    worst = 0;
    for (int index = first_conflict; index < conflict_log.size(); index++) begin
      txn_c conflict;
      conflict = conflict_log[index];
      if (int'(conflict.response_cycle - conflict.accept_cycle) > worst)
        worst = int'(conflict.response_cycle - conflict.accept_cycle);
    end
    $display("cycle %0d: %0d BIConflict in the burst, acknowledged %0d cycles after its handshake", cycle,
             conflict_log.size() - first_conflict, worst);
    if (conflict_log.size() - first_conflict != 1)
      error($sformatf("BIConflict in a burst: %0d sent, expected 1", conflict_log.size() - first_conflict));
    if (worst > 5)
      error($sformatf("BIConflict in a burst: its BIConflictAck came %0d cycles after its handshake, more than 5", worst));
    conflict_always = '0;
    conflict_delay = 0;
    for (int host = 0; host < HOSTS; host++)
      birsp_delay_fixed[host] = -1;
  endtask

  // R2-1: while four misses wait for a way of one full set, Reqs to other sets still get through
  task automatic case_waiters_progress();
    logic [SET_W-1:0] set;
    logic [1:0] bank;
    slice_line_t others[12];
    int worst;
    $display("cycle %0d: R2-1, Reqs to other sets while four misses wait for a way", cycle);
    bank = random_below(BANKS);
    set = fresh_set();
    for (int way = 0; way < WAYS; way++)
      void'(ask(1 + way, OP_MEMRDS, line_of(bank, set, way), 0));
    for (int index = 0; index < 12; index++) begin
      others[index] = line_of(random_below(BANKS), fresh_set(), 40 + index);
      void'(ask(13, OP_MEMRDS, others[index], 0));
    end
    settle("waiters fill");
    snoop_hold[4:1] = '1;
    for (int miss = 0; miss < 4; miss++)
      void'(ask(8, OP_MEMRDS, line_of(bank, set, 10 + miss), 0));
    wait_cycles(10);
    for (int miss = 0; miss < 4; miss++)
      void'(ask(9 + miss, OP_MEMRDS, line_of(bank, set, 20 + miss), 0));
    wait_cycles(20);
    worst = 0;
    for (int index = 0; index < 12; index++) begin
      txn_c other;
      other = ask(14, OP_MEMRDS, others[index], 0);
      wait_applied(other, 200, "Req to another set");
      if (int'(other.response_cycle - other.accept_cycle) > worst)
        worst = int'(other.response_cycle - other.accept_cycle);
    end
    $display("cycle %0d: R2-1: Reqs to other sets completed at most %0d cycles after their handshake", cycle, worst);
    if (worst > 8)
      error($sformatf("R2-1: a Req to another set took %0d cycles while misses waited, more than 8", worst));
    snoop_hold = '0;
    settle("waiters progress");
  endtask

  // Waiters for a way of a full set, in a quiet slice. Four misses of hosts 8 and 13 to 15 hold the four ways
  // as victims while their sharers stay silent. In each round a new miss waits, one silent host answers and its
  // entry installs its line in the victim way. Giving up the victim wakes the waiter, which takes that line as
  // its victim: its BISnpInv leaves exactly 9 cycles after the freeing request's NDR. The new owners stay silent
  // too, so the set remains held for the next round. In the last round the first waiter is the one that frees.
  // Reads of other lines that wait for silent host 5 first take the lowest entries, so that other entries free.
  task automatic case_wake_timing(input int occupied);
    int miss_host[WAYS] = '{8, 13, 14, 15};
    logic [SET_W-1:0] set;
    logic [1:0] bank;
    txn_c misses[WAYS];
    txn_c waiters[WAYS + 1];
    txn_c occupants[$];
    slice_line_t owned[8];
    int freed_order[WAYS];
    bit counted[WAYS];
    longint unsigned round_start;
    longint unsigned snoop;
    txn_c freeing;
    int victim_host;
    $display("cycle %0d: waiters for a way woken by victims given up, five rounds, %0d entries taken before", cycle, occupied);

    // Fill the set and give host 5 the lines of the entries to take
    for (int index = 0; index < occupied; index++)
      owned[index] = line_of(random_below(BANKS), fresh_set(), 50 + index);
    for (int index = 0; index < occupied; index++)
      void'(ask(5, OP_MEMRDA, owned[index], 0));
    bank = random_below(BANKS);
    set = fresh_set();
    for (int way = 0; way < WAYS; way++)
      void'(ask(1 + way, OP_MEMRDS, line_of(bank, set, way), 0));
    settle("wake timing, set filled");

    // Take the lowest entries
    snoop_hold[5] = occupied > 0;
    for (int index = 0; index < occupied; index++)
      occupants.push_back(ask(6, OP_MEMRDA, owned[index], 0));
    wait_cycles(20);

    // Hold the four ways as victims
    snoop_hold[4:1] = '1;
    snoop_hold[9] = 1'b1;
    for (int miss = 0; miss < WAYS; miss++) begin
      snoop_hold[miss_host[miss]] = 1'b1;
      birsp_delay_fixed[miss_host[miss]] = 0;
      birsp_delay_fixed[1 + miss] = 0;
    end
    for (int miss = 0; miss < WAYS; miss++) begin
      misses[miss] = ask(miss_host[miss], OP_MEMRDS, line_of(bank, set, 10 + miss), 0);
      counted[miss] = 1'b0;
    end
    wait_cycles(20);

    // Free one way a round while one miss waits
    for (int round = 0; round <= WAYS; round++) begin
      waiters[round] = ask(round < WAYS ? 9 + round : 7, OP_MEMRDS, line_of(bank, set, 20 + round), 0);
      wait_cycles(30);
      round_start = cycle;
      if (round < WAYS)
        snoop_hold[1 + round] = 1'b0;
      else
        snoop_hold[miss_host[freed_order[0]]] = 1'b0;
      wait_cycles(40);
      freeing = null;
      if (round < WAYS) begin
        for (int miss = 0; miss < WAYS; miss++)
          if (misses[miss].completed && !counted[miss]) begin
            freed_order[round] = miss;
            freeing = misses[miss];
            victim_host = miss_host[miss];
            counted[miss] = 1'b1;
          end
      end else if (waiters[0].completed) begin
        freeing = waiters[0];
        victim_host = 9;
      end
      if (freeing == null) begin
        error($sformatf("wake timing, round %0d: no request completed after its victim's host answered", round));
        break;
      end
      snoop = last_bisnp_cycle(freeing.line, victim_host);
      $display("cycle %0d: wake timing, round %0d: NDR of the freeing request at %0d, waiter's BISnpInv at %0d",
               cycle, round, freeing.response_cycle, snoop);
      if (snoop < round_start || snoop != freeing.response_cycle + 9)
        error($sformatf("wake timing, round %0d: waiter's BISnpInv at cycle %0d, expected 9 cycles after the freeing NDR at %0d",
                        round, snoop, freeing.response_cycle));
    end

    // Release every host
    snoop_hold = '0;
    for (int miss = 0; miss < WAYS; miss++) begin
      birsp_delay_fixed[miss_host[miss]] = -1;
      birsp_delay_fixed[1 + miss] = -1;
    end
    foreach (waiters[round])
      wait_applied(waiters[round], 300, "waiter for a way");
    foreach (occupants[index])
      wait_applied(occupants[index], 300, "read of an owned line");
    settle("wake timing");
  endtask

  // Two MemWr of owned lines back to back on each bank, so that both MemWr entries write and retire
  task automatic case_write_pairs();
    $display("cycle %0d: two MemWr back to back on each bank", cycle);
    for (int bank = 0; bank < BANKS; bank++) begin
      slice_line_t first;
      slice_line_t second;
      first = line_of(bank[1:0], fresh_set(), 0);
      second = line_of(bank[1:0], fresh_set(), 1);
      make_dirty(5, first);
      make_dirty(6, second);
      void'(host_write(5, first, 0));
      void'(host_write(6, second, 0));
      settle("two MemWr");
    end
  endtask

  task automatic run_directed();
    issue_per_mille = 0;
    birsp_delay_max = 4;
    case_dr2();
    case_dr3();
    case_dr4();
    case_sr1();
    case_sr2();
    case_sr3();
    case_mf1();
    case_mf2();
    case_conflict_order();
    case_write_during_invalidate();
    case_r21(1'b1, 1'b0);
    case_r21(1'b0, 1'b0);
    case_r21(1'b0, 1'b1);
    case_r24();
    case_mf1_chain();
    case_mf2_retire();
    case_r27();
    case_two_free();
    case_conflict_in_burst();
    case_waiters_progress();
    case_wake_timing(0);
    case_wake_timing(1);
    case_wake_timing(5);
    case_write_pairs();
    drain("directed cases");
  endtask

  // First BISnp of a line to any host at or after a cycle, 0 if none
  function automatic longint unsigned first_bisnp_since(input slice_line_t line, input longint unsigned since);
    longint unsigned first;
    first = 0;
    for (int host = 0; host < HOSTS; host++) begin
      line_host_t key;
      bisnp_time_t sent[$];
      key = {line, 4'(host)};
      if (!bisnp_log.exists(key))
        continue;
      sent = bisnp_log[key];
      foreach (sent[index])
        if (sent[index].cycle >= since && (first == 0 || sent[index].cycle < first))
          first = sent[index].cycle;
    end
    return first;
  endfunction

  // Hold three ways of a set: host 10 takes host 9's lines while host 9 stays silent
  task automatic hold_owned(input slice_line_t owned[3]);
    longint unsigned start;
    int seen;
    snoop_hold[9] = 1'b1;
    start = cycle;
    for (int way = 0; way < 3; way++)
      void'(ask(10, OP_MEMRDA, owned[way], 0));
    seen = 0;
    while (seen < 3 && cycle < start + 100) begin
      wait_cycles(1);
      seen = 0;
      for (int way = 0; way < 3; way++)
        seen += bisnps_since(owned[way], 9, start) > 0;
    end
    if (seen < 3)
      error($sformatf("held ways: only %0d of 3 BISnps reached host 9", seen));
    wait_cycles(10);
  endtask

  // A miss whose only eligible victim is the line of a replay two cycles behind it. The younger replay names
  // that line, so the miss passes it over: the replay hits, and its Cmp-S leaves before any BISnpInv of the
  // line. A first pass without the miss measures when the replay enters S0, from its Cmp-S four cycles later.
  task automatic case_replay_behind_miss();
    logic [SET_W-1:0] set;
    logic [1:0] bank;
    slice_line_t owned[3];
    slice_line_t line;
    txn_c first;
    txn_c replay;
    txn_c miss;
    int replay_offset;
    longint unsigned snoop;
    $display("cycle %0d: a miss whose only eligible victim is named by a replay two cycles behind it", cycle);

    // Fill the set with three lines of host 9 and one that host 5 shares, then hold host 9's ways
    bank = random_below(BANKS);
    set = fresh_set();
    for (int way = 0; way < 3; way++) begin
      owned[way] = line_of(bank, set, way);
      void'(ask(9, OP_MEMRDA, owned[way], 0));
    end
    line = line_of(bank, set, 3);
    void'(ask(5, OP_MEMRDS, line, 0));
    settle("replay behind a miss, set filled");
    hold_owned(owned);

    // Measure the replay: host 2's MemRdS waits behind host 1's and replays when its entry retires
    first = ask(1, OP_MEMRDS, line, 0);
    replay = ask(2, OP_MEMRDS, line, 0);
    wait_applied(replay, 200, "replay without a miss");
    replay_offset = int'(replay.response_cycle - 4 - first.accept_cycle);
    $display("cycle %0d: replay enters S0 %0d cycles after the first request's handshake", cycle, replay_offset);
    if (replay_offset < 4)
      error($sformatf("replay behind a miss: the replay entered S0 %0d cycles after the first request, too soon for a miss ahead of it",
                      replay_offset));
    wait_cycles(20);

    // Repeat with the miss two cycles ahead of the replay
    first = ask(6, OP_MEMRDS, line, 0);
    replay = ask(7, OP_MEMRDS, line, 0);
    while (!first.accepted)
      wait_cycles(1);
    miss = ask(8, OP_MEMRDS, line_of(bank, set, 4), replay_offset - 3);
    wait_applied(replay, 300, "replay behind a miss");
    wait_applied(miss, 300, "miss ahead of a replay");
    snoop = first_bisnp_since(line, first.accept_cycle);
    $display("cycle %0d: miss at %0d, replay Cmp-S at %0d, first BISnpInv of its line at %0d, miss Cmp-S at %0d", cycle,
             miss.accept_cycle, replay.response_cycle, snoop, miss.response_cycle);
    if (miss.accept_cycle != first.accept_cycle + replay_offset - 2)
      error($sformatf("replay behind a miss: the miss was accepted at cycle %0d, not two cycles before the replay at %0d",
                      miss.accept_cycle, first.accept_cycle + replay_offset));
    if (!replay.completed || replay.response != RSP_CMP_S || replay.response_cycle != first.accept_cycle + replay_offset + 4)
      error($sformatf("replay behind a miss: host 7 got %s at cycle %0d, expected Cmp-S at %0d",
                      replay.completed ? rsp_name(replay.response) : "nothing", replay.response_cycle,
                      first.accept_cycle + replay_offset + 4));
    if (snoop == 0)
      error("replay behind a miss: the miss evicted some other line, so the replay's line was not the only eligible victim");
    else if (snoop < replay.response_cycle)
      error($sformatf("replay behind a miss: the miss chose the replay's line as its victim, BISnpInv at cycle %0d", snoop));

    // Release host 9
    snoop_hold[9] = 1'b0;
    settle("replay behind a miss");
  endtask

  // Waiters for a way stay quiet while no way of their set is freed, so Reqs to other sets, one every other
  // cycle, each enter S0 at their handshake and get their NDR four cycles later. Every way of the waiters'
  // set is held by an entry whose host is silent, and both MemWr entries have held a way before.
  task automatic case_quiet_waiters();
    logic [SET_W-1:0] set;
    logic [1:0] bank;
    slice_line_t hot[8];
    slice_line_t owned[3];
    slice_line_t fourth;
    slice_line_t written[2];
    txn_c waiters[2];
    txn_c reads[$];
    int late;
    $display("cycle %0d: waiters for a way stay quiet while Reqs to other sets pass every other cycle", cycle);

    // Share lines of other sets with host 0, for hits that write nothing
    for (int index = 0; index < 8; index++) begin
      hot[index] = line_of(2'(index % BANKS), fresh_set(), 60 + index);
      void'(ask(0, OP_MEMRDS, hot[index], 0));
    end

    // Write two owned lines back to back, one in each MemWr entry
    for (int index = 0; index < 2; index++) begin
      written[index] = line_of(random_below(BANKS), fresh_set(), 70 + index);
      make_dirty(5 + index, written[index]);
    end
    void'(host_write(5, written[0], 0));
    void'(host_write(6, written[1], 0));
    settle("quiet waiters, writes");

    // Fill the set, hold every way, then let two misses wait
    bank = random_below(BANKS);
    set = fresh_set();
    for (int way = 0; way < 3; way++) begin
      owned[way] = line_of(bank, set, way);
      void'(ask(9, OP_MEMRDA, owned[way], 0));
    end
    fourth = line_of(bank, set, 3);
    void'(ask(3, OP_MEMRDA, fourth, 0));
    settle("quiet waiters, set filled");
    snoop_hold[3] = 1'b1;
    void'(ask(4, OP_MEMRDA, fourth, 0));
    hold_owned(owned);
    waiters[0] = ask(11, OP_MEMRDS, line_of(bank, set, 10), 0);
    waiters[1] = ask(12, OP_MEMRDS, line_of(bank, set, 11), 0);
    wait_cycles(30);

    // Offer Reqs every other cycle and time each NDR
    for (int index = 0; index < 32; index++)
      reads.push_back(ask(0, OP_MEMRDS, hot[index % 8], 2 * index));
    foreach (reads[index])
      wait_applied(reads[index], 200, "Req beside quiet waiters");
    late = 0;
    foreach (reads[index])
      if (reads[index].response_cycle != reads[index].accept_cycle + 4) begin
        late++;
        error($sformatf("quiet waiters: host 0 MemRdS accepted at cycle %0d got its NDR at %0d, not 4 cycles later",
                        reads[index].accept_cycle, reads[index].response_cycle));
      end
    $display("cycle %0d: %0d of %0d Reqs beside the waiters took more than 4 cycles", cycle, late, reads.size());
    foreach (waiters[index])
      if (waiters[index].completed)
        error($sformatf("quiet waiters: host %0d's miss completed while every way of its set was held", waiters[index].host));

    // Release the silent hosts
    snoop_hold[3] = 1'b0;
    snoop_hold[9] = 1'b0;
    settle("quiet waiters");
  endtask

  task automatic run_ways();
    issue_per_mille = 0;
    birsp_delay_max = 4;
    case_replay_behind_miss();
    case_quiet_waiters();
    drain("way cases");
  endtask

  // Flip stored bits of one word of one macro
  task automatic inject(input logic [1:0] bank, input int way, input logic [SET_W-1:0] set, input logic [63:0] mask);
    dir_mem_fault_pkg::target = $sformatf("g_bank[%0d].u_bank.g_way[%0d].u_way.u_macro", bank, way);
    dir_mem_fault_pkg::address = set;
    dir_mem_fault_pkg::flip_mask = mask;
    dir_mem_fault_pkg::armed = 1'b1;
    wait_cycles(2);
    if (dir_mem_fault_pkg::armed) begin
      error($sformatf("no macro matched %s: the error was not injected", dir_mem_fault_pkg::target));
      dir_mem_fault_pkg::armed = 1'b0;
    end
  endtask

  task automatic expect_pulses(input int corrected, input int uncorrected, input logic [1:0] bank,
                               input logic [SET_W-1:0] set, input int way, input string what);
    if (ecc_corrected_pulses != corrected || ecc_uncorrected_pulses != uncorrected)
      error($sformatf("%s: %0d corrected and %0d uncorrected pulses, expected %0d and %0d", what, ecc_corrected_pulses,
                      ecc_uncorrected_pulses, corrected, uncorrected));
    else if (corrected + uncorrected > 0 && last_ecc_location != {bank, set, way[1:0]})
      error($sformatf("%s: ecc_location bank %0d set %0d way %0d, expected %0d %0d %0d", what, last_ecc_location[10:9],
                      last_ecc_location[8:2], last_ecc_location[1:0], bank, set, way));
    ecc_corrected_pulses = 0;
    ecc_uncorrected_pulses = 0;
  endtask

  // Single-bit errors in every data bit, in all four ways of a full set at once. Each line is then taken
  // exclusive by another host, which must snoop exactly the line's holder: a bit corrected wrongly shows as
  // a miss, a lost holder or an extra one. Owner bits count only in E, so the last four bits use E lines.
  task automatic ecc_sweep();
    logic [1:0] bank;
    logic [SET_W-1:0] set;
    slice_line_t lines[WAYS];
    bit exclusive;
    $display("cycle %0d: ECC, single-bit errors in each of the %0d data bits of all four ways", cycle, DATA_BITS);
    bank = random_below(BANKS);
    set = fresh_set();
    for (int index = 0; index < WAYS; index++) begin
      lines[index] = line_of(bank, set, index);
      void'(ask(1 + index, OP_MEMRDS, lines[index], 0));
    end
    settle("ECC sweep fill");
    exclusive = 1'b0;
    for (int data_bit = 0; data_bit < DATA_BITS; data_bit++) begin
      if (data_bit >= OWNER_LOW && !exclusive) begin
        exclusive = 1'b1;
        for (int index = 0; index < WAYS; index++)
          void'(ask(1 + index, OP_MEMRDA, lines[index], 0));
        settle("ECC sweep, lines to E");
      end
      for (int way = 0; way < WAYS; way++)
        inject(bank, way, set, 64'd1 << data_bit);
      ecc_corrected_pulses = 0;
      ecc_uncorrected_pulses = 0;
      for (int index = 0; index < WAYS; index++) begin
        txn_c take;
        logic [HOSTS-1:0] snooped;
        take = ask(8 + index, OP_MEMRDA, lines[index], 0);
        settle("ECC sweep check");
        snooped = snooped_hosts_since(lines[index], take.accept_cycle);
        if (take.response != RSP_CMP_E || snooped != HOSTS'(1) << (1 + index))
          error($sformatf("ECC sweep, data bit %0d: MemRdA of the line held by host %0d got %s and snooped hosts %04h",
                          data_bit, 1 + index, rsp_name(take.response), snooped));
        void'(ask(1 + index, exclusive ? OP_MEMRDA : OP_MEMRDS, lines[index], 0));
        settle("ECC sweep restore");
      end
      if (ecc_corrected_pulses == 0 || ecc_uncorrected_pulses != 0)
        error($sformatf("ECC sweep, data bit %0d: %0d corrected and %0d uncorrected pulses", data_bit,
                        ecc_corrected_pulses, ecc_uncorrected_pulses));
    end
    ecc_corrected_pulses = 0;
    ecc_uncorrected_pulses = 0;
  endtask

  // ECC: single-bit errors corrected and written back; double-bit errors poison their way
  task automatic run_ecc();
    logic [1:0] bank;
    logic [SET_W-1:0] set;
    slice_line_t line;
    txn_c txn;
    ecc_expected = 1'b1;
    issue_per_mille = 0;

    ecc_sweep();

    // Single-bit error in each way, a fresh set each time, in data, tag and check bits
    $display("cycle %0d: ECC, single-bit errors", cycle);
    for (int way = 0; way < WAYS; way++) begin
      bank = random_below(BANKS);
      set = fresh_set();
      line = line_of(bank, set, 0);
      txn = ask(1, OP_MEMRDS, line, 0);
      settle("ECC fill");
      inject(bank, way, set, 64'd1 << (way * 19 % 64));
      txn = ask(1, OP_MEMRDS, line, 0);
      settle("ECC single-bit lookup");
      expect_pulses(1, 0, bank, set, way, "single-bit error");
      txn = ask(1, OP_MEMRDS, line, 0);
      settle("ECC lookup after the write-back");
      expect_pulses(0, 0, bank, set, way, "lookup after the corrected word was written back");
    end

    // Double-bit error in a free way of an empty set, then misses there broadcast
    $display("cycle %0d: ECC, double-bit error in a free way", cycle);
    bank = random_below(BANKS);
    set = fresh_set();
    inject(bank, 2, set, 64'h0000_0101_0000_0000);
    txn = ask(3, OP_MEMRDS, line_of(bank, set, 0), 0);
    txn.poison_detect = 1'b1;
    settle("ECC double-bit detection");
    expect_pulses(0, 1, bank, set, 2, "double-bit error");
    txn = ask(3, OP_MEMRDS, line_of(bank, set, 0), 0);
    txn = ask(4, OP_MEMRDA, line_of(bank, set, 1), 0);
    txn = ask(5, OP_MEMRDI, line_of(bank, set, 2), 0);
    settle("misses in a poisoned set");
    host_modify(4, line_of(bank, set, 1));
    txn = host_write(4, line_of(bank, set, 1), 0);
    settle("writeback in a poisoned set");

    // DR-6 and SR-4: a set holding one dirty line, one way poisoned per set
    $display("cycle %0d: ECC, double-bit error over a dirty line (DR-6, SR-4)", cycle);
    for (int way = 0; way < 2 * WAYS; way++) begin
      slice_line_t dirty;
      slice_line_t other;
      int owner;
      bank = random_below(BANKS);
      set = fresh_set();
      owner = 6 + way % WAYS;
      dirty = line_of(bank, set, 0);
      other = line_of(bank, set, 7);
      make_dirty(owner, dirty);
      inject(bank, way % WAYS, set, 64'h0000_0000_0008_0010);
      txn = ask(12, OP_MEMCLNEVCT, other, 0);
      txn.poison_detect = 1'b1;
      txn.poison_has_candidate = 1'b1;
      txn.poison_line = dirty;
      settle("detection");
      expect_pulses(0, 1, bank, set, way % WAYS, "double-bit error over a dirty line");
      if (way < WAYS) begin
        txn = ask(2, OP_MEMRDS, dirty, 0);
        settle("DR-6 request from another host");
      end else begin
        txn = host_write(owner, dirty, 0);
        settle("SR-4 writeback");
        if (txn.response != RSP_CMP || txn.response_cycle > txn.accept_cycle + 20)
          error("SR-4: the owner's writeback to a poisoned set did not complete at once");
      end
    end

    if (lost_lines == 0)
      error("DR-6: in no set did the double-bit error hit the dirty line's own way");
    else
      $display("cycle %0d: DR-6: %0d dirty lines lost to a poisoned way and recovered by a broadcast", cycle, lost_lines);

    // MF-3: a MemWr from a host that does not own a poisoned line is forwarded. That host breaks the
    // rule that a host owns a line before it writes it, so its write is kept out of the data checks.
    $display("cycle %0d: ECC, MF-3, MemWr from a non-owner to a poisoned line", cycle);
    lost_lines = 0;
    for (int way = 0; way < WAYS; way++) begin
      slice_line_t dirty;
      bank = random_below(BANKS);
      set = fresh_set();
      dirty = line_of(bank, set, 0);
      make_dirty(10, dirty);
      inject(bank, way, set, 64'h0000_0200_0000_0400);
      txn = ask(12, OP_MEMCLNEVCT, line_of(bank, set, 7), 0);
      txn.poison_detect = 1'b1;
      txn.poison_has_candidate = 1'b1;
      txn.poison_line = dirty;
      settle("detection");
      expect_pulses(0, 1, bank, set, way, "double-bit error before MF-3");
      txn = host_write(11, dirty, 0);
      txn.purpose = PURPOSE_ROGUE_WRITE;
      settle("MF-3 write");
    end
    if (lost_lines == 0)
      error("MF-3: in no set did the double-bit error hit the owned line's way");

    // All four ways poisoned: reads and ownership fail, MemRdI broadcasts, writes pass
    $display("cycle %0d: ECC, a fully poisoned set", cycle);
    bank = random_below(BANKS);
    set = fresh_set();
    for (int way = 0; way < WAYS; way++) begin
      inject(bank, way, set, 64'h8000_0000_0000_0001);
      txn = ask(13, OP_MEMRDI, line_of(bank, set, 20 + way), 0);
      txn.poison_detect = 1'b1;
      settle("detection");
      expect_pulses(0, 1, bank, set, way, "double-bit error, full set");
    end
    txn = ask(14, OP_MEMRDS, line_of(bank, set, 30), 0);
    txn = ask(15, OP_MEMRDI, line_of(bank, set, 31), 0);
    txn = ask(0, OP_MEMCLNEVCT, line_of(bank, set, 32), 0);
    txn = host_write(1, line_of(bank, set, 33), 0);
    settle("fully poisoned set");
    drain("ECC");
  endtask

  // DR-10: a stream on one bank in which every lookup changes its word, on each bank in turn
  task automatic run_stream();
    slice_line_t lines_of_bank[SETS];
    longint unsigned start_cycle;
    longint unsigned start_count;
    real rate;
    real least;
    issue_per_mille = 0;
    least = 1000.0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < SETS; set++)
        lines_of_bank[set] = line_of(bank[1:0], set[SET_W-1:0], set);
      $display("cycle %0d: stream of 384 lookups to bank %0d, each adding a sharer", cycle, bank);
      start_count = accepted_requests;
      for (int round = 0; round < 3; round++)
        for (int set = 0; set < SETS; set++)
          void'(ask(round, OP_MEMRDS, lines_of_bank[set], 0));
      while (accepted_requests < start_count + 56)
        wait_cycles(1);
      start_cycle = cycle;
      start_count = accepted_requests;
      while (accepted_requests < start_count + 300)
        wait_cycles(1);
      rate = 1000.0 * real'(accepted_requests - start_count) / real'(cycle - start_cycle);
      $display("cycle %0d: single-bank stream on bank %0d ran at %0.1f lookups per 1,000 cycles", cycle, bank, rate);
      if (rate < 480.0 || rate > 510.0)
        error($sformatf("single-bank stream on bank %0d at %0.1f lookups per 1,000 cycles, expected one every two cycles",
                        bank, rate));
      if (rate < least)
        least = rate;
      drain("stream");
    end
    $display("FIGURE stream_lookups_per_kcycle %0d", int'(least));
  endtask

  // One lookup per cycle on hits that write nothing, spread over the banks
  task automatic run_throughput();
    slice_line_t hot[64];
    longint unsigned start_cycle;
    longint unsigned start_count;
    real rate;
    issue_per_mille = 0;
    for (int index = 0; index < 64; index++) begin
      hot[index] = line_of(index % BANKS, fresh_set(), index);
      void'(ask(0, OP_MEMRDS, hot[index], 0));
    end
    wait_drained(2000, "throughput warm-up");
    $display("cycle %0d: 3,000 hits, each by a host that already shares its line", cycle);
    start_count = accepted_requests;
    for (int index = 0; index < 3000; index++)
      void'(ask(0, OP_MEMRDS, hot[index % 64], 0));
    while (accepted_requests < start_count + 500)
      wait_cycles(1);
    start_cycle = cycle;
    start_count = accepted_requests;
    wait_cycles(2000);
    rate = 1000.0 * real'(accepted_requests - start_count) / real'(cycle - start_cycle);
    $display("cycle %0d: hits ran at %0.1f lookups per 1,000 cycles", cycle, rate);
    $display("FIGURE slice_lookups_per_kcycle %0d", int'(rate));
    if (rate < 990.0)
      error($sformatf("hits ran at %0.1f lookups per 1,000 cycles, below 990", rate));
    drain("throughput");
  endtask

  // Peak load: every way of every set holds a line shared by all 16 hosts
  localparam int PEAK_LINES = BANKS * SETS * WAYS;
  localparam int PEAK_SETTLE_CYCLES = 200;
  localparam int PEAK_WINDOW_CYCLES = 4000;
  localparam int PEAK_PROBES = 32;

  // Least lookups per 1,000 cycles in the window, the throughput limit
  localparam int PEAK_MIN_PER_KCYCLE = 990;

  slice_line_t peak_lines[PEAK_LINES];
  slice_line_t peak_recent[$];

  // Queue a Req only while fewer than four wait. The per-cycle checks walk every open request, so
  // queueing the whole install at once would slow the run many times over.
  task automatic offer(input int host, input logic [3:0] opcode, input slice_line_t line, output txn_c txn);
    while (req_queue.size() >= 4)
      wait_cycles(1);
    txn = ask(host, opcode, line, 0);
  endtask

  // Check every line for S with all 16 hosts, in the model and at the hosts
  task automatic check_all_shared(input string phase);
    int wrong;
    wrong = 0;
    foreach (peak_lines[index]) begin
      ref_line_t entry;
      entry = model.get(wide_line(peak_lines[index]));
      if (entry.state != DIR_S || entry.sharers != '1) begin
        if (wrong < 8)
          error($sformatf("%s: line %h is %s, not shared by all 16 hosts", phase, peak_lines[index], line_text(entry)));
        wrong++;
      end
      for (int host = 0; host < HOSTS; host++)
        if (lines[peak_lines[index]].state[host] != SHARED) begin
          if (wrong < 8)
            error($sformatf("%s: host %0d holds line %h in %s", phase, host, peak_lines[index],
                            lines[peak_lines[index]].state[host].name()));
          wrong++;
        end
    end
    $display("cycle %0d: %s: %0d lines checked, %0d not shared by all 16 hosts", cycle, phase, PEAK_LINES, wrong);
  endtask

  // Offer a MemRdS from a random host on a random line. A line of the last 16 lookups is skipped, since
  // it would wait in the conflict queue and its replay would take an S0 cycle from the port.
  task automatic offer_peak_hit(output txn_c txn);
    int host;
    slice_line_t line;
    for (int tries = 0; tries < 64; tries++) begin
      host = int'(random_below(HOSTS));
      line = peak_lines[random_below(PEAK_LINES)];
      if (lines[line].busy[host] == 0 && !(line inside {peak_recent}))
        break;
    end
    peak_recent.push_back(line);
    if (peak_recent.size() > 16)
      void'(peak_recent.pop_front());
    offer(host, OP_MEMRDS, line, txn);
  endtask

  task automatic run_peak();
    txn_c window_txns[$];
    txn_c probes[$];
    txn_c txn;
    longint unsigned start_cycle;
    longint unsigned start_count;
    longint unsigned snoops_before;
    realtime start_ns;
    realtime end_ns;
    int per_kcycle;
    int wrong;
    issue_per_mille = 0;

    // Put line n in bank n mod 4 and way n / 512, so that consecutive lookups change banks
    for (int index = 0; index < PEAK_LINES; index++)
      peak_lines[index] = line_in(index % BANKS, (index / BANKS) % SETS,
                                  {random64()}[TAG_W-1:0] & ~TAG_W'(WAYS - 1) | TAG_W'(index / (BANKS * SETS)));

    // Install, one host per round over every line, so that no line is asked twice within 2,048 lookups
    $display("cycle %0d: peak: %0d lines, each read by all 16 hosts in turn", cycle, PEAK_LINES);
    start_cycle = cycle;
    start_count = accepted_requests;
    for (int host = 0; host < HOSTS; host++)
      for (int index = 0; index < PEAK_LINES; index++)
        offer(host, OP_MEMRDS, peak_lines[index], txn);
    wait_drained(2000, "peak install");
    $display("cycle %0d: peak install took %0d lookups in %0d cycles", cycle, accepted_requests - start_count,
             cycle - start_cycle);
    if (snoops_seen != 0 || errors_seen != 0)
      error($sformatf("peak install sent %0d BISnps and %0d error NDRs: a way was evicted or lost", snoops_seen,
                      errors_seen));
    check_all_shared("after the install");

    // Send MemRdS from hosts that already share the line. It changes no word, so no write competes with
    // the bank reads, and every lookup reads four words with all 16 sharers. A MemRdA or MemInv would
    // back-invalidate the other hosts and empty the vector.
    $display("cycle %0d: peak window of %0d cycles, MemRdS from random sharers on random lines", cycle,
             PEAK_WINDOW_CYCLES);
    start_cycle = cycle + PEAK_SETTLE_CYCLES;
    while (cycle < start_cycle)
      offer_peak_hit(txn);
    start_ns = $realtime;
    start_count = accepted_requests;
    while (cycle < start_cycle + PEAK_WINDOW_CYCLES) begin
      offer_peak_hit(txn);
      window_txns.push_back(txn);
    end
    end_ns = $realtime;
    per_kcycle = int'((accepted_requests - start_count) * 1000 / (cycle - start_cycle));
    $display("cycle %0d: peak window took %0d lookups in %0d cycles", cycle, accepted_requests - start_count,
             cycle - start_cycle);
    $display("FIGURE peak_start_ns %0d", longint'(start_ns));
    $display("FIGURE peak_end_ns %0d", longint'(end_ns));
    $display("FIGURE peak_lookups_per_kcycle %0d", per_kcycle);
    if (per_kcycle < PEAK_MIN_PER_KCYCLE)
      error($sformatf("peak window ran at %0d lookups per 1,000 cycles, below %0d", per_kcycle, PEAK_MIN_PER_KCYCLE));
    wait_drained(2000, "peak window");

    // Check that every hit of the window got Cmp-S and a shared memory read
    wrong = 0;
    foreach (window_txns[index])
      if (!window_txns[index].applied || window_txns[index].response != RSP_CMP_S || !window_txns[index].memory_seen ||
          window_txns[index].memory.grant != GRANT_S)
        wrong++;
    $display("cycle %0d: %0d hits of the window, %0d not answered Cmp-S with a shared read", cycle,
             window_txns.size(), wrong);
    if (wrong != 0)
      error($sformatf("peak window: %0d of %0d hits not answered Cmp-S with a shared read", wrong, window_txns.size()));
    if (snoops_seen != 0)
      error($sformatf("peak window sent %0d BISnps", snoops_seen));
    check_all_shared("after the window");

    // Read the vectors at the ports. A MemRdA must invalidate the 15 other hosts, and the requesters
    // run from 0 to 15 twice, so every sharer bit is seen.
    $display("cycle %0d: %0d MemRdA, each on a line shared by all 16 hosts", cycle, PEAK_PROBES);
    snoops_before = snoops_seen;
    for (int probe = 0; probe < PEAK_PROBES; probe++)
      probes.push_back(ask(probe % HOSTS, OP_MEMRDA, peak_lines[(probe * 67 + 5) % PEAK_LINES], 0));
    wait_drained(5000, "peak probes");
    foreach (probes[index]) begin
      logic [HOSTS-1:0] snooped;
      snooped = snooped_hosts_since(probes[index].line, probes[index].accept_cycle);
      if (snooped != ~host_bit(probes[index].host) || probes[index].response != RSP_CMP_E)
        error($sformatf("MemRdA of host %0d on line %h: %s, BISnpInv to hosts %04h, expected Cmp-E and %04h",
                        probes[index].host, probes[index].line, rsp_name(probes[index].response), snooped,
                        ~host_bit(probes[index].host)));
    end
    $display("cycle %0d: probes sent %0d BISnpInv", cycle, snoops_seen - snoops_before);
    if (snoops_seen - snoops_before != PEAK_PROBES * (HOSTS - 1))
      error($sformatf("probes sent %0d BISnpInv, expected %0d", snoops_seen - snoops_before,
                      PEAK_PROBES * (HOSTS - 1)));
    drain("peak");
  endtask

  // Slice resets at the minimum length in mid-traffic, each followed by an access in the first cycle
  task automatic run_reset(input int resets);
    make_pool(2, 6, 6);
    issue_per_mille = 400;
    rsp_stall_percent = 20;
    bisnp_stall_percent = 20;
    mem_stall_percent = 20;
    for (int round = 0; round < resets; round++) begin
      slice_line_t line;
      txn_c read;
      txn_c write;
      hosts_issue = 1'b1;
      wait_cycles(500 + int'(random_below(1500)));
      hosts_issue = 1'b0;
      $display("cycle %0d: slice reset for %0d cycle in mid-traffic, %0d transfers open", cycle,
               SLICE_RESET_MIN_CYCLES, open_work());
      reset_slice(SLICE_RESET_MIN_CYCLES);

      // Offered from the release on, so each is taken in the first cycle its ready rises
      line = line_pool[random_below(line_pool.size())];
      read = ask(3, OP_MEMRDS, line, 0);
      write = host_write(4, line_pool[random_below(line_pool.size())], 0);
      wait_clear();
      wait_applied(read, 200, "first request after the reset");
      wait_applied(write, 200, "first write after the reset");
      $display("cycle %0d: after clear_done, MemWr accepted in %0d cycles, MemRdS in %0d", cycle,
               write.accept_cycle - clear_done_cycle, read.accept_cycle - clear_done_cycle);
      wait_drained(2000, "after the reset");
    end
    drain("reset");
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    seed(longint'(seed_value));
    verbose = $test$plusargs("verbose");
    slice_id = random_below(SLICES);
    slice_number = slice_id;
    $display("run %s, seed %0d, slice_id %0d, clock %0.3f ns", test_name, seed_value, slice_id, period_ns);
    reset_slice(test_name == "reset_random_start" ? SLICE_RESET_MIN_CYCLES : 8);
    wait_clear();
    case (test_name)
      "random": begin
        cycle_limit = 120000;
        run_random(40000);
      end
      "backpressure": begin
        cycle_limit = 150000;
        rsp_stall_percent = 35;
        bisnp_stall_percent = 35;
        mem_stall_percent = 35;
        stall_burst_per_mille = 8;
        stall_burst_cycles = 40;
        run_random(40000);
      end
      "directed": begin
        cycle_limit = 200000;
        run_directed();
      end
      "ecc": begin
        cycle_limit = 100000;
        run_ecc();
      end
      "stream": begin
        cycle_limit = 20000;
        run_stream();
      end
      "throughput": begin
        cycle_limit = 30000;
        run_throughput();
      end
      "ways": begin
        cycle_limit = 20000;
        run_ways();
      end
      "peak": begin
        cycle_limit = 60000;
        run_peak();
      end
      "reset", "reset_random_start": begin
        cycle_limit = 100000;
        run_reset(4);
      end
      default: error($sformatf("no run named %s", test_name));
    endcase
    wait_cycles(4);
    finish_run();
  end

endmodule
