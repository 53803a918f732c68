// Input select and admission into S0

module dir_slice_input
  import dir_pkg::*;
  import dir_lookup_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic run,

  // Ports
  input logic req_valid,
  output logic req_ready,
  input slice_req_t req_data,
  input logic rwd_valid,
  output logic rwd_ready,
  input slice_req_t rwd_data,

  // Resume and replay picks
  input logic resume_valid,
  input lookup_t resume_lookup,
  output logic resume_take,
  input logic replay_valid,
  input lookup_t replay_lookup,
  output logic replay_take,

  // Room
  input logic free_general_one,
  input logic free_general_two,
  input logic free_total_one,
  input logic free_total_two,
  input logic queue_free_one,
  input logic queue_free_two,
  input logic [2:0] rsp_count,
  input logic [2:0] mem_count,
  input logic [BANKS-1:0][2:0] bank_count,
  input logic [BANKS-1:0] bank_drain,

  // Lookups in flight
  input logic s1_valid,
  input lookup_kind_t s1_kind,
  input logic [1:0] s1_bank,
  input logic s2_valid,
  input lookup_kind_t s2_kind,
  input logic [1:0] s2_bank,
  input logic staged_valid,
  input logic [1:0] staged_bank,

  // S0 register
  output logic s0_valid,
  output lookup_t s0_lookup,
  output logic idle
);

  logic req_skid_valid;
  lookup_t req_skid;
  logic rwd_skid_valid;
  lookup_t rwd_skid;
  lookup_t req_port;
  lookup_t rwd_port;
  logic req_fire;
  logic rwd_fire;
  logic req_source_valid;
  logic rwd_source_valid;
  lookup_t req_source;
  lookup_t rwd_source;

  logic [2:0] in_flight;
  logic [BANKS-1:0][2:0] bank_in_flight;
  logic rsp_room;
  logic mem_room;
  logic [BANKS-1:0] bank_room;
  logic s0_allocates;
  logic general_room;
  logic total_room;
  logic queue_room;
  logic resume_admit;
  logic replay_admit;
  logic rwd_admit;
  logic req_admit;
  logic rwd_first;
  logic resume_ready;
  logic replay_ready;
  logic replay_turn;
  logic take_resume;
  logic take_replay;
  logic take_rwd;
  logic take_req;
  logic req_skid_next;
  logic rwd_skid_next;
  logic rwd_turn;

  // Build a lookup from a port flit
  function automatic lookup_t from_port(input slice_req_t flit, input logic rwd);
    lookup_t lookup;
    lookup = '0;
    lookup.opcode = flit.opcode;
    lookup.host = flit.host;
    lookup.tag = flit.tag;
    lookup.line = flit.line;
    lookup.bank = line_bank(flit.line);
    lookup.set = line_set(flit.line);
    if (rwd)
      lookup.kind = flit.opcode == OP_MEMWR ? KIND_WRITE : (flit.opcode == OP_BICONFLICT ? KIND_CONFLICT : KIND_ERROR);
    else
      lookup.kind = (flit.opcode >= OP_MEMRDS && flit.opcode <= OP_MEMCLNEVCT) ? KIND_REQ : KIND_ERROR;
    return lookup;
  endfunction

  // Lookups that may write a directory word
  function automatic logic writes_word(input lookup_kind_t kind);
    return kind == KIND_REQ || kind == KIND_REPLAY || kind == KIND_RESUME || kind == KIND_WRITE;
  endfunction

  assign req_port = from_port(req_data, 1'b0);
  assign rwd_port = from_port(rwd_data, 1'b1);
  assign req_fire = req_valid && req_ready;
  assign rwd_fire = rwd_valid && rwd_ready;
  assign req_source_valid = req_skid_valid || req_fire;
  assign rwd_source_valid = rwd_skid_valid || rwd_fire;
  assign req_source = req_skid_valid ? req_skid : req_port;
  assign rwd_source = rwd_skid_valid ? rwd_skid : rwd_port;

  // Count the lookups in S0 to S2, each of which may push one response, command and word, and the staged word
  always_comb begin
    in_flight = 3'(s0_valid) + 3'(s1_valid) + 3'(s2_valid);
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_in_flight[bank] = 3'(s0_valid && writes_word(s0_lookup.kind) && s0_lookup.bank == 2'(bank))
                             + 3'(s1_valid && writes_word(s1_kind) && s1_bank == 2'(bank))
                             + 3'(s2_valid && writes_word(s2_kind) && s2_bank == 2'(bank))
                             + 3'(staged_valid && staged_bank == 2'(bank));
    end
  end

  // Room for one more lookup even if no grant leaves, so that no port ready reaches admission
  assign rsp_room = 4'(rsp_count) + 4'(in_flight) < 4'(OUTPUT_PLACES);
  assign mem_room = 4'(mem_count) + 4'(in_flight) < 4'(OUTPUT_PLACES);

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++)
      bank_room[bank] = (4'(bank_count[bank]) + 4'(bank_in_flight[bank])) < (4'(WRITE_QUEUE_DEPTH) + 4'(bank_drain[bank]));
  end

  assign s0_allocates = s0_valid && (s0_lookup.kind == KIND_REQ || s0_lookup.kind == KIND_REPLAY
                                     || s0_lookup.kind == KIND_WRITE);
  assign general_room = s0_allocates ? free_general_two : free_general_one;
  assign total_room = s0_allocates ? free_total_two : free_total_one;
  assign queue_room = (s0_valid && s0_lookup.kind == KIND_REQ) ? queue_free_two : queue_free_one;

  // Admission of each source
  assign resume_admit = run && rsp_room && mem_room && bank_room[resume_lookup.bank];
  assign replay_admit = run && rsp_room && mem_room && bank_room[replay_lookup.bank] && general_room;
  // A flit straight from a port is admitted only with room in every bank, so that its contents select nothing
  assign rwd_admit = run && rsp_room && mem_room && total_room
                     && (rwd_skid_valid ? bank_room[rwd_skid.bank] : (&bank_room));
  assign req_admit = run && rsp_room && mem_room && general_room && queue_room
                     && (req_skid_valid ? bank_room[req_skid.bank] : (&bank_room));

  // Resume, replay, RwD, Req. An RwD that already waited a cycle in its holding register goes first, so that
  // restarts can never hold back the BIConflict or MemWr on which a back-invalidate depends. Resume and replay
  // take turns while both wait.
  assign rwd_first = rwd_skid_valid && rwd_admit;
  assign resume_ready = resume_valid && resume_admit;
  assign replay_ready = replay_valid && replay_admit;
  assign take_resume = !rwd_first && resume_ready && !(replay_turn && replay_ready);
  assign take_replay = !rwd_first && !take_resume && replay_ready;
  assign take_rwd = !take_resume && !take_replay && rwd_source_valid && rwd_admit;
  assign take_req = !take_resume && !take_replay && !take_rwd && req_source_valid && req_admit;

  // Give the replay the next turn after a resume went ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n)
      replay_turn <= 1'b0;
    else if (take_resume && replay_ready)
      replay_turn <= 1'b1;
    else if (take_replay)
      replay_turn <= 1'b0;
  end

  assign resume_take = take_resume;
  assign replay_take = take_replay;

  // S0 register
  always_ff @(posedge clk) begin
    if (!rst_n)
      s0_valid <= 1'b0;
    else
      s0_valid <= take_resume || take_replay || take_rwd || take_req;
  end

  always_ff @(posedge clk) begin
    if (take_resume)
      s0_lookup <= resume_lookup;
    else if (take_replay)
      s0_lookup <= replay_lookup;
    else if (take_rwd)
      s0_lookup <= rwd_source;
    else
      s0_lookup <= req_source;
  end

  // Hold a transfer that S0 did not take
  assign req_skid_next = req_source_valid && !take_req;
  assign rwd_skid_next = rwd_source_valid && !take_rwd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_skid_valid <= 1'b0;
      rwd_skid_valid <= 1'b0;
    end else begin
      req_skid_valid <= req_skid_next;
      rwd_skid_valid <= rwd_skid_next;
    end
  end

  // Open one port at a time. An RwD that waits takes the next cycle, unless it was just taken while a Req waits.
  assign rwd_turn = rwd_valid && !(rwd_fire && req_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      rwd_ready <= 1'b0;
    end else begin
      req_ready <= port_rst_n && run && !rwd_turn && !req_skid_next && free_general_one && queue_free_one;
      rwd_ready <= port_rst_n && run && rwd_turn && !rwd_skid_next && free_total_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!req_skid_valid)
      req_skid <= req_port;
    if (!rwd_skid_valid)
      rwd_skid <= rwd_port;
  end

  assign idle = !s0_valid && !req_skid_valid && !rwd_skid_valid;

endmodule
