// Read data correction and queue forwarding

module dir_slice_read
  import dir_pkg::*;
  import dir_lookup_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [1:0] s0_bank,
  input logic s1_valid,
  input lookup_t s1_lookup,
  input logic [BANKS-1:0][WAYS-1:0][63:0] read_data,
  input logic [BANKS-1:0][WRITE_QUEUE_DEPTH-1:0] queue_valid,
  input word_write_t [BANKS-1:0][WRITE_QUEUE_DEPTH-1:0] queue_slots,
  input logic staged_valid,
  input logic [1:0] staged_bank,
  input logic [SET_W-1:0] staged_set,
  input logic [1:0] staged_way,
  input dir_data_t staged_data,
  input logic [TRACK_ENTRIES-1:0][1:0] entry_bank,
  input logic [TRACK_ENTRIES-1:0][SET_W-1:0] entry_set,
  output logic s2_valid,
  output lookup_t s2_lookup,
  output dir_data_t [WAYS-1:0] s2_words,
  output logic [WAYS-1:0] s2_corrected,
  output logic [WAYS-1:0] s2_uncorrected,
  output logic [WAYS-1:0] s2_tag_match,
  output logic [TRACK_ENTRIES-1:0] s2_other_set,
  output logic s2_follows
);

  logic [WAYS-1:0][BANKS-1:0] bank_select;
  logic [WAYS-1:0][63:0] bank_words;
  dir_data_t [WAYS-1:0] decoded;
  logic [WAYS-1:0][DATA_W-1:0] flip;
  logic [WAYS-1:0] corrected;
  logic [WAYS-1:0] uncorrected;
  logic [WAYS-1:0] decoded_match;
  dir_data_t [WAYS-1:0] queued;
  logic [WAYS-1:0] forwarded;
  logic [WAYS-1:0] queued_match;
  dir_data_t [WAYS-1:0] words;
  logic [WAYS-1:0] tag_match;
  logic [TRACK_ENTRIES-1:0] other_set;
  logic [TAG_W-1:0] lookup_tag;

  assign lookup_tag = s1_lookup.line[SLICE_LINE_W-1:TAG_LOW];

  // Bank select, one register per way to keep the fan-out of each small
  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      for (int bank = 0; bank < BANKS; bank++)
        bank_select[way][bank] <= s0_bank == 2'(bank);
    end
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      bank_words[way] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_select[way][bank])
          bank_words[way] = bank_words[way] | read_data[bank][way];
      end
    end
  end

  // Correct each way, and compare its tag beside the correction
  for (genvar way = 0; way < WAYS; way++) begin : g_decode
    logic [TAG_W-1:0] difference;

    dir_secded_decode u_decode (
      .word(bank_words[way]),
      .data(decoded[way]),
      .flip(flip[way]),
      .corrected(corrected[way]),
      .uncorrected(uncorrected[way])
    );

    assign difference = bank_words[way][TAG_W-1:0] ^ lookup_tag;
    assign decoded_match[way] = difference == flip[way][TAG_W-1:0];
  end

  // Newest queued or staged word of each way; the queue fills from slot 0
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      queued[way] = '0;
      forwarded[way] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int slot = 0; slot < WRITE_QUEUE_DEPTH; slot++) begin
          if (s1_lookup.bank == 2'(bank) && queue_valid[bank][slot] && queue_slots[bank][slot].set == s1_lookup.set
              && queue_slots[bank][slot].way == 2'(way)) begin
            queued[way] = queue_slots[bank][slot].data;
            forwarded[way] = 1'b1;
          end
        end
      end
      if (staged_valid && staged_bank == s1_lookup.bank && staged_set == s1_lookup.set && staged_way == 2'(way)) begin
        queued[way] = staged_data;
        forwarded[way] = 1'b1;
      end
      queued_match[way] = queued[way].tag == lookup_tag;
    end
  end

  // Take the forwarded word over the macro's
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      words[way] = forwarded[way] ? queued[way] : decoded[way];
      tag_match[way] = forwarded[way] ? queued_match[way] : decoded_match[way];
    end
  end

  // Other entries in the same set, for the held-way check of the next stage
  always_comb begin
    for (int entry = 0; entry < TRACK_ENTRIES; entry++)
      other_set[entry] = entry_bank[entry] == s1_lookup.bank && entry_set[entry] == s1_lookup.set
                         && !(s1_lookup.has_entry && s1_lookup.entry == ENTRY_W'(entry));
  end

  // S2 register
  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_lookup <= s1_lookup;
    s2_words <= words;
    s2_corrected <= corrected & ~forwarded;
    s2_uncorrected <= uncorrected & ~forwarded;
    s2_tag_match <= tag_match;
    s2_other_set <= other_set;
  end

  // Mark a lookup of the set that the compare stage writes in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_follows <= 1'b0;
    else
      s2_follows <= s2_valid && s1_lookup.bank == s2_lookup.bank && s1_lookup.set == s2_lookup.set;
  end

endmodule
