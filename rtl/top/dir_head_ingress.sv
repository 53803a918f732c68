// Head request, RwD and BIRsp intake

module dir_head_ingress
  import dir_pkg::*;
#(
  localparam int QUEUE_ENTRY_W = 62
) (
  input logic clk,
  input logic reset,

  input logic shared_enable,
  input logic [31:0] shared_base,
  input logic [31:0] shared_limit,

  input logic req_valid,
  output logic req_ready,
  input logic [62:0] req_data,
  input logic rwd_valid,
  output logic rwd_ready,
  input logic [62:0] rwd_data,
  input logic birsp_valid,
  output logic birsp_ready,
  input logic [17:0] birsp_data,

  output logic [SLICES-1:0] req_head_valid,
  output logic [SLICES-1:0][QUEUE_ENTRY_W-1:0] req_head_data,
  input logic [SLICES-1:0] req_head_pop,
  output logic [SLICES-1:0] rwd_head_valid,
  output logic [SLICES-1:0][QUEUE_ENTRY_W-1:0] rwd_head_data,
  input logic [SLICES-1:0] rwd_head_pop,

  output logic birsp_head_valid,
  output logic [1:0] birsp_head_slice,
  output logic [LIFE_W+6:0] birsp_head_data,
  input logic birsp_head_pop
);

  localparam int STORE_W = $clog2(HEAD_QUEUE_DEPTH + 1);
  localparam int POINTER_W = $clog2(HEAD_QUEUE_DEPTH);
  localparam int RWD_COUNT_W = $clog2(RWD_QUEUE_DEPTH + 1);
  localparam int BIRSP_DEPTH = 2;

  // Shared region on the core clock
  logic region_enable;
  logic [31:0] region_base;
  logic [31:0] region_limit;

  // Request port register
  logic req_port_valid;
  logic [62:0] req_port_flit;
  logic [1:0] req_port_queue;
  logic [31:0] req_port_granule;
  logic req_port_shared;
  logic [QUEUE_ENTRY_W-1:0] req_port_entry;

  // Per-queue state: head register, stored entries and pointers
  logic [SLICES-1:0] head_valid;
  logic [QUEUE_ENTRY_W-1:0] head_entry [SLICES];
  logic [QUEUE_ENTRY_W-1:0] fill_data;
  logic [STORE_W-1:0] stored [SLICES];
  logic [STORE_W-1:0] stored_next [SLICES];
  logic [POINTER_W-1:0] read_pointer [SLICES];
  logic [POINTER_W-1:0] write_pointer [SLICES];

  // Register file read in flight
  logic fetch_valid;
  logic [1:0] fetch_queue;
  logic [POINTER_W-1:0] fetch_pointer;
  logic [63:0] fetch_data;

  // Queue steps of this cycle
  logic [SLICES-1:0] fetch_match;
  logic [SLICES-1:0] head_free;
  logic [SLICES-1:0] land;
  logic [SLICES-1:0] bypass;
  logic [SLICES-1:0] store;
  logic [SLICES-1:0] readable;
  logic [SLICES-1:0] urgent;
  logic [SLICES-1:0] read_request;
  logic [SLICES-1:0] read_grant;
  logic [POINTER_W-1:0] next_pointer [SLICES];
  logic read_enable;
  logic [6:0] read_address;
  logic [6:0] write_address;
  logic [1:0] read_queue;
  logic [SLICES-1:0] req_room;

  // RwD port register and queues
  logic rwd_port_valid;
  logic [62:0] rwd_port_flit;
  logic [1:0] rwd_port_queue;
  logic [31:0] rwd_port_granule;
  logic rwd_port_shared;
  logic [SLICES-1:0] rwd_push;
  logic [RWD_COUNT_W-1:0] rwd_count [SLICES];
  logic [SLICES-1:0] rwd_room;

  // Register file bits above the entry
  logic unused_fetch;

  // BIRsp queue
  logic birsp_good;
  logic birsp_push;
  logic [1:0] birsp_count;
  logic [1:0] birsp_count_next;
  logic [LIFE_W+8:0] birsp_entry;

  // Copy the shared region onto the core clock
  // The decode then starts from a register beside it, not from the register block across the die.
  // The region is static while hosts use it, so a change that lands one cycle later changes no rule.
  always_ff @(posedge clk) begin
    if (reset)
      region_enable <= 1'b0;
    else
      region_enable <= shared_enable;
  end

  always_ff @(posedge clk) begin
    region_base <= shared_base;
    region_limit <= shared_limit;
  end

  // Take a request into the port register
  always_ff @(posedge clk) begin
    if (reset)
      req_port_valid <= 1'b0;
    else
      req_port_valid <= req_valid && req_ready;
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready)
      req_port_flit <= req_data;
  end

  // Hash the line to its slice and decode the shared region
  assign req_port_queue = slice_of(req_port_flit[62:18]);
  assign req_port_granule = req_port_flit[62:31];
  assign req_port_shared = region_enable && req_port_granule >= region_base && req_port_granule <= region_limit;
  assign req_port_entry = {req_port_shared, req_port_flit[62:20], req_port_flit[17:0]};

  // Decide per queue: land a fetched entry, bypass into the head or store
  for (genvar queue = 0; queue < SLICES; queue++) begin : g_queue_step
    assign fetch_match[queue] = fetch_valid && fetch_queue == 2'(queue) && fetch_pointer == read_pointer[queue];
    assign head_free[queue] = !head_valid[queue] || req_head_pop[queue];
    assign land[queue] = fetch_match[queue] && head_free[queue];
    assign bypass[queue] = req_port_valid && req_port_queue == 2'(queue) && stored[queue] == '0 && !head_valid[queue] && !(|fetch_match);
    assign store[queue] = req_port_valid && req_port_queue == 2'(queue) && !bypass[queue];
    assign stored_next[queue] = stored[queue] + STORE_W'(store[queue]) - STORE_W'(land[queue]);
    assign req_room[queue] = stored[queue] + STORE_W'(req_port_valid && req_port_queue == 2'(queue)) <= STORE_W'(HEAD_QUEUE_DEPTH - 2);
  end

  // Choose a read from registered state only; an empty head goes first
  for (genvar queue = 0; queue < SLICES; queue++) begin : g_read_choice
    assign readable[queue] = fetch_match[queue] ? stored[queue] >= STORE_W'(2) : stored[queue] != '0;
    assign urgent[queue] = readable[queue] && !head_valid[queue] && !fetch_match[queue];
    assign next_pointer[queue] = read_pointer[queue] + POINTER_W'(fetch_match[queue]);
  end

  assign read_request = (|urgent) ? urgent : readable;

  dir_round_robin #(
    .COUNT(SLICES)
  ) u_read_arbiter (
    .clk(clk),
    .reset(reset),
    .request(read_request),
    .grant(read_grant)
  );

  always_comb begin
    read_queue = '0;
    for (int queue = 0; queue < SLICES; queue++) begin
      if (read_grant[queue])
        read_queue = 2'(queue);
    end
  end

  assign read_enable = |read_grant;
  assign read_address = {read_queue, next_pointer[read_queue]};
  assign write_address = {req_port_queue, write_pointer[req_port_queue]};

  // Keep the four queues in one register file
  dir_regfile_128x64 u_buffer (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(fetch_data),
    .write_enable(|store),
    .write_address(write_address),
    .write_data({2'b00, req_port_entry})
  );

  assign unused_fetch = ^fetch_data[63:QUEUE_ENTRY_W];

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (reset)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= read_enable;
  end

  always_ff @(posedge clk) begin
    fetch_queue <= read_queue;
    fetch_pointer <= next_pointer[read_queue];
  end

  // Fill head registers from one bus; bypass only into an empty head while no fetch returns,
  // so the register file write depends on registered state alone
  assign fill_data = (|land) ? fetch_data[QUEUE_ENTRY_W-1:0] : req_port_entry;

  // Update head registers, pointers and stored counts
  for (genvar queue = 0; queue < SLICES; queue++) begin : g_queue_state
    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[queue] <= 1'b0;
        stored[queue] <= '0;
        read_pointer[queue] <= '0;
        write_pointer[queue] <= '0;
      end else begin
        head_valid[queue] <= land[queue] || bypass[queue] || (head_valid[queue] && !req_head_pop[queue]);
        stored[queue] <= stored_next[queue];
        read_pointer[queue] <= read_pointer[queue] + POINTER_W'(land[queue]);
        write_pointer[queue] <= write_pointer[queue] + POINTER_W'(store[queue]);
      end
    end

    always_ff @(posedge clk) begin
      if (land[queue] || bypass[queue])
        head_entry[queue] <= fill_data;
    end

    assign req_head_valid[queue] = head_valid[queue];
    assign req_head_data[queue] = head_entry[queue];
  end

  // Accept a request only while every queue has room for two more, pops aside
  always_ff @(posedge clk) begin
    if (reset)
      req_ready <= 1'b0;
    else
      req_ready <= &req_room;
  end

  // Check that the ready threshold keeps every stored queue within its 32 entries
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int queue = 0; queue < SLICES; queue++)
        assert (!(store[queue] && stored[queue] == STORE_W'(HEAD_QUEUE_DEPTH)));
    end
  end

  // Take an RwD header into its port register
  always_ff @(posedge clk) begin
    if (reset)
      rwd_port_valid <= 1'b0;
    else
      rwd_port_valid <= rwd_valid && rwd_ready;
  end

  always_ff @(posedge clk) begin
    if (rwd_valid && rwd_ready)
      rwd_port_flit <= rwd_data;
  end

  assign rwd_port_queue = slice_of(rwd_port_flit[62:18]);
  assign rwd_port_granule = rwd_port_flit[62:31];
  assign rwd_port_shared = region_enable && rwd_port_granule >= region_base && rwd_port_granule <= region_limit;

  // Queue RwD headers per slice
  for (genvar queue = 0; queue < SLICES; queue++) begin : g_rwd_queue
    assign rwd_push[queue] = rwd_port_valid && rwd_port_queue == 2'(queue);

    dir_fifo #(
      .WIDTH(QUEUE_ENTRY_W),
      .DEPTH(RWD_QUEUE_DEPTH)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .push(rwd_push[queue]),
      .push_data({rwd_port_shared, rwd_port_flit[62:20], rwd_port_flit[17:0]}),
      .pop(rwd_head_pop[queue]),
      .head(rwd_head_data[queue]),
      .count(rwd_count[queue])
    );

    assign rwd_head_valid[queue] = rwd_count[queue] != '0;
    assign rwd_room[queue] = rwd_count[queue] + RWD_COUNT_W'(rwd_push[queue]) <= RWD_COUNT_W'(RWD_QUEUE_DEPTH - 2);
  end

  always_ff @(posedge clk) begin
    if (reset)
      rwd_ready <= 1'b0;
    else
      rwd_ready <= &rwd_room;
  end

  // Drop a BIRsp with a wrong opcode as it arrives; the slice link judges its life
  assign birsp_good = birsp_data[3:0] == BIRSP_I;
  assign birsp_push = birsp_valid && birsp_ready && birsp_good;

  dir_fifo #(
    .WIDTH(LIFE_W + 9),
    .DEPTH(BIRSP_DEPTH)
  ) u_birsp_queue (
    .clk(clk),
    .reset(reset),
    .push(birsp_push),
    .push_data({birsp_data[12:11], birsp_data[17:13], birsp_data[10:6], birsp_data[5:4]}),
    .pop(birsp_head_pop),
    .head(birsp_entry),
    .count(birsp_count)
  );

  assign birsp_count_next = birsp_count + 2'(birsp_push) - 2'(birsp_head_pop);

  always_ff @(posedge clk) begin
    if (reset)
      birsp_ready <= 1'b0;
    else
      birsp_ready <= birsp_count_next < 2'(BIRSP_DEPTH);
  end

  assign birsp_head_valid = birsp_count != '0;
  assign birsp_head_slice = birsp_entry[LIFE_W+8:LIFE_W+7];
  assign birsp_head_data = birsp_entry[LIFE_W+6:0];

endmodule
