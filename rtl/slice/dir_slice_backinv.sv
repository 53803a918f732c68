// Back-invalidate unit

module dir_slice_backinv
  import dir_pkg::*;
  import dir_lookup_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic [1:0] slice_id,

  // Arming from the compare stage
  input logic arm,
  input logic [ENTRY_W-1:0] arm_entry,
  input logic [HOSTS-1:0] arm_hosts,

  // Tracker entries
  input logic [TRACK_ENTRIES-1:0] snooping,
  input logic [TRACK_ENTRIES-1:0][1:0] entry_bank,
  input logic [TRACK_ENTRIES-1:0][SET_W-1:0] entry_set,
  input logic [TRACK_ENTRIES-1:0][SLICE_LINE_W-1:0] entry_line,
  input logic [TRACK_ENTRIES-1:0][TAG_W-1:0] entry_victim_tag,
  input logic [TRACK_ENTRIES-1:0] entry_snoop_victim,
  output logic [TRACK_ENTRIES-1:0] snoop_finished,

  // BISnp FIFO
  input logic [2:0] bisnp_count,
  output logic bisnp_push,
  output slice_bisnp_t bisnp_data,

  // BIRsp port
  input logic birsp_valid,
  input slice_birsp_t birsp_data,
  output logic birsp_ready,

  output logic idle
);

  localparam int T = TRACK_ENTRIES;

  logic [T-1:0][HOSTS-1:0] to_send;
  logic [T-1:0][HOSTS-1:0] pending;
  logic [T-1:0] sending;
  logic [T-1:0] entry_grant;
  logic [ENTRY_W-1:0] entry_index;
  logic entry_any;
  logic [HOSTS-1:0] host_grant;
  logic [3:0] host_index;
  logic send_valid;
  logic [ENTRY_W-1:0] send_entry;
  logic [3:0] send_host;
  logic [T-1:0] send_grant;
  logic [HOSTS-1:0] entry_hosts;
  logic [LINE_W-1:0] send_line;
  logic [T-1:0] response_entry;
  logic send_free;
  logic pick;
  logic response_valid;
  slice_birsp_t response;
  logic response_accepted;

  // Entries with snoops still to send
  always_comb begin
    for (int entry = 0; entry < T; entry++)
      sending[entry] = snooping[entry] && to_send[entry] != '0;
  end

  dir_slice_first #(.WIDTH(T), .INDEX_W(ENTRY_W)) u_first_entry (
    .request(sending),
    .grant(entry_grant),
    .index(entry_index),
    .any(entry_any)
  );

  // Hosts of the chosen entry
  always_comb begin
    entry_hosts = '0;
    for (int entry = 0; entry < T; entry++) begin
      if (entry_grant[entry])
        entry_hosts = entry_hosts | to_send[entry];
    end
  end

  dir_slice_first #(.WIDTH(HOSTS), .INDEX_W(4)) u_first_host (
    .request(entry_hosts),
    .grant(host_grant),
    .index(host_index),
    .any()
  );

  // Send register, which waits for room in the BISnp FIFO
  assign bisnp_push = send_valid && bisnp_count < 3'(OUT_FIFO_DEPTH);
  assign send_free = !send_valid || bisnp_push;
  assign pick = entry_any && send_free;

  always_ff @(posedge clk) begin
    if (!rst_n)
      send_valid <= 1'b0;
    else if (pick)
      send_valid <= 1'b1;
    else if (bisnp_push)
      send_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      send_entry <= entry_index;
      send_grant <= entry_grant;
      send_host <= host_index;
    end
  end

  // Snoop the victim's line or the entry's own line
  always_comb begin
    send_line = '0;
    for (int entry = 0; entry < T; entry++) begin
      if (send_grant[entry]) begin
        if (entry_snoop_victim[entry])
          send_line = send_line | line_at(entry_victim_tag[entry], slice_id, entry_bank[entry], entry_set[entry]);
        else
          send_line = send_line | full_line(entry_line[entry], slice_id);
      end
    end
  end

  assign bisnp_data.host = send_host;
  assign bisnp_data.entry = send_entry;
  assign bisnp_data.line = send_line;

  // Accept every BIRsp from the cycle after a reset ends
  always_ff @(posedge clk) begin
    birsp_ready <= port_rst_n;
  end

  // BIRsp register
  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= birsp_valid && birsp_ready;
  end

  always_ff @(posedge clk) begin
    response <= birsp_data;
  end

  // Count a response only from a host that was snooped and has not answered
  always_comb begin
    response_accepted = 1'b0;
    for (int entry = 0; entry < T; entry++) begin
      response_entry[entry] = response_valid && response.entry == ENTRY_W'(entry) && snooping[entry]
                              && pending[entry][response.host] && !to_send[entry][response.host];
      response_accepted = response_accepted || response_entry[entry];
    end
  end

  // Snoop vectors
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < T; entry++) begin
      if (arm && arm_entry == ENTRY_W'(entry)) begin
        to_send[entry] <= arm_hosts;
        pending[entry] <= arm_hosts;
      end else begin
        if (pick && entry_grant[entry])
          to_send[entry] <= to_send[entry] & ~host_grant;
        if (response_entry[entry])
          pending[entry][response.host] <= 1'b0;
      end
    end
  end

  // Resume an entry once every snooped host has answered
  always_comb begin
    for (int entry = 0; entry < T; entry++)
      snoop_finished[entry] = snooping[entry] && to_send[entry] == '0 && pending[entry] == '0;
  end

  assign idle = !send_valid && !response_valid;

endmodule
