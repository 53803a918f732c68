// Directory slice

module dir_slice
  import dir_pkg::*;
  import dir_lookup_pkg::*;
(
  input logic clk_core,
  input logic rst_n,
  input logic [1:0] slice_id,

  input logic req_valid,
  output logic req_ready,
  input logic [62:0] req_data,
  input logic rwd_valid,
  output logic rwd_ready,
  input logic [62:0] rwd_data,

  output logic rsp_valid,
  input logic rsp_ready,
  output logic [19:0] rsp_data,
  output logic bisnp_valid,
  input logic bisnp_ready,
  output logic [53:0] bisnp_data,
  input logic birsp_valid,
  output logic birsp_ready,
  input logic [8:0] birsp_data,
  output logic mem_req_valid,
  input logic mem_req_ready,
  output logic [63:0] mem_req_data,

  output logic clear_done,
  output logic idle,
  output logic ecc_corrected,
  output logic ecc_uncorrected,
  output logic [10:0] ecc_location,

  // Scan inputs are wired when the chains are stitched
  input logic scan_en,
  input logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic clk;
  logic reset_n;
  logic [1:0] slice_number;
  logic run;
  logic clear;
  logic [SET_W-1:0] clear_set;

  logic s0_valid;
  lookup_t s0_lookup;
  logic s1_valid;
  lookup_t s1_lookup;
  logic s2_valid;
  lookup_t s2_lookup;
  dir_data_t [WAYS-1:0] s2_words;
  logic [WAYS-1:0] s2_corrected;
  logic [WAYS-1:0] s2_uncorrected;
  logic [TRACK_ENTRIES-1:0] s2_other_set;
  logic [WAYS-1:0] s2_tag_match;
  logic s2_follows;
  logic s0_first_read;
  logic s1_first_read;

  logic resume_valid;
  lookup_t resume_lookup;
  logic resume_take;
  logic replay_valid;
  lookup_t replay_lookup;
  logic replay_take;
  logic input_idle;

  logic free_general_one;
  logic free_general_two;
  logic free_total_one;
  logic free_total_two;
  logic [TRACK_ENTRIES-1:0] active;
  logic [TRACK_ENTRIES-1:0] retiring;
  logic [TRACK_ENTRIES-1:0] snooping;
  logic [TRACK_ENTRIES-1:0][1:0] entry_bank;
  logic [TRACK_ENTRIES-1:0][SET_W-1:0] entry_set;
  logic [TRACK_ENTRIES-1:0][SLICE_LINE_W-1:0] entry_line;
  logic [TRACK_ENTRIES-1:0][TAG_W-1:0] entry_victim_tag;
  logic [TRACK_ENTRIES-1:0] entry_snoop_victim;
  logic [TRACK_ENTRIES-1:0] entry_held_valid;
  logic [TRACK_ENTRIES-1:0][1:0] entry_held_way;
  logic [TRACK_ENTRIES-1:0] entry_held_victim;
  logic [TRACK_ENTRIES-1:0] snoop_finished;
  logic [TRACK_ENTRIES-1:0] entry_match;
  logic [TRACK_ENTRIES-1:0] allocate_grant;
  logic queue_insert;
  logic queue_requeue;
  logic queue_release;
  logic queue_match_any;
  logic queue_free_one;
  logic queue_free_two;
  logic queue_empty;

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_push;
  logic [BANKS-1:0][WRITE_QUEUE_DEPTH-1:0] queue_valid;
  word_write_t [BANKS-1:0][WRITE_QUEUE_DEPTH-1:0] queue_slots;
  logic [BANKS-1:0][2:0] bank_count;
  logic [BANKS-1:0] bank_drain;
  word_write_t [BANKS-1:0] bank_head;
  logic [BANKS-1:0][WAYS-1:0][63:0] read_data;

  logic rsp_push;
  slice_rsp_t rsp_push_data;
  logic mem_push;
  mem_cmd_t mem_push_data;
  word_write_t staged_write;
  entry_update_t update;
  logic bisnp_push;
  slice_bisnp_t bisnp_push_data;
  logic backinv_idle;
  logic [2:0] rsp_count;
  logic [2:0] mem_count;
  logic [2:0] bisnp_count;
  logic idle_next;

  assign clk = clk_core;

  // Register the reset once before it fans out. The port registers also take the port's reset, so that
  // every ready and valid falls at the first edge of a reset, one edge before the rest of the slice.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the tied slice number, so that no port path enters the BISnp and command logic
  always_ff @(posedge clk) begin
    slice_number <= slice_id;
  end

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Clear walker
  dir_slice_clear u_clear (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .clear(clear),
    .clear_set(clear_set),
    .clear_done(clear_done)
  );

  assign run = reset_n && clear_done;

  // Input select and S0
  dir_slice_input u_input (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .run(run),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .rwd_valid(rwd_valid),
    .rwd_ready(rwd_ready),
    .rwd_data(rwd_data),
    .resume_valid(resume_valid),
    .resume_lookup(resume_lookup),
    .resume_take(resume_take),
    .replay_valid(replay_valid),
    .replay_lookup(replay_lookup),
    .replay_take(replay_take),
    .free_general_one(free_general_one),
    .free_general_two(free_general_two),
    .free_total_one(free_total_one),
    .free_total_two(free_total_two),
    .queue_free_one(queue_free_one),
    .queue_free_two(queue_free_two),
    .rsp_count(rsp_count),
    .mem_count(mem_count),
    .bank_count(bank_count),
    .bank_drain(bank_drain),
    .s1_valid(s1_valid),
    .s1_kind(s1_lookup.kind),
    .s1_bank(s1_lookup.bank),
    .s2_valid(s2_valid),
    .s2_kind(s2_lookup.kind),
    .s2_bank(s2_lookup.bank),
    .staged_valid(staged_write.valid),
    .staged_bank(staged_write.bank),
    .s0_valid(s0_valid),
    .s0_lookup(s0_lookup),
    .idle(input_idle)
  );

  // Tracker, S1
  dir_slice_tracker u_tracker (
    .clk(clk),
    .rst_n(reset_n),
    .s0_valid(s0_valid),
    .s0_lookup(s0_lookup),
    .queue_match_any(queue_match_any),
    .update(update),
    .bank_drain(bank_drain),
    .bank_head(bank_head),
    .snoop_finished(snoop_finished),
    .resume_take(resume_take),
    .resume_valid(resume_valid),
    .resume_lookup(resume_lookup),
    .entry_match(entry_match),
    .allocate_grant(allocate_grant),
    .queue_insert(queue_insert),
    .queue_requeue(queue_requeue),
    .queue_release(queue_release),
    .s1_valid(s1_valid),
    .s1_lookup(s1_lookup),
    .free_general_one(free_general_one),
    .free_general_two(free_general_two),
    .free_total_one(free_total_one),
    .free_total_two(free_total_two),
    .active(active),
    .retiring(retiring),
    .snooping(snooping),
    .entry_bank(entry_bank),
    .entry_set(entry_set),
    .entry_line(entry_line),
    .entry_victim_tag(entry_victim_tag),
    .entry_snoop_victim(entry_snoop_victim),
    .entry_held_valid(entry_held_valid),
    .entry_held_way(entry_held_way),
    .entry_held_victim(entry_held_victim)
  );

  // Conflict queue
  dir_slice_conflict u_conflict (
    .clk(clk),
    .rst_n(reset_n),
    .s0_opcode(s0_lookup.opcode),
    .s0_host(s0_lookup.host),
    .s0_tag(s0_lookup.tag),
    .s0_line(s0_lookup.line),
    .s0_slot(s0_lookup.slot),
    .insert(queue_insert),
    .requeue(queue_requeue),
    .release_slot(queue_release),
    .entry_match(entry_match),
    .allocate_grant(allocate_grant),
    .retiring(retiring),
    .match_any(queue_match_any),
    .replay_take(replay_take),
    .replay_valid(replay_valid),
    .replay_lookup(replay_lookup),
    .free_one(queue_free_one),
    .free_two(queue_free_two),
    .empty(queue_empty)
  );

  // Banks, read from S0 and written from their queues
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_read[bank] = s0_valid && s0_lookup.bank == 2'(bank)
                             && (s0_lookup.kind == KIND_REQ || s0_lookup.kind == KIND_REPLAY
                                 || s0_lookup.kind == KIND_RESUME || s0_lookup.kind == KIND_WRITE);
    assign bank_push[bank] = staged_write.valid && staged_write.bank == 2'(bank);
    assign bank_head[bank] = queue_slots[bank][0];

    dir_slice_bank u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .read(bank_read[bank]),
      .read_set(s0_lookup.set),
      .clear(clear),
      .clear_set(clear_set),
      .push(bank_push[bank]),
      .push_write(staged_write),
      .queue_valid(queue_valid[bank]),
      .queue_slots(queue_slots[bank]),
      .queue_count(bank_count[bank]),
      .drain(bank_drain[bank]),
      .read_data(read_data[bank])
    );
  end

  // Correction and forwarding, S2
  dir_slice_read u_read (
    .clk(clk),
    .rst_n(reset_n),
    .s0_bank(s0_lookup.bank),
    .s1_valid(s1_valid),
    .s1_lookup(s1_lookup),
    .read_data(read_data),
    .queue_valid(queue_valid),
    .queue_slots(queue_slots),
    .entry_bank(entry_bank),
    .entry_set(entry_set),
    .staged_valid(staged_write.valid),
    .staged_bank(staged_write.bank),
    .staged_set(staged_write.set),
    .staged_way(staged_write.way),
    .staged_data(staged_write.data),
    .s2_valid(s2_valid),
    .s2_lookup(s2_lookup),
    .s2_words(s2_words),
    .s2_corrected(s2_corrected),
    .s2_uncorrected(s2_uncorrected),
    .s2_tag_match(s2_tag_match),
    .s2_other_set(s2_other_set),
    .s2_follows(s2_follows)
  );

  // Younger lookups that may hit a way for the first time. A resume never does: its line is either in a
  // way that its own entry holds or not in the set, so a resume must not make a waiter retry.
  assign s0_first_read = s0_valid && (s0_lookup.kind == KIND_REQ || s0_lookup.kind == KIND_REPLAY
                                      || s0_lookup.kind == KIND_WRITE);
  assign s1_first_read = s1_valid && (s1_lookup.kind == KIND_REQ || s1_lookup.kind == KIND_REPLAY
                                      || s1_lookup.kind == KIND_WRITE);

  // Compare, next state and grant, S3
  dir_slice_lookup u_lookup (
    .clk(clk),
    .rst_n(reset_n),
    .slice_id(slice_number),
    .s2_valid(s2_valid),
    .s2_lookup(s2_lookup),
    .s2_words(s2_words),
    .s2_corrected(s2_corrected),
    .s2_uncorrected(s2_uncorrected),
    .s2_other_set(s2_other_set),
    .s2_tag_match(s2_tag_match),
    .s2_follows(s2_follows),
    .s0_valid(s0_first_read),
    .s0_bank(s0_lookup.bank),
    .s0_set(s0_lookup.set),
    .s0_near(s0_lookup.line[TAG_LOW+NEAR_W-1:TAG_LOW]),
    .s1_valid(s1_first_read),
    .s1_bank(s1_lookup.bank),
    .s1_set(s1_lookup.set),
    .s1_near(s1_lookup.line[TAG_LOW+NEAR_W-1:TAG_LOW]),
    .active(active),
    .retiring(retiring),
    .entry_held_valid(entry_held_valid),
    .entry_held_way(entry_held_way),
    .entry_held_victim(entry_held_victim),
    .rsp_push(rsp_push),
    .rsp_data(rsp_push_data),
    .mem_push(mem_push),
    .mem_data(mem_push_data),
    .staged_write(staged_write),
    .staged_update(update),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .ecc_location(ecc_location)
  );

  // Back-invalidate unit
  dir_slice_backinv u_backinv (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .slice_id(slice_number),
    .arm(update.valid && update.state == ENTRY_BACKINV),
    .arm_entry(update.entry),
    .arm_hosts(update.snoop_hosts),
    .snooping(snooping),
    .entry_bank(entry_bank),
    .entry_set(entry_set),
    .entry_line(entry_line),
    .entry_victim_tag(entry_victim_tag),
    .entry_snoop_victim(entry_snoop_victim),
    .snoop_finished(snoop_finished),
    .bisnp_count(bisnp_count),
    .bisnp_push(bisnp_push),
    .bisnp_data(bisnp_push_data),
    .birsp_valid(birsp_valid),
    .birsp_data(birsp_data),
    .birsp_ready(birsp_ready),
    .idle(backinv_idle)
  );

  // Output FIFOs, written by the compare stage and the back-invalidate unit
  dir_slice_fifo #(.WIDTH(20), .DEPTH(OUTPUT_PLACES)) u_rsp_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .push(rsp_push),
    .push_data(rsp_push_data),
    .ready(rsp_ready),
    .valid(rsp_valid),
    .data(rsp_data),
    .count(rsp_count)
  );

  dir_slice_fifo #(.WIDTH(54), .DEPTH(OUT_FIFO_DEPTH)) u_bisnp_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .push(bisnp_push),
    .push_data(bisnp_push_data),
    .ready(bisnp_ready),
    .valid(bisnp_valid),
    .data(bisnp_data),
    .count(bisnp_count)
  );

  dir_slice_fifo #(.WIDTH(64), .DEPTH(OUTPUT_PLACES)) u_mem_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .push(mem_push),
    .push_data(mem_push_data),
    .ready(mem_req_ready),
    .valid(mem_req_valid),
    .data(mem_req_data),
    .count(mem_count)
  );

  // Idle when nothing is in flight, held or queued
  assign idle_next = input_idle && !s1_valid && !s2_valid && !resume_valid && !replay_valid
                     && !staged_write.valid && !(|active) && queue_empty && !(|queue_valid) && backinv_idle
                     && !rsp_valid && !bisnp_valid && !mem_req_valid;

  // High in reset and during the clear
  always_ff @(posedge clk) begin
    idle <= !rst_n || !reset_n || idle_next;
  end

endmodule
