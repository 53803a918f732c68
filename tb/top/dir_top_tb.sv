// Top-level testbench

`timescale 1ns / 1ps

module dir_top_tb;

  import dir_pkg::*;
  import dir_ref_pkg::*;
  import dir_top_env_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SHARED_BASE = 12'h008;
  localparam logic [11:0] REG_SHARED_LIMIT = 12'h00C;
  localparam logic [11:0] REG_PWR_CTRL = 12'h010;
  localparam logic [11:0] REG_PWR_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_ECC_LOG = 12'h020;
  localparam logic [11:0] REG_ECC_COUNT = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h4344_0001;

  // PWR_STATUS bits
  localparam int STATUS_GOOD = 0;
  localparam int STATUS_SLICE_RESET = 1;
  localparam int STATUS_STATUS_OPEN = 2;
  localparam int STATUS_TRAFFIC_OPEN = 3;
  localparam int STATUS_POWER_FAIL = 12;

  // Shared region used by every run, in 8 KiB granules of line address bits [44:13]
  localparam logic [31:0] BASE_GRANULE = 32'h0001_0000;
  localparam logic [31:0] LIMIT_GRANULE = 32'h0001_FFFF;

  // Minimum length of rst_n in clk_core cycles
  localparam int RESET_CYCLES = 4;

  // Run settings
  real period_ns;
  string test;
  int unsigned seed;
  dir_top_env env;
  int failures;
  longint core_cycle;

  // Clocks, reset, power and scan
  logic clk_core;
  logic clk_cfg;
  logic rst_n;
  logic pwr_dir_en;
  logic pwr_dir_good;
  logic scan_en;
  logic scan_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic irq;

  // Host head ports
  logic req_valid [HEADS];
  logic req_ready [HEADS];
  logic [63:0] req_data [HEADS];
  logic rwd_valid [HEADS];
  logic rwd_ready [HEADS];
  logic [63:0] rwd_data [HEADS];
  logic rsp_valid [HEADS];
  logic rsp_ready [HEADS];
  logic [63:0] rsp_data [HEADS];
  logic bisnp_valid [HEADS];
  logic bisnp_ready [HEADS];
  logic [63:0] bisnp_data [HEADS];
  logic birsp_valid [HEADS];
  logic birsp_ready [HEADS];
  logic [31:0] birsp_data [HEADS];

  // Memory channel ports
  logic mem_valid [SLICES];
  logic mem_ready [SLICES];
  logic [63:0] mem_data [SLICES];

  // AXI4-Lite
  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  dir_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .head0_req_valid(req_valid[0]),
    .head0_req_ready(req_ready[0]),
    .head0_req_data(req_data[0]),
    .head0_rwd_valid(rwd_valid[0]),
    .head0_rwd_ready(rwd_ready[0]),
    .head0_rwd_data(rwd_data[0]),
    .head0_rsp_valid(rsp_valid[0]),
    .head0_rsp_ready(rsp_ready[0]),
    .head0_rsp_data(rsp_data[0]),
    .head0_bisnp_valid(bisnp_valid[0]),
    .head0_bisnp_ready(bisnp_ready[0]),
    .head0_bisnp_data(bisnp_data[0]),
    .head0_birsp_valid(birsp_valid[0]),
    .head0_birsp_ready(birsp_ready[0]),
    .head0_birsp_data(birsp_data[0]),
    .head1_req_valid(req_valid[1]),
    .head1_req_ready(req_ready[1]),
    .head1_req_data(req_data[1]),
    .head1_rwd_valid(rwd_valid[1]),
    .head1_rwd_ready(rwd_ready[1]),
    .head1_rwd_data(rwd_data[1]),
    .head1_rsp_valid(rsp_valid[1]),
    .head1_rsp_ready(rsp_ready[1]),
    .head1_rsp_data(rsp_data[1]),
    .head1_bisnp_valid(bisnp_valid[1]),
    .head1_bisnp_ready(bisnp_ready[1]),
    .head1_bisnp_data(bisnp_data[1]),
    .head1_birsp_valid(birsp_valid[1]),
    .head1_birsp_ready(birsp_ready[1]),
    .head1_birsp_data(birsp_data[1]),
    .head2_req_valid(req_valid[2]),
    .head2_req_ready(req_ready[2]),
    .head2_req_data(req_data[2]),
    .head2_rwd_valid(rwd_valid[2]),
    .head2_rwd_ready(rwd_ready[2]),
    .head2_rwd_data(rwd_data[2]),
    .head2_rsp_valid(rsp_valid[2]),
    .head2_rsp_ready(rsp_ready[2]),
    .head2_rsp_data(rsp_data[2]),
    .head2_bisnp_valid(bisnp_valid[2]),
    .head2_bisnp_ready(bisnp_ready[2]),
    .head2_bisnp_data(bisnp_data[2]),
    .head2_birsp_valid(birsp_valid[2]),
    .head2_birsp_ready(birsp_ready[2]),
    .head2_birsp_data(birsp_data[2]),
    .head3_req_valid(req_valid[3]),
    .head3_req_ready(req_ready[3]),
    .head3_req_data(req_data[3]),
    .head3_rwd_valid(rwd_valid[3]),
    .head3_rwd_ready(rwd_ready[3]),
    .head3_rwd_data(rwd_data[3]),
    .head3_rsp_valid(rsp_valid[3]),
    .head3_rsp_ready(rsp_ready[3]),
    .head3_rsp_data(rsp_data[3]),
    .head3_bisnp_valid(bisnp_valid[3]),
    .head3_bisnp_ready(bisnp_ready[3]),
    .head3_bisnp_data(bisnp_data[3]),
    .head3_birsp_valid(birsp_valid[3]),
    .head3_birsp_ready(birsp_ready[3]),
    .head3_birsp_data(birsp_data[3]),
    .mem0_req_valid(mem_valid[0]),
    .mem0_req_ready(mem_ready[0]),
    .mem0_req_data(mem_data[0]),
    .mem1_req_valid(mem_valid[1]),
    .mem1_req_ready(mem_ready[1]),
    .mem1_req_data(mem_data[1]),
    .mem2_req_valid(mem_valid[2]),
    .mem2_req_ready(mem_ready[2]),
    .mem2_req_data(mem_data[2]),
    .mem3_req_valid(mem_valid[3]),
    .mem3_req_ready(mem_ready[3]),
    .mem3_req_data(mem_data[3]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .pwr_dir_en(pwr_dir_en),
    .pwr_dir_good(pwr_dir_good),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dir_top_axi_master u_axi (
    .clk_cfg(clk_cfg),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awaddr(axi_awaddr),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .bresp(axi_bresp),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .araddr(axi_araddr),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rdata(axi_rdata),
    .rresp(axi_rresp)
  );

  // Report a failed check of the sequence itself
  function automatic void fail(input string text);
    failures++;
    $display("ERROR cycle %0d: %s", core_cycle, text);
  endfunction

  // Settings and clocks. clk_cfg rises on every other rising edge of clk_core.
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    env = new(seed * 32'h9E37_79B9 + 32'h1357);
    env.watching = $value$plusargs("watch_line=%h", env.watch_line);
    u_axi.random_state = seed * 32'h85EB_CA6B + 32'h2468;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Board regulator: power-good follows the enable after its own delays
  real regulator_up_ns = 41.3;
  real regulator_down_ns = 6.7;
  bit regulator_fault = 1'b0;

  initial begin
    pwr_dir_good = 1'b0;
    forever begin
      @(pwr_dir_en or regulator_fault);
      if (pwr_dir_en === 1'b1 && !regulator_fault)
        #(regulator_up_ns);
      else
        #(regulator_down_ns);
      pwr_dir_good = pwr_dir_en === 1'b1 && !regulator_fault;
    end
  end

  // Port activity of every clk_core cycle
  bit ports_checked = 1'b0;
  int reset_low_edges = 0;
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  initial begin
    for (int head = 0; head < HEADS; head++) begin
      req_valid[head] = 1'b0;
      req_data[head] = '0;
      rwd_valid[head] = 1'b0;
      rwd_data[head] = '0;
      birsp_valid[head] = 1'b0;
      birsp_data[head] = '0;
      rsp_ready[head] = 1'b0;
      bisnp_ready[head] = 1'b0;
    end
    for (int channel = 0; channel < SLICES; channel++)
      mem_ready[channel] = 1'b0;
  end

  always @(posedge clk_core) begin
    core_cycle++;

    // Nothing is accepted or offered while the logic behind a port is in reset
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (reset_low_edges >= RESET_CYCLES) begin
      for (int head = 0; head < HEADS; head++) begin
        if (req_ready[head] !== 1'b0 || rwd_ready[head] !== 1'b0 || birsp_ready[head] !== 1'b0)
          fail($sformatf("head%0d accepts during reset", head));
        if (rsp_valid[head] !== 1'b0 || bisnp_valid[head] !== 1'b0)
          fail($sformatf("head%0d offers a flit during reset, %0d edges after rst_n fell: rsp_valid %b bisnp_valid %b",
                         head, reset_low_edges, rsp_valid[head], bisnp_valid[head]));
      end
      for (int channel = 0; channel < SLICES; channel++)
        if (mem_valid[channel] !== 1'b0)
          fail($sformatf("mem%0d offers a command during reset, %0d edges after rst_n fell", channel, reset_low_edges));
    end

    // clk_cfg registers take the reset at the first clk_cfg edge after clk_core's, one cycle later at most
    if (reset_low_edges >= RESET_CYCLES + 1)
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite port active during reset, %0d edges after rst_n fell: awready %b wready %b arready %b bvalid %b rvalid %b",
                       reset_low_edges, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));

    // Port trace for the reports: +trace_from=CYCLE +trace_to=CYCLE
    if (core_cycle >= trace_from && core_cycle <= trace_to)
      $display("trace %0d: rst_n %b req %b%b%b%b/%b%b%b%b rwd %b%b%b%b/%b%b%b%b rsp %b%b%b%b bisnp %b%b%b%b mem %b%b%b%b pwr_dir_en %b good %b",
               env.cycle, rst_n, req_valid[0], req_valid[1], req_valid[2], req_valid[3], req_ready[0], req_ready[1],
               req_ready[2], req_ready[3], rwd_valid[0], rwd_valid[1], rwd_valid[2], rwd_valid[3], rwd_ready[0],
               rwd_ready[1], rwd_ready[2], rwd_ready[3], rsp_valid[0], rsp_valid[1], rsp_valid[2], rsp_valid[3],
               bisnp_valid[0], bisnp_valid[1], bisnp_valid[2], bisnp_valid[3], mem_valid[0], mem_valid[1],
               mem_valid[2], mem_valid[3], pwr_dir_en, pwr_dir_good);

    // Flits that leave in the cycles before the reset takes effect are lost with the state
    if (ports_checked && rst_n) begin
      // Handshakes of this edge
      for (int head = 0; head < HEADS; head++) begin
        if ($isunknown(rsp_valid[head]) || $isunknown(bisnp_valid[head]) || $isunknown(req_ready[head]) ||
            $isunknown(rwd_ready[head]) || $isunknown(birsp_ready[head]))
          env.fail($sformatf("head%0d handshake signal unknown", head));
        env.count_stalls(head, req_valid[head] && req_ready[head] !== 1'b1, rwd_valid[head] && rwd_ready[head] !== 1'b1,
                         rsp_valid[head] === 1'b1 && rsp_ready[head]);
        if (req_valid[head] && req_ready[head] === 1'b1)
          env.req_taken(head);
        if (rwd_valid[head] && rwd_ready[head] === 1'b1)
          env.rwd_taken(head);
        if (birsp_valid[head] && birsp_ready[head] === 1'b1)
          env.birsp_taken(head);
        if (rsp_valid[head] === 1'b1 && rsp_ready[head])
          env.on_rsp(head, rsp_data[head]);
        if (bisnp_valid[head] === 1'b1 && bisnp_ready[head])
          env.on_bisnp(head, bisnp_data[head]);
      end
      for (int channel = 0; channel < SLICES; channel++) begin
        if ($isunknown(mem_valid[channel]))
          env.fail($sformatf("mem%0d valid unknown", channel));
        if (mem_valid[channel] === 1'b1 && mem_ready[channel])
          env.on_mem(channel, mem_data[channel]);
      end
    end
    env.step();

    // Drive the next cycle
    for (int head = 0; head < HEADS; head++) begin
      req_valid[head] <= env.req_valid[head];
      req_data[head] <= env.req_data[head];
      rwd_valid[head] <= env.rwd_valid[head];
      rwd_data[head] <= env.rwd_data[head];
      birsp_valid[head] <= env.birsp_valid[head];
      birsp_data[head] <= env.birsp_data[head];
      rsp_ready[head] <= env.rsp_ready[head];
      bisnp_ready[head] <= env.bisnp_ready[head];
    end
    for (int channel = 0; channel < SLICES; channel++)
      mem_ready[channel] <= env.mem_ready[channel];
  end

  // Outputs on clk_cfg change only after its rising edges: compare each rising edge with the edge before
  logic [42:0] cfg_outputs;
  logic [42:0] cfg_outputs_before;

  always @(posedge clk_core) begin
    cfg_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp,
                   irq, pwr_dir_en};
    if (clk_cfg && ports_checked && !scan_mode && cfg_outputs !== cfg_outputs_before)
      fail($sformatf("clk_cfg outputs changed between its edges: %h to %h", cfg_outputs_before, cfg_outputs));
    cfg_outputs_before = cfg_outputs;
  end

  // An output keeps valid and data until its transfer. Only rst_n may drop them, up to a few edges after it
  // rises, since its synchronizer delays the reset.
  bit rsp_waiting [HEADS];
  logic [63:0] rsp_waiting_data [HEADS];
  bit bisnp_waiting [HEADS];
  logic [63:0] bisnp_waiting_data [HEADS];
  bit mem_waiting [SLICES];
  logic [63:0] mem_waiting_data [SLICES];
  int reset_recent = 0;

  always @(posedge clk_core) begin
    reset_recent = rst_n !== 1'b1 ? 6 : reset_recent > 0 ? reset_recent - 1 : 0;
    if (ports_checked && reset_recent == 0 && !scan_mode) begin
      for (int head = 0; head < HEADS; head++) begin
        if (rsp_waiting[head] && (rsp_valid[head] !== 1'b1 || rsp_data[head] !== rsp_waiting_data[head]))
          fail($sformatf("head%0d rsp changed before its transfer: valid %b data 0x%016h, was 0x%016h", head,
                         rsp_valid[head], rsp_data[head], rsp_waiting_data[head]));
        if (bisnp_waiting[head] && (bisnp_valid[head] !== 1'b1 || bisnp_data[head] !== bisnp_waiting_data[head]))
          fail($sformatf("head%0d bisnp changed before its transfer: valid %b data 0x%016h, was 0x%016h", head,
                         bisnp_valid[head], bisnp_data[head], bisnp_waiting_data[head]));
      end
      for (int channel = 0; channel < SLICES; channel++)
        if (mem_waiting[channel] && (mem_valid[channel] !== 1'b1 || mem_data[channel] !== mem_waiting_data[channel]))
          fail($sformatf("mem%0d command changed before its transfer: valid %b data 0x%016h, was 0x%016h", channel,
                         mem_valid[channel], mem_data[channel], mem_waiting_data[channel]));
    end
    for (int head = 0; head < HEADS; head++) begin
      rsp_waiting[head] = rsp_valid[head] === 1'b1 && rsp_ready[head] !== 1'b1;
      rsp_waiting_data[head] = rsp_data[head];
      bisnp_waiting[head] = bisnp_valid[head] === 1'b1 && bisnp_ready[head] !== 1'b1;
      bisnp_waiting_data[head] = bisnp_data[head];
    end
    for (int channel = 0; channel < SLICES; channel++) begin
      mem_waiting[channel] = mem_valid[channel] === 1'b1 && mem_ready[channel] !== 1'b1;
      mem_waiting_data[channel] = mem_data[channel];
    end
  end

  // Waits
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_done(input int id, input int limit);
    int cycles;
    cycles = 0;
    while (!env.done(id) && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!env.done(id))
      fail($sformatf("request %0d not done after %0d cycles", id, limit));
  endtask

  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while (!env.quiet() && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (!env.quiet()) begin
      fail($sformatf("traffic did not drain in %0d cycles: %0d requests, %0d snoops left", limit,
                     env.outstanding(), env.snoops.size()));
      foreach (env.requests[id])
        $display("  left: %s accepted %0d rsp %0d mem %0d", env.describe(env.requests[id]),
                 env.requests[id].accepted, env.requests[id].rsp_seen, env.requests[id].mem_seen);
    end
  endtask

  // Register access with an OKAY response
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, 4'hF, int'(env.below(3)), response);
    if (core_cycle >= trace_from && core_cycle <= trace_to)
      $display("trace %0d: register 0x%03h written 0x%08h", env.cycle, address, data);
    if (response != 2'b00)
      fail($sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (core_cycle >= trace_from && core_cycle <= trace_to)
      $display("trace %0d: register 0x%03h reads 0x%08h", env.cycle, address, data);
    if (response != 2'b00)
      fail($sformatf("read of 0x%03h answered %0d", address, response));
  endtask

  // Poll a register until the masked bits read the value
  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    reg_read(address, data);
    while ((data & mask) != value && reads < limit) begin
      reg_read(address, data);
      reads++;
    end
    if ((data & mask) != value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, waited for 0x%08h under 0x%08h", what, address, data, value, mask));
  endtask

  // Power the slices up through the registers
  task automatic power_up();
    $display("bench: power-up");
    reg_write(REG_PWR_CTRL, 32'h3);
    poll(REG_PWR_STATUS, 32'h0000_00F5, 32'h0000_00F5, 400, "power-up clear");
    reg_write(REG_PWR_CTRL, 32'h1);
    poll(REG_PWR_STATUS, 32'h0000_0008, 32'h0000_0008, 50, "traffic clamps open");
    for (int slice = 0; slice < SLICES; slice++) begin
      env.model.clear_slice(2'(slice));
      env.slice_mode[slice] = SLICE_OPEN;
    end
  endtask

  // Power the slices down through the registers
  task automatic power_down();
    $display("bench: power-down");
    reg_write(REG_CTRL, 32'h0);
    env.shared_enabled = 1'b0;
    poll(REG_PWR_STATUS, 32'h0000_0F00, 32'h0000_0F00, 200, "idle before power-down");
    reg_write(REG_PWR_CTRL, 32'h3);
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_CLOSED;
    reg_write(REG_PWR_CTRL, 32'h2);
    poll(REG_PWR_STATUS, 32'h0000_0001, 32'h0000_0000, 100, "power-good gone");
  endtask

  // Open the shared region
  task automatic enable_shared();
    reg_write(REG_SHARED_BASE, BASE_GRANULE);
    reg_write(REG_SHARED_LIMIT, LIMIT_GRANULE);
    reg_write(REG_CTRL, 32'h1);
    env.shared_base = BASE_GRANULE;
    env.shared_limit = LIMIT_GRANULE;
    env.shared_enabled = 1'b1;
  endtask

  // Reset at the start of a run
  task automatic reset_only();
    env.shared_base = BASE_GRANULE;
    env.shared_limit = LIMIT_GRANULE;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    wait_cycles(RESET_CYCLES + 2);
    $asserton;
    rst_n = 1'b1;
    wait_cycles(4);
    ports_checked = 1'b1;
  endtask

  // Reset, power-up and shared region, as most runs start
  task automatic bring_up();
    reset_only();
    power_up();
    enable_shared();
  endtask

  // Memory holds the newest version of every line that no host holds dirty
  task automatic check_versions();
    line_t lines[$];
    foreach (env.latest[line])
      lines.push_back(line);
    foreach (lines[index]) begin
      if (env.copies_of(lines[index]).dirty != '0)
        continue;
      if (env.memory_of(lines[index]) != env.latest_of(lines[index]))
        env.fail($sformatf("line 0x%012h ends with memory version %0d, newest %0d", lines[index],
                           env.memory_of(lines[index]), env.latest_of(lines[index])));
    end
  endtask

  // Lines that crowd a few sets of every slice, so sets overflow and evict
  task automatic build_random_pool(input int lines_per_set, input int extra_lines);
    env.shared_pool.delete();
    env.pooled_pool.delete();
    for (int slice = 0; slice < SLICES; slice++)
      for (int bank = 0; bank < 2; bank++)
        for (int set = 0; set < 2; set++)
          for (int way = 0; way < lines_per_set; way++)
            env.shared_pool.push_back(env.shared_line_at(env.random(), slice, bank * 3, set * 41 + slice));
    for (int index = 0; index < extra_lines; index++)
      env.shared_pool.push_back(env.shared_line_at(env.random(), index % SLICES, env.below(4), env.below(128)));
    for (int index = 0; index < 32; index++)
      env.pooled_pool.push_back(env.pooled_line_at(env.random(), index % SLICES));
  endtask

  // Random mixed traffic for a number of cycles, then drain
  task automatic random_traffic(input int cycles);
    int report_every;
    report_every = cycles / 4;
    env.traffic_on = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_core);
      if (cycle % report_every == report_every - 1)
        $display("bench: cycle %0d of %0d, %0d outstanding, %0d completed", cycle + 1, cycles, env.outstanding(),
                 env.completed_shared + env.completed_pooled);
    end
    env.traffic_on = 1'b0;
    drain(20000);
    check_versions();
    env.report();
  endtask

  // One sustained window: let the head queues settle, then count what each slice accepts
  task automatic sustained_window(input int read_pct, input int settle, input int window, output int figure);
    int unsigned in_flight_start [SLICES];
    int unsigned in_flight_end [SLICES];
    int lookups;

    env.workload_read_pct = read_pct;
    wait_cycles(settle);
    for (int slice = 0; slice < SLICES; slice++) begin
      env.lookups[slice] = 0;
      env.rwd_lookups[slice] = 0;
    end
    for (int head = 0; head < HEADS; head++) begin
      env.req_stalls[head] = 0;
      env.rwd_stalls[head] = 0;
      env.rsp_count[head] = 0;
    end
    env.count_in_flight(in_flight_start);
    env.count_window = 1'b1;
    wait_cycles(window);
    env.count_window = 1'b0;
    env.count_in_flight(in_flight_end);

    // Lookups accepted at the head ports, less the change of those still unanswered
    for (int head = 0; head < HEADS; head++)
      $display("bench: head %0d: Req held %0d cycles, RwD held %0d cycles, %0d completions per 1,000 cycles", head,
               env.req_stalls[head], env.rwd_stalls[head], env.rsp_count[head] * 1000 / window);
    figure = 1000000;
    for (int slice = 0; slice < SLICES; slice++) begin
      lookups = int'(env.lookups[slice]) + int'(in_flight_start[slice]) - int'(in_flight_end[slice]);
      $display("bench: slice %0d took %0d lookups (%0d RwD accepted, %0d then %0d unanswered) in %0d cycles", slice,
               lookups, env.rwd_lookups[slice], in_flight_start[slice], in_flight_end[slice], window);
      if (lookups * 1000 / window < figure)
        figure = lookups * 1000 / window;
    end
  endtask

  // Run 1: sustained peak workload, then uncontended hit latency
  task automatic run_workload();
    int lines_per_set;
    localparam int SETTLE_CYCLES = 2000;
    localparam int WINDOW_CYCLES = 12000;
    localparam int ALL_NDR_WINDOW_CYCLES = 8000;
    int read_pct;
    int lookups_per_kcycle;
    int lookups_per_kcycle_all_ndr;
    int quarter;
    realtime window_start_ns;
    realtime window_end_ns;
    int id;
    line_t line;
    logic [3:0] host;

    // Lines spread evenly over every set of every slice, so that two requests rarely meet on one line
    read_pct = 45;
    lines_per_set = 2;
    void'($value$plusargs("workload_lines_per_set=%d", lines_per_set));
    env.shared_pool.delete();
    env.untracked_pool.delete();
    for (int slice = 0; slice < SLICES; slice++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int set = 0; set < SETS; set++)
          for (int index = 0; index < lines_per_set; index++)
            env.shared_pool.push_back(env.shared_line_at(env.random(), slice, bank, set));
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < 64; index++)
        env.untracked_pool.push_back(env.shared_line_at(env.random(), slice, index % 4, env.below(128)));

    // Warm up: every host reads every line
    $display("bench: warm-up, %0d lines shared by every host", env.shared_pool.size());
    quarter = env.shared_pool.size() / 4;
    for (int round = 0; round < 4; round++)
      for (int index = 0; index < env.shared_pool.size(); index++)
        for (int head = 0; head < HEADS; head++)
          void'(env.issue(1'b0, OP_MEMRDS, 4'({head, 2'(round)}),
                          env.shared_pool[(index + head * quarter) % env.shared_pool.size()]));
    drain(60000);
    foreach (env.shared_pool[index])
      if (env.copies_of(env.shared_pool[index]).shared_copy != 16'hFFFF)
        env.fail($sformatf("line 0x%012h not shared by every host after warm-up", env.shared_pool[index]));

    // Every head offers a Req each cycle and RwD in half of them, 1.5 lookups per slice and cycle, so
    // that the RwD queues keep a slice busy while its Req queues run dry. When every lookup needs an
    // NDR, the four head rsp ports are loaded to their capacity and random destinations leave some of
    // it unused, so the least slice stays under 990. The measured window therefore sends 45% of the
    // Req as MemRdI, which take a memory read and no NDR: about a quarter of all lookups, which leaves
    // the rsp ports a quarter of their capacity spare.
    $display("bench: sustained workload, every lookup with an NDR");
    env.workload = 1'b1;
    env.writes_untracked = 1'b1;
    env.req_rate_pct = 100;
    env.rwd_rate_pct = 50;
    void'($value$plusargs("workload_rwd_pct=%d", env.rwd_rate_pct));
    void'($value$plusargs("workload_read_pct=%d", read_pct));
    env.traffic_on = 1'b1;
    sustained_window(0, SETTLE_CYCLES, ALL_NDR_WINDOW_CYCLES, lookups_per_kcycle_all_ndr);
    $display("bench: sustained workload, %0d%% of Req as MemRdI", read_pct);
    env.workload_read_pct = read_pct;
    wait_cycles(SETTLE_CYCLES);
    window_start_ns = $realtime;
    sustained_window(read_pct, 0, WINDOW_CYCLES, lookups_per_kcycle);
    window_end_ns = $realtime;
    env.traffic_on = 1'b0;
    drain(20000);
    env.workload = 1'b0;

    // Quiet phase: one hit at a time
    $display("bench: hit latency");
    for (int probe = 0; probe < 48; probe++) begin
      line = env.shared_pool[env.below(env.shared_pool.size())];
      host = 4'(env.below(HOSTS));
      id = env.issue(1'b0, probe % 3 == 2 ? OP_MEMRDI : OP_MEMRDS, host, line);
      env.requests[id].probe = 1'b1;
      wait_done(id, 200);
      wait_cycles(12);
    end
    check_versions();
    env.report();
    $display("FIGURE workload_start_ns %0d", longint'(window_start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(window_end_ns));
    $display("FIGURE lookups_per_kcycle_all_ndr %0d", lookups_per_kcycle_all_ndr);
    $display("FIGURE lookups_per_kcycle %0d", lookups_per_kcycle);
    $display("FIGURE hit_latency_cycles %0d", env.max_probe_latency);
    if (lookups_per_kcycle < 990)
      fail($sformatf("lookups_per_kcycle %0d is under 990", lookups_per_kcycle));
    if (env.probes == 0 || env.max_probe_latency > 10)
      fail($sformatf("hit_latency_cycles %0d is over 10 (%0d samples)", env.max_probe_latency, env.probes));
  endtask

  // The random runs must have met every race they are there for
  task automatic check_mix();
    if (env.snoops_seen == 0 || env.conflicts_sent == 0 || env.snoop_writebacks == 0 || env.evictions_seen == 0)
      fail($sformatf("random traffic missed a case: %0d BISnp, %0d BIConflict, %0d write-backs during a BISnp, %0d evictions",
                     env.snoops_seen, env.conflicts_sent, env.snoop_writebacks, env.evictions_seen));
  endtask

  // Run 2: random mixed traffic
  task automatic run_random();
    build_random_pool(6, 32);
    env.req_rate_pct = 60;
    env.rwd_rate_pct = 25;
    env.drop_pct = 10;
    env.pooled_pct = 10;
    random_traffic(20000);
    check_mix();
  endtask

  // Run 3: the same under random back-pressure on every output link
  task automatic run_backpressure();
    build_random_pool(6, 32);
    env.req_rate_pct = 60;
    env.rwd_rate_pct = 25;
    env.drop_pct = 10;
    env.pooled_pct = 15;
    env.rsp_ready_pct = 55;
    env.bisnp_ready_pct = 45;
    env.mem_ready_pct = 50;
    u_axi.ready_delay_max = 4;
    random_traffic(16000);
    check_mix();
  endtask

  // One request at a time, kept for its checks
  task automatic request(input bit rwd, input logic [3:0] opcode, input logic [3:0] host, input line_t line,
                         input bit must_fail, output request_t result);
    int id;
    id = env.issue(rwd, opcode, host, line);
    env.requests[id].keep = 1'b1;
    env.requests[id].must_fail = must_fail;
    if (rwd && opcode == OP_MEMWR && env.copies_of(line).dirty[host])
      env.requests[id].version = env.copy_version[{line, host}];
    wait_done(id, 3000);
    drain(3000);
    result = '{default: 0};
    if (env.finished.exists(id))
      result = env.finished[id];
  endtask

  task automatic expect_completion(input request_t result, input logic [3:0] completion, input string what);
    if (result.completion != completion)
      fail($sformatf("%s: completion %s, expected %s", what, env.rsp_name(result.completion),
                     env.rsp_name(completion)));
  endtask

  // Flip stored bits of one directory macro through the fault model
  task automatic inject(input int slice, input int bank, input int way, input int set, input logic [63:0] mask);
    dir_mem_fault_pkg::target = $sformatf("u_slice%0d.g_bank[%0d].u_bank.g_way[%0d].u_way.u_macro", slice, bank, way);
    dir_mem_fault_pkg::address = set;
    dir_mem_fault_pkg::flip_mask = mask;
    dir_mem_fault_pkg::armed = 1'b1;
    wait_cycles(3);
    if (dir_mem_fault_pkg::armed) begin
      fail($sformatf("fault target %s matches no macro", dir_mem_fault_pkg::target));
      dir_mem_fault_pkg::armed = 1'b0;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under 0x%08h", what, address, data, value, mask));
  endtask

  // Correct a single-bit error in each data bit of every way and slice, judged by a hit's BISnps. A tag,
  // state or owner bit left wrong changes whom an owned line's hit invalidates, and a sharer bit whom a
  // shared line's hit invalidates.
  task automatic correct_every_data_bit();
    localparam int DATA_BITS = TAG_W + 3 + HOSTS + 4;
    localparam int SHARERS_LOW = TAG_W + 3;
    line_t lines [$];
    logic [HOSTS-1:0] expected [$];
    logic [3:0] requesters [$];
    logic [3:0] completions [$];
    int ids [$];
    line_t line;
    logic [3:0] owner;
    logic [3:0] other;
    logic [3:0] requester;
    bit sharer_bit;
    bit fresh;
    int checked;

    // Fill set b of bank b % 4 for data bit b in every slice, one line per way
    $display("bench: single-bit error in each of the %0d data bits of every way of every slice", DATA_BITS);
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      sharer_bit = bit_index >= SHARERS_LOW && bit_index < SHARERS_LOW + HOSTS;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int way = 0; way < WAYS; way++) begin
          fresh = 1'b0;
          while (!fresh) begin
            line = env.shared_line_at(env.random(), slice, bit_index % BANKS, bit_index);
            fresh = 1'b1;
            for (int index = lines.size() - way; index < lines.size(); index++)
              if (lines[index] == line)
                fresh = 1'b0;
          end
          owner = 4'(way * 4 + slice);
          other = owner ^ 4'h5;
          requester = owner ^ 4'hA;
          if (sharer_bit && requester == 4'(bit_index - SHARERS_LOW))
            requester = owner ^ 4'hF;
          lines.push_back(line);
          requesters.push_back(requester);
          if (sharer_bit) begin
            void'(env.issue(1'b0, OP_MEMRDS, owner, line));
            void'(env.issue(1'b0, OP_MEMRDS, other, line));
            expected.push_back(host_bit(owner) | host_bit(other));
            completions.push_back(RSP_CMP_E);
          end else begin
            void'(env.issue(1'b0, OP_MEMRDA, owner, line));
            expected.push_back(host_bit(owner));
            completions.push_back(RSP_CMP_S);
          end
        end
      end
    end
    drain(20000);

    // Flip the bit in all four ways of each set
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++)
      for (int slice = 0; slice < SLICES; slice++)
        for (int way = 0; way < WAYS; way++)
          inject(slice, bit_index % BANKS, way, bit_index, 64'h1 << bit_index);

    // Hit every line from another host: an owned line with MemRdS, a shared one with MemRdA
    env.snoop_log.delete();
    foreach (lines[index]) begin
      ids.push_back(env.issue(1'b0, completions[index] == RSP_CMP_E ? OP_MEMRDA : OP_MEMRDS, requesters[index],
                              lines[index]));
      env.requests[ids[$]].keep = 1'b1;
    end
    drain(20000);

    // Compare each hit's BISnps and completion with the word as written
    checked = 0;
    foreach (lines[index]) begin
      if (!env.finished.exists(ids[index]))
        continue;
      checked++;
      if (env.snooped(lines[index]) != expected[index] || env.finished[ids[index]].completion != completions[index])
        fail($sformatf("hit over a single-bit error in bit %0d, slice %0d: BISnp to %04h and %s, not %04h and %s",
                       index / (SLICES * WAYS), index / WAYS % SLICES, env.snooped(lines[index]),
                       env.rsp_name(env.finished[ids[index]].completion), expected[index],
                       env.rsp_name(completions[index])));
    end
    $display("bench: %0d hits over corrected words checked", checked);
    if (checked != lines.size())
      fail($sformatf("%0d of %0d hits over corrected words finished", checked, lines.size()));
  endtask

  // Run 4: single- and double-bit errors in a directory word
  task automatic run_ecc();
    localparam int SLICE = 2;
    localparam int BANK = 1;
    localparam int SET = 77;
    logic [3:0] owners [4];
    line_t lines [4];
    line_t lone;
    line_t other;
    request_t result;
    logic [HOSTS-1:0] hosts;
    logic [HOSTS-1:0] predicted;
    int owner_snoops;
    int way;
    int broadcasts;
    int errors_seen;
    int id;

    owners = '{4'd5, 4'd6, 4'd9, 4'd12};
    env.log_snoops = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h1F);

    // Fill one set with four lines, each owned dirty
    $display("bench: four owned lines in slice %0d bank %0d set %0d", SLICE, BANK, SET);
    for (int index = 0; index < 4; index++) begin
      lines[index] = env.shared_line_at(env.random(), SLICE, BANK, SET);
      request(1'b0, OP_MEMRDA, owners[index], lines[index], 1'b0, result);
      expect_completion(result, RSP_CMP_E, "owner's MemRdA");
      if (!env.copies_of(lines[index]).dirty[owners[index]])
        env.make_dirty(owners[index], lines[index]);
    end

    // Single-bit error: corrected, counted once, no interrupt
    way = int'(env.below(4));
    $display("bench: single-bit error in way %0d", way);
    inject(SLICE, BANK, way, SET, 64'h1 << 40);
    request(1'b0, OP_MEMCLNEVCT, 4'd2, lines[0], 1'b0, result);
    expect_completion(result, RSP_CMP, "MemClnEvct over a single-bit error");
    wait_cycles(20);
    request(1'b0, OP_MEMCLNEVCT, 4'd2, lines[1], 1'b0, result);
    expect_register(REG_ECC_COUNT + 12'(4 * SLICE), 32'hFFFF_FFFF, 32'd1, "ECC_COUNT after one corrected word");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "IRQ_STATUS after a corrected error");
    reg_write(REG_ECC_COUNT + 12'(4 * SLICE), 32'h1234);
    expect_register(REG_ECC_COUNT + 12'(4 * SLICE), 32'hFFFF_FFFF, 32'd0, "ECC_COUNT after a write");
    if (irq !== 1'b0)
      fail("irq raised by a corrected error");

    // Double-bit error: the next lookup of the set gets the error NDR and the way is poisoned
    way = int'(env.below(4));
    $display("bench: double-bit error in way %0d", way);
    inject(SLICE, BANK, way, SET, (64'h1 << 3) | (64'h1 << 45));
    request(1'b0, OP_MEMCLNEVCT, 4'd2, lines[2], 1'b1, result);
    env.model.poison_free_way(set_key(lines[0]));
    wait_cycles(12);
    if (irq !== 1'b1)
      fail("irq not raised by a double-bit error");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after a double-bit error");
    expect_register(REG_ECC_LOG + 12'(4 * SLICE), 32'hFFFF_FFFF, {1'b1, 20'd0, 2'(BANK), 7'(SET), 2'(way)},
                    "ECC_LOG location");

    // Another host reads every line. A hit back-invalidates the owner; the lost line misses and is
    // back-invalidated at all 16 hosts first. A hit whose owner writes back leaves the line in I, so
    // its resumed lookup misses in the poisoned set and broadcasts as well, after the owner's BISnp.
    broadcasts = 0;
    for (int index = 0; index < 4; index++) begin
      predicted = env.model.peek(1'b0, OP_MEMRDS, 4'd3, lines[index]).back_invalidate;
      env.snoop_log.delete();
      request(1'b0, OP_MEMRDS, 4'd3, lines[index], 1'b0, result);
      expect_completion(result, RSP_CMP_S, "MemRdS after the double-bit error");
      hosts = env.snooped(lines[index]);
      owner_snoops = 0;
      foreach (env.snoop_log[entry])
        if (env.snoop_log[entry].line == lines[index] && predicted[env.snoop_log[entry].host])
          owner_snoops++;
      $display("bench: MemRdS of line %0d by host 3 snooped hosts %04h (model %04h, %0d to the owner)", index,
               hosts, predicted, owner_snoops);
      if (hosts == 16'hFFFF && predicted != 16'hFFFF && owner_snoops == 1)
        broadcasts++;
      else if (hosts != predicted && !(hosts == 16'hFFFF && owner_snoops == 2))
        fail($sformatf("MemRdS of line %0d snooped hosts %04h, expected %04h", index, hosts, predicted));
    end
    if (broadcasts != 1)
      fail($sformatf("%0d lines were found lost, expected the one in the bad way", broadcasts));

    // Clearing the interrupt clears the log
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_cycles(6);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
    expect_register(REG_ECC_LOG + 12'(4 * SLICE), 32'hFFFF_FFFF, 32'd0, "ECC_LOG after the clear");

    // All four ways poisoned: a write-back still completes, and reads get errors
    $display("bench: every way of set %0d poisoned", SET + 1);
    lone = env.shared_line_at(env.random(), SLICE, BANK, SET + 1);
    other = env.shared_line_at(env.random(), SLICE, BANK, SET + 1);
    request(1'b0, OP_MEMRDA, 4'd7, lone, 1'b0, result);
    if (!env.copies_of(lone).dirty[7])
      env.make_dirty(4'd7, lone);
    for (int index = 0; index < WAYS; index++)
      inject(SLICE, BANK, index, SET + 1, (64'h1 << 7) | (64'h1 << 50));

    // Each lookup poisons at least one bad way; look until a lookup finds no error
    errors_seen = 0;
    for (int lookup = 0; lookup < WAYS + 1; lookup++) begin
      id = env.issue(1'b0, OP_MEMCLNEVCT, 4'd8, other);
      env.requests[id].keep = 1'b1;
      env.requests[id].may_fail = 1'b1;
      wait_done(id, 2000);
      if (!env.finished.exists(id) || env.finished[id].completion != RSP_ERR)
        break;
      errors_seen++;
    end
    $display("bench: %0d lookups found double-bit errors in set %0d", errors_seen, SET + 1);
    if (errors_seen == 0 || errors_seen > WAYS)
      fail($sformatf("%0d lookups of a set with four bad words got the error NDR", errors_seen));
    env.model.poison(lone);
    for (int index = 1; index < WAYS; index++)
      env.model.poison_free_way(set_key(lone));
    void'(env.write_back(4'd7, lone, 1'b0));
    drain(2000);
    request(1'b0, OP_MEMRDS, 4'd8, lone, 1'b0, result);
    expect_completion(result, RSP_ERR, "MemRdS in a set with every way poisoned");
    request(1'b0, OP_MEMRDI, 4'd8, lone, 1'b0, result);
    expect_completion(result, RSP_ERR, "MemRdI in a set with every way poisoned");
    request(1'b0, OP_MEMCLNEVCT, 4'd8, lone, 1'b0, result);
    expect_completion(result, RSP_CMP, "MemClnEvct in a set with every way poisoned");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after the second error");
    expect_register(REG_ECC_LOG + 12'(4 * SLICE), 32'h8000_07FC, {1'b1, 20'd0, 2'(BANK), 7'(SET + 1), 2'd0},
                    "ECC_LOG location of the second error");

    // Single-bit errors in every bit of a word, each in a set of its own, are all corrected
    $display("bench: single-bit error in each of the 64 bits of way 3 in slice 1");
    reg_write(REG_ECC_COUNT + 12'd4, 32'h0);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      lone = env.shared_line_at(env.random(), 1, bit_index % 4, 90 + bit_index / 4);
      inject(1, bit_index % 4, 3, 90 + bit_index / 4, 64'h1 << bit_index);
      request(1'b0, OP_MEMCLNEVCT, 4'd2, lone, 1'b0, result);
      expect_completion(result, RSP_CMP, $sformatf("MemClnEvct over a single-bit error in bit %0d", bit_index));
    end
    expect_register(REG_ECC_COUNT + 12'd4, 32'hFFFF_FFFF, 32'd64, "ECC_COUNT1 after 64 corrected words");

    // Double-bit error in slice 0: its own log bit, location and clear
    $display("bench: double-bit error in slice 0");
    lone = env.shared_line_at(env.random(), 0, 2, 33);
    inject(0, 2, 1, 33, (64'h1 << 12) | (64'h1 << 30));
    request(1'b0, OP_MEMCLNEVCT, 4'd9, lone, 1'b1, result);
    env.model.poison_free_way(set_key(lone));
    wait_cycles(12);
    expect_register(REG_IRQ_STATUS, 32'h0000_0001, 32'h1, "IRQ_STATUS after a double-bit error in slice 0");
    expect_register(REG_ECC_LOG, 32'hFFFF_FFFF, {1'b1, 20'd0, 2'd2, 7'd33, 2'd1}, "ECC_LOG0 location");
    wait_cycles(20);
    expect_register(REG_ECC_LOG, 32'hFFFF_FFFF, {1'b1, 20'd0, 2'd2, 7'd33, 2'd1}, "ECC_LOG0 held");
    reg_write(REG_IRQ_STATUS, 32'h1);
    wait_cycles(6);
    expect_register(REG_ECC_LOG, 32'hFFFF_FFFF, 32'd0, "ECC_LOG0 after the clear");
    expect_register(REG_IRQ_STATUS, 32'h0000_0001, 32'h0, "IRQ_STATUS[0] after the clear");

    correct_every_data_bit();

    // The rest of the slice works as before
    build_random_pool(4, 8);
    env.req_rate_pct = 40;
    env.rwd_rate_pct = 15;
    env.drop_pct = 5;
    random_traffic(3000);
  endtask

  // Run 5: a stream on one bank, each lookup changing its word, then one that changes nothing
  task automatic stream_rate(input int lookups, output int rate);
    longint first;
    longint last;
    int start_count;
    int stop_count;
    start_count = lookups / 8;
    stop_count = lookups - lookups / 8;
    env.lookups[1] = 0;
    env.count_window = 1'b1;
    first = 0;
    last = 0;
    for (int cycles = 0; cycles < lookups * 4 && last == 0; cycles++) begin
      @(posedge clk_core);
      if (first == 0 && int'(env.lookups[1]) >= start_count)
        first = core_cycle;
      if (last == 0 && int'(env.lookups[1]) >= stop_count)
        last = core_cycle;
    end
    env.count_window = 1'b0;
    rate = last > first ? int'(longint'(stop_count - start_count) * 1000 / (last - first)) : 0;
    drain(20000);
  endtask

  // Space a burst of write-backs on each bank by the bank's write-queue places. The first four fill the
  // places of S0 to S2 and the staged write, so each later one waits for a cycle in which the queue writes
  // a word, and the memory commands leave 1, 1, 1, 2 and 2 cycles apart.
  task automatic write_burst();
    localparam int WRITES = 6;
    localparam int GAPS [WRITES - 1] = '{1, 1, 1, 2, 2};
    line_t lines [WRITES];
    logic [3:0] owners [WRITES];
    int ids [WRITES];
    longint cycles [$];
    request_t result;
    int slice;
    int bank;

    for (int place = 0; place < SLICES * BANKS; place++) begin
      slice = place / BANKS;
      bank = place % BANKS;
      $display("bench: burst of %0d write-backs on slice %0d bank %0d", WRITES, slice, bank);

      // Own a line of each set, one owner per head first
      for (int index = 0; index < WRITES; index++) begin
        lines[index] = env.shared_line_at(env.random(), slice, bank, 110 + index);
        owners[index] = 4'((index % HEADS) * 4 + index / HEADS);
        request(1'b0, OP_MEMRDA, owners[index], lines[index], 1'b0, result);
        if (!env.copies_of(lines[index]).dirty[owners[index]])
          env.make_dirty(owners[index], lines[index]);
      end
      wait_cycles(10);

      // Write every line back at once
      for (int index = 0; index < WRITES; index++) begin
        ids[index] = env.write_back(owners[index], lines[index], 1'b0);
        env.requests[ids[index]].keep = 1'b1;
      end
      foreach (ids[index])
        wait_done(ids[index], 2000);
      drain(2000);

      // Compare the spacing of the memory commands
      cycles.delete();
      foreach (ids[index])
        if (env.finished.exists(ids[index]) && env.finished[ids[index]].mem_seen)
          cycles.push_back(env.finished[ids[index]].mem_cycle);
      cycles.sort();
      if (cycles.size() != WRITES) begin
        fail($sformatf("burst on slice %0d bank %0d: %0d of %0d write-backs reached memory", slice, bank,
                       cycles.size(), WRITES));
        continue;
      end
      $display("bench: memory commands at cycles %0d, %0d, %0d, %0d, %0d and %0d", cycles[0], cycles[1], cycles[2],
               cycles[3], cycles[4], cycles[5]);
      for (int index = 1; index < WRITES; index++)
        if (cycles[index] - cycles[index - 1] != GAPS[index - 1])
          fail($sformatf("burst on slice %0d bank %0d: write-back %0d left %0d cycles after the last, not %0d",
                         slice, bank, index + 1, cycles[index] - cycles[index - 1], GAPS[index - 1]));
    end
  endtask

  task automatic run_stride();
    line_t lines [128];
    int changing_rate;
    int unchanged_rate;

    for (int set = 0; set < 128; set++)
      lines[set] = env.shared_line_at(env.random(), 1, 2, set);

    // Every host joins every line in turn, so each lookup writes its word
    $display("bench: stream of 2048 lookups on slice 1 bank 2, each changing its word");
    for (int pass = 0; pass < 4; pass++)
      for (int index = 0; index < 128; index++)
        for (int head = 0; head < HEADS; head++)
          void'(env.issue(1'b0, OP_MEMRDS, 4'({head, 2'(pass)}), lines[(index + head * 32) % 128]));
    stream_rate(2048, changing_rate);
    $display("FIGURE stride_changing_lookups_per_kcycle %0d", changing_rate);

    // The same lines read again by hosts that already share them
    $display("bench: stream of 2048 hits on the same bank that change nothing");
    for (int pass = 0; pass < 4; pass++)
      for (int index = 0; index < 128; index++)
        for (int head = 0; head < HEADS; head++)
          void'(env.issue(1'b0, OP_MEMRDS, 4'({head, 2'(3 - pass)}), lines[(index + head * 32 + 16) % 128]));
    stream_rate(2048, unchanged_rate);
    $display("FIGURE stride_unchanged_lookups_per_kcycle %0d", unchanged_rate);

    write_burst();

    // The specification states half rate for the first stream and a lookup a cycle for the second
    if (changing_rate < 450 || changing_rate > 510)
      fail($sformatf("single-bank stream of changing words ran at %0d per 1,000 cycles, expected about 500",
                     changing_rate));
    if (unchanged_rate < 900)
      fail($sformatf("single-bank stream of hits ran at %0d per 1,000 cycles, expected about 1,000",
                     unchanged_rate));
  endtask

  // Assert rst_n at a time unrelated to the clocks; the hosts and the directory start over
  task automatic assert_reset();
    env.traffic_on = 1'b0;
    #(period_ns * 0.37);
    rst_n = 1'b0;
    env.abandon_all();
    env.forget_lives();
    for (int slice = 0; slice < SLICES; slice++) begin
      env.forget_slice(slice);
      env.slice_mode[slice] = SLICE_CLOSED;
    end
    env.shared_enabled = 1'b0;
    u_axi.idle();
  endtask

  // Release rst_n with accesses already offered, and check that they are taken within 8 cycles
  task automatic release_reset(input int low_cycles);
    int ids [$];
    logic [31:0] data;
    logic [1:0] response;
    realtime rise;
    longint rise_cycle;
    bit read_done;

    wait_cycles(low_cycles);
    line_queue_first_accesses(ids);
    read_done = 1'b0;
    fork
      begin
        u_axi.read(REG_ID, data, response);
        read_done = 1'b1;
      end
    join_none
    wait_cycles(2);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    rise = $realtime;
    rise_cycle = env.cycle;
    wait_cycles(40);
    foreach (ids[index]) begin
      if (!env.finished.exists(ids[index])) begin
        fail($sformatf("access %0d offered at the end of reset not answered", index));
        continue;
      end
      if (env.finished[ids[index]].accept_cycle - rise_cycle > 9)
        fail($sformatf("access %0d offered at the end of reset accepted %0d cycles after rst_n rose", index,
                       env.finished[ids[index]].accept_cycle - rise_cycle));
    end
    if (!read_done || response != 2'b00 || data != ID_VALUE)
      fail($sformatf("ID read at the end of reset: done %0d, response %0d, data 0x%08h", read_done, response, data));
    else if (u_axi.address_time - rise > 8.0 * period_ns + period_ns)
      fail($sformatf("AXI read offered in reset accepted %0.1f ns after rst_n rose", u_axi.address_time - rise));
  endtask

  // Pooled accesses on three heads, queued so that they are offered as the reset ends
  task automatic line_queue_first_accesses(ref int ids [$]);
    line_t line;
    line = env.pooled_line_at(env.random(), int'(env.below(4)));
    ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd1, line));
    ids.push_back(env.issue(1'b1, OP_MEMWR, 4'd6, env.pooled_line_at(env.random(), 1)));
    ids.push_back(env.issue(1'b0, OP_MEMINV, 4'd11, env.pooled_line_at(env.random(), 2)));
    foreach (ids[index])
      env.requests[ids[index]].keep = 1'b1;
  endtask

  // Values that rst_n gives the registers
  task automatic check_reset_state(input string when);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, {when, ", CTRL"});
    expect_register(REG_PWR_CTRL, 32'hFFFF_FFFF, 32'h2, {when, ", PWR_CTRL"});
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, {when, ", IRQ_STATUS"});
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, {when, ", IRQ_ENABLE"});
    expect_register(REG_PWR_STATUS, 32'h0000_100E, 32'h0000_0002, {when, ", PWR_STATUS"});
    if (pwr_dir_en !== 1'b0)
      fail({when, ": pwr_dir_en not low"});
  endtask

  // Run 6: rst_n alone in mid-traffic, then accesses in the first cycle after
  task automatic run_reset_core();
    build_random_pool(5, 16);
    env.req_rate_pct = 60;
    env.rwd_rate_pct = 25;
    env.drop_pct = 10;
    env.pooled_pct = 20;
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    env.traffic_on = 1'b1;
    wait_cycles(3000);
    $display("bench: rst_n in mid-traffic with %0d requests outstanding", env.outstanding());
    assert_reset();
    release_reset(RESET_CYCLES + 1);
    check_reset_state("after rst_n");
    wait_cycles(200);
    $display("bench: power-up after rst_n");
    power_up();
    enable_shared();
    random_traffic(2000);
  endtask

  // Shared requests for fresh lines while a slice power cycle ends
  int stream_ids [$];
  bit stream_on;

  task automatic shared_stream();
    int count;
    count = 0;
    while (stream_on) begin
      if (env.req_queue[0].size() == 0) begin
        stream_ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'(count % 4),
                                       env.shared_line_at(env.random(), count % SLICES, env.below(4), env.below(128))));
        env.requests[stream_ids[$]].keep = 1'b1;
        count++;
      end
      @(posedge clk_core);
    end
  endtask

  // Each slice answers errors while closed, then completions, never an error again
  task automatic check_stream();
    bit opened [SLICES];
    int errors [SLICES];
    int good [SLICES];
    request_t result;
    for (int slice = 0; slice < SLICES; slice++) begin
      opened[slice] = 1'b0;
      errors[slice] = 0;
      good[slice] = 0;
    end
    foreach (stream_ids[index]) begin
      if (!env.finished.exists(stream_ids[index])) begin
        fail($sformatf("stream request %0d never finished", index));
        continue;
      end
      result = env.finished[stream_ids[index]];
      if (result.completion == RSP_ERR) begin
        errors[slice_of(result.line)]++;
        if (opened[slice_of(result.line)])
          fail($sformatf("slice %0d gave an error NDR after it had opened: %s", slice_of(result.line),
                         env.describe(result)));
      end else begin
        good[slice_of(result.line)]++;
        opened[slice_of(result.line)] = 1'b1;
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("bench: slice %0d answered %0d errors while closed, then %0d completions", slice, errors[slice],
               good[slice]);
      if (errors[slice] == 0 || good[slice] == 0)
        fail($sformatf("stream to slice %0d did not span the opening", slice));
    end
  endtask

  // Run 7: a slice power cycle in mid pooled traffic, then a shared access as the clamps open
  task automatic run_power_cycle();
    int unsigned pooled_before;
    build_random_pool(4, 16);
    env.req_rate_pct = 50;
    env.rwd_rate_pct = 20;
    env.pooled_pct = 30;
    random_traffic(2000);
    env.release_all();
    drain(4000);

    // Pooled traffic alone from here on
    env.pooled_pct = 100;
    env.traffic_on = 1'b1;
    pooled_before = env.completed_pooled;
    power_down();
    for (int slice = 0; slice < SLICES; slice++)
      env.forget_slice(slice);
    wait_cycles(200);
    if (env.completed_pooled - pooled_before < 100)
      fail($sformatf("pooled traffic stalled during power-down: %0d completions", env.completed_pooled - pooled_before));

    // Power-up with shared requests offered all along
    $display("bench: power-up with a shared stream offered");
    reg_write(REG_CTRL, 32'h1);
    env.shared_enabled = 1'b1;
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_CHANGING;
    stream_on = 1'b1;
    fork
      shared_stream();
    join_none
    reg_write(REG_PWR_CTRL, 32'h3);
    poll(REG_PWR_STATUS, 32'h0000_00F5, 32'h0000_00F5, 400, "power-up clear");
    reg_write(REG_PWR_CTRL, 32'h1);
    poll(REG_PWR_STATUS, 32'h0000_0008, 32'h0000_0008, 50, "traffic clamps open");
    wait_cycles(40);
    stream_on = 1'b0;
    env.traffic_on = 1'b0;
    drain(4000);
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_OPEN;
    check_stream();
    $display("bench: %0d pooled completions over the power cycle", env.completed_pooled - pooled_before);

    env.pooled_pct = 20;
    random_traffic(2000);
  endtask

  // Run 8: both resets at their minimum length, alone and together
  task automatic run_reset_min();
    bit seen;
    longint transfer_cycle;
    logic [1:0] response;

    build_random_pool(4, 16);
    env.req_rate_pct = 60;
    env.rwd_rate_pct = 25;
    env.pooled_pct = 20;
    env.drop_pct = 10;
    for (int offset = 0; offset < 6; offset++) begin
      // A random state: traffic and register contents
      reg_write(REG_IRQ_ENABLE, env.random());
      env.traffic_on = 1'b1;
      wait_cycles(300 + int'(env.below(200)));
      env.traffic_on = 1'b0;

      // rst_n of 4 cycles, starting the given number of clk_core cycles after a PWR_CTRL data transfer
      $display("bench: rst_n of %0d cycles, %0d cycles after a PWR_CTRL write transfer", RESET_CYCLES, offset);
      seen = 1'b0;
      fork
        u_axi.write(REG_PWR_CTRL, 32'h3, 4'hF, offset % 3, response);
      join_none
      while (!seen) begin
        @(posedge clk_core);
        if (axi_wvalid && axi_wready && clk_cfg) begin
          seen = 1'b1;
          transfer_cycle = core_cycle;
        end
      end
      wait_cycles(offset);
      assert_reset();
      release_reset(RESET_CYCLES - 1);
      check_reset_state($sformatf("rst_n %0d cycles after a transfer", offset));
      power_up();
      enable_shared();
    end

    // Slice reset alone at its shortest: set iso and clear it at once
    $display("bench: slice reset alone, iso set and cleared");
    random_traffic(1000);
    env.release_all();
    drain(4000);
    reg_write(REG_CTRL, 32'h0);
    env.shared_enabled = 1'b0;
    poll(REG_PWR_STATUS, 32'h0000_0F00, 32'h0000_0F00, 200, "idle before the slice reset");
    reg_write(REG_PWR_CTRL, 32'h3);
    for (int slice = 0; slice < SLICES; slice++) begin
      env.slice_mode[slice] = SLICE_CLOSED;
      env.forget_slice(slice);
    end
    reg_write(REG_PWR_CTRL, 32'h1);
    poll(REG_PWR_STATUS, 32'h0000_00FF, 32'h0000_00FD, 400, "slices back after the slice reset");
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_OPEN;
    enable_shared();
    random_traffic(1000);

    // Both together: rst_n of 4 cycles while the slice reset is asserted
    $display("bench: rst_n during the slice reset");
    env.release_all();
    drain(4000);
    reg_write(REG_PWR_CTRL, 32'h3);
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_CLOSED;
    wait_cycles(int'(env.below(8)));
    assert_reset();
    release_reset(RESET_CYCLES - 1);
    check_reset_state("rst_n during the slice reset");
    power_up();
    enable_shared();
    random_traffic(1000);
  endtask

  // Run 9: power-good lost in mid-traffic
  task automatic run_power_fail();
    int unsigned pooled_before;
    line_t line;
    int ids [$];

    build_random_pool(5, 16);
    env.req_rate_pct = 60;
    env.rwd_rate_pct = 25;
    env.pooled_pct = 40;
    env.drop_pct = 10;
    reg_write(REG_IRQ_ENABLE, 32'h10);
    env.traffic_on = 1'b1;
    wait_cycles(3000);

    // The rail fails: requests in the slices are lost, later ones get the top's error NDR
    $display("bench: power-good lost with %0d requests outstanding", env.outstanding());
    env.pooled_pct = 100;
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_CHANGING;
    #(period_ns * 0.43);
    regulator_fault = 1'b1;
    wait_cycles(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      env.abandon_slice(slice);
      env.forget_slice(slice);
      env.slice_mode[slice] = SLICE_CLOSED;
    end
    pooled_before = env.completed_pooled;
    for (int head = 0; head < HEADS; head++)
      for (int slice = 0; slice < SLICES; slice++) begin
        line = env.shared_line_at(env.random(), slice, env.below(4), env.below(128));
        ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'({head, 2'(slice)}), line));
        ids.push_back(env.issue(1'b0, OP_MEMRDA, 4'({head, 2'(slice + 1)}), line));
        ids.push_back(env.issue(1'b1, OP_MEMWR, 4'({head, 2'(slice + 2)}), line));
        ids.push_back(env.issue(1'b1, OP_BICONFLICT, 4'({head, 2'(slice + 3)}), line));
        env.birsp_queue[head].push_back('{host: 4'({head, 2'(slice)}), line: line, bi_tag: {5'd0, 2'(slice), 5'(head)}});
      end
    wait_cycles(400);
    env.traffic_on = 1'b0;
    drain(4000);
    $display("bench: %0d pooled completions while the slices were off", env.completed_pooled - pooled_before);
    if (env.completed_pooled - pooled_before < 100)
      fail("pooled traffic stalled after the power failure");
    if (irq !== 1'b1)
      fail("irq not raised by the power failure");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10, "IRQ_STATUS after the power failure");
    expect_register(REG_PWR_STATUS, 32'h0000_100F, 32'h0000_1002, "PWR_STATUS after the power failure");
    expect_register(REG_PWR_CTRL, 32'h0000_0003, 32'h0000_0003, "PWR_CTRL after the power failure");

    // Recover with CTRL.shared_en left at 1 and shared traffic offered all along. The slices leave
    // their reset and clear while the traffic clamps are still closed, so they must see no request
    // until the clamps open, and every request gets exactly one answer.
    $display("bench: recovery with shared traffic offered");
    regulator_fault = 1'b0;
    reg_write(REG_IRQ_STATUS, 32'h10);
    wait_cycles(6);
    if (irq !== 1'b0)
      fail("irq still high after clearing the power failure");
    expect_register(REG_PWR_STATUS, 32'h0000_1000, 32'h0000_0000, "PWR_STATUS power failure bit after the clear");
    expect_register(REG_CTRL, 32'h1, 32'h1, "CTRL.shared_en through the power failure");
    env.pooled_pct = 30;
    env.traffic_on = 1'b1;
    reg_write(REG_PWR_CTRL, 32'h3);
    reg_write(REG_PWR_CTRL, 32'h2);
    poll(REG_PWR_STATUS, 32'h0000_0001, 32'h0000_0000, 100, "power-good gone before the recovery");
    reg_write(REG_PWR_CTRL, 32'h3);
    poll(REG_PWR_STATUS, 32'h0000_00FD, 32'h0000_00F5, 400, "slices cleared behind closed clamps");
    wait_cycles(300);
    expect_register(REG_PWR_STATUS, 32'h0000_00FF, 32'h0000_00F5, "PWR_STATUS with the slices ready and iso set");
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_CHANGING;
    reg_write(REG_PWR_CTRL, 32'h1);
    poll(REG_PWR_STATUS, 32'h0000_0008, 32'h0000_0008, 50, "traffic clamps open after the recovery");
    wait_cycles(60);
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_OPEN;
    $display("bench: shared traffic after the recovery, %0d requests outstanding", env.outstanding());
    env.traffic_on = 1'b0;
    drain(4000);
    env.pooled_pct = 20;
    random_traffic(2000);
    poll(REG_PWR_STATUS, 32'h0000_0F00, 32'h0000_0F00, 100, "every slice idle after the recovery");
  endtask

  // Run 10: the power-down and power-up sequences, with clear_done timing
  task automatic run_power_sequence();
    logic [31:0] data;
    longint good_cycle;
    longint release_cycle;
    longint clear_cycle;
    longint write_cycle;

    build_random_pool(4, 16);
    env.req_rate_pct = 50;
    env.rwd_rate_pct = 20;
    env.pooled_pct = 10;
    random_traffic(2000);
    env.release_all();
    drain(4000);

    // Clearing rail_on is ignored while iso is 0; setting iso in the same write keeps rail_on
    $display("bench: rail_on interlock");
    reg_write(REG_PWR_CTRL, 32'h0);
    expect_register(REG_PWR_CTRL, 32'h3, 32'h1, "PWR_CTRL after clearing rail_on with iso 0");
    reg_write(REG_PWR_CTRL, 32'h2);
    expect_register(REG_PWR_CTRL, 32'h3, 32'h3, "PWR_CTRL after setting iso and clearing rail_on together");
    if (pwr_dir_en !== 1'b1)
      fail("pwr_dir_en fell while rail_on stayed set");
    expect_register(REG_PWR_STATUS, 32'h0000_000E, 32'h0000_0002, "PWR_STATUS with iso set");
    reg_write(REG_PWR_CTRL, 32'h1);
    poll(REG_PWR_STATUS, 32'h0000_00FF, 32'h0000_00FD, 400, "slices back after iso");

    // Power-down, step by step
    $display("bench: power-down sequence");
    reg_write(REG_CTRL, 32'h0);
    env.shared_enabled = 1'b0;
    poll(REG_PWR_STATUS, 32'h0000_0F00, 32'h0000_0F00, 200, "every slice idle");
    reg_write(REG_PWR_CTRL, 32'h3);
    for (int slice = 0; slice < SLICES; slice++) begin
      env.slice_mode[slice] = SLICE_CLOSED;
      env.forget_slice(slice);
    end
    expect_register(REG_PWR_STATUS, 32'h0000_000F, 32'h0000_0003, "PWR_STATUS after iso");
    reg_write(REG_PWR_CTRL, 32'h2);
    write_cycle = core_cycle;
    while (pwr_dir_en !== 1'b0 && core_cycle - write_cycle < 20)
      @(posedge clk_core);
    if (pwr_dir_en !== 1'b0)
      fail("pwr_dir_en did not fall after rail_on was cleared");
    poll(REG_PWR_STATUS, 32'h0000_00FF, 32'h0000_0002, 100, "power-good gone, clamps closed");

    // Power-up: hold, release, clear and open, timed by polling PWR_STATUS
    $display("bench: power-up sequence");
    reg_write(REG_PWR_CTRL, 32'h3);
    write_cycle = core_cycle;
    while (pwr_dir_en !== 1'b1 && core_cycle - write_cycle < 20)
      @(posedge clk_core);
    if (pwr_dir_en !== 1'b1)
      fail("pwr_dir_en did not rise after rail_on was set");
    good_cycle = 0;
    release_cycle = 0;
    clear_cycle = 0;
    for (int reads = 0; reads < 400 && clear_cycle == 0; reads++) begin
      reg_read(REG_PWR_STATUS, data);
      if (good_cycle == 0 && data[STATUS_GOOD])
        good_cycle = core_cycle;
      if (data[STATUS_TRAFFIC_OPEN])
        fail("traffic clamps open while iso is set");
      if (data[STATUS_SLICE_RESET] == data[STATUS_STATUS_OPEN])
        fail($sformatf("PWR_STATUS 0x%08h: slice reset and status clamps disagree", data));
      if (!data[STATUS_SLICE_RESET] && !data[STATUS_GOOD])
        fail("slice reset released without power-good");
      if (release_cycle == 0 && !data[STATUS_SLICE_RESET])
        release_cycle = core_cycle;
      if (release_cycle == 0 && data[7:4] != 4'h0)
        fail("clear_done high while the slices are in reset");
      if (data[7:4] == 4'hF)
        clear_cycle = core_cycle;
    end
    $display("bench: power-good seen at %0d, slice reset released by %0d, clear_done by %0d", good_cycle,
             release_cycle, clear_cycle);
    if (release_cycle - good_cycle < 10)
      fail($sformatf("slice reset released %0d cycles after power-good, expected 16 or more",
                     release_cycle - good_cycle));
    if (clear_cycle - release_cycle < 120 || clear_cycle - release_cycle > 142)
      fail($sformatf("clear_done %0d cycles after the release, expected 128 to 132", clear_cycle - release_cycle));
    wait_cycles(100);
    expect_register(REG_PWR_STATUS, 32'h0000_00FF, 32'h0000_00F5, "PWR_STATUS before iso is cleared");
    reg_write(REG_PWR_CTRL, 32'h1);
    poll(REG_PWR_STATUS, 32'h0000_00FF, 32'h0000_00FD, 20, "traffic clamps open");
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_OPEN;
    enable_shared();
    random_traffic(2000);
  endtask

  // Run 11: every register over AXI4-Lite on clk_cfg
  task automatic axi_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input logic [1:0] expected, input string what);
    logic [1:0] response;
    u_axi.write(address, data, strobe, order, response);
    if (response != expected)
      fail($sformatf("%s: write to 0x%03h answered %0d, expected %0d", what, address, response, expected));
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0] response;
    logic [11:0] rw_registers [3];
    logic [11:0] unmapped [5];

    // Reset values before anything else
    u_axi.ready_delay_max = 5;
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_ID + 12'd3, 32'hFFFF_FFFF, ID_VALUE, "ID with address bits [1:0] set");
    check_reset_state("reset values");
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_register(REG_ECC_LOG + 12'(4 * slice), 32'hFFFF_FFFF, 32'h0, "ECC_LOG reset value");
      expect_register(REG_ECC_COUNT + 12'(4 * slice), 32'hFFFF_FFFF, 32'h0, "ECC_COUNT reset value");
    end
    expect_register(REG_SHARED_BASE, 32'hFFFF_FFFF, 32'h0, "SHARED_BASE reset value");
    expect_register(REG_SHARED_LIMIT, 32'hFFFF_FFFF, 32'h0, "SHARED_LIMIT reset value");

    // Read-write registers, every strobe and every AW/W order, with B and R held back
    $display("bench: read-write registers");
    rw_registers = '{REG_SHARED_BASE, REG_SHARED_LIMIT, REG_IRQ_ENABLE};
    foreach (rw_registers[index]) begin
      expected = 32'h0;
      for (int strobe = 0; strobe < 16; strobe++) begin
        value = env.random();
        axi_check(rw_registers[index], value, 4'(strobe), strobe % 3, 2'b00, "read-write register");
        for (int lane = 0; lane < 4; lane++)
          if (strobe[lane])
            expected[lane * 8 +: 8] = value[lane * 8 +: 8];
        if (rw_registers[index] == REG_IRQ_ENABLE)
          expected &= 32'h1F;
        expect_register(rw_registers[index], 32'hFFFF_FFFF, expected, $sformatf("after strobe %b", 4'(strobe)));
      end
    end
    axi_check(REG_CTRL, 32'hFFFF_FFFE, 4'hF, 0, 2'b00, "CTRL");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reserved bits");
    axi_check(REG_CTRL, 32'hFFFF_FFFF, 4'hE, 1, 2'b00, "CTRL");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL with byte 0 masked");
    axi_check(REG_CTRL, 32'h1, 4'h1, 2, 2'b00, "CTRL");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL set");
    axi_check(REG_CTRL, 32'h0, 4'hF, 0, 2'b00, "CTRL");
    axi_check(REG_PWR_CTRL, 32'h1, 4'h0, 1, 2'b00, "PWR_CTRL without strobes");
    expect_register(REG_PWR_CTRL, 32'hFFFF_FFFF, 32'h2, "PWR_CTRL after a write without strobes");
    if (pwr_dir_en !== 1'b0)
      fail("pwr_dir_en rose on a write without strobes");

    // Read-only registers ignore writes and answer OKAY; W1C and clear-on-write registers
    $display("bench: read-only, W1C and unmapped addresses");
    axi_check(REG_ID, 32'h0, 4'hF, 2, 2'b00, "ID");
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    axi_check(REG_PWR_STATUS, 32'hFFFF_FFFF, 4'hF, 0, 2'b00, "PWR_STATUS");
    expect_register(REG_PWR_STATUS, 32'h0000_100E, 32'h0000_0002, "PWR_STATUS after a write");
    axi_check(REG_ECC_LOG, 32'hFFFF_FFFF, 4'hF, 1, 2'b00, "ECC_LOG0");
    expect_register(REG_ECC_LOG, 32'hFFFF_FFFF, 32'h0, "ECC_LOG0 after a write");
    axi_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, 2, 2'b00, "IRQ_STATUS");
    expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after writing ones");
    axi_check(REG_ECC_COUNT + 12'd12, 32'hFFFF, 4'hF, 0, 2'b00, "ECC_COUNT3");
    expect_register(REG_ECC_COUNT + 12'd12, 32'hFFFF_FFFF, 32'h0, "ECC_COUNT3 after a write");
    unmapped = '{12'h040, 12'h044, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_check(unmapped[index], 32'hFFFF_FFFF, 4'hF, index % 3, 2'b10, "unmapped");
      u_axi.read(unmapped[index], data, response);
      if (response != 2'b10 || data != 32'h0)
        fail($sformatf("read of unmapped 0x%03h answered %0d with 0x%08h", unmapped[index], response, data));
    end

    // The register block works on with back-pressure gone
    u_axi.ready_delay_max = 0;
    power_up();
    enable_shared();
    build_random_pool(4, 8);
    env.req_rate_pct = 40;
    env.rwd_rate_pct = 15;
    random_traffic(1000);
  endtask


  // A request whose BISnps must go to exactly the given hosts
  task automatic expect_snoops(input logic [3:0] opcode, input logic [3:0] host, input line_t line,
                               input logic [HOSTS-1:0] hosts, input logic [3:0] completion, input string what);
    request_t result;
    env.snoop_log.delete();
    request(1'b0, opcode, host, line, 1'b0, result);
    expect_completion(result, completion, what);
    if (env.snooped(line) != hosts)
      fail($sformatf("%s: BISnp went to hosts %04h, expected %04h", what, env.snooped(line), hosts));
  endtask

  // A write from a host that holds the line clean or not at all
  task automatic plain_write(input logic [3:0] host, input line_t line, input logic [3:0] completion,
                             input string what);
    int id;
    id = env.issue(1'b1, OP_MEMWR, host, line);
    env.requests[id].keep = 1'b1;
    if (completion == RSP_CMP) begin
      env.latest[line] = env.latest_of(line) + 1;
      env.latest_cycle[line] = env.cycle;
      env.requests[id].version = env.latest[line];
      env.set_copy(host, line, 0, 1'b0, 0, "write");
    end
    wait_done(id, 3000);
    drain(3000);
    if (env.finished.exists(id))
      expect_completion(env.finished[id], completion, what);
  endtask

  // General tracker entries of a slice
  localparam int GENERAL_ENTRIES = 10;

  // Back-invalidate with the ten general tracker entries of each slice at once, while two more reads wait
  task automatic tracker_capacity();
    localparam int LINES = GENERAL_ENTRIES + 2;
    line_t lines [SLICES][LINES];
    logic [LINES-1:0] snooped [SLICES];

    // Own every line by a host of heads 0 and 1
    $display("bench: %0d reads of owned lines in each slice, owners slow", LINES);
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < LINES; index++) begin
        lines[slice][index] = env.shared_line_at(env.random(), slice, index % BANKS, 100 + index);
        void'(env.issue(1'b0, OP_MEMRDA, 4'((slice * LINES + index) % 8), lines[slice][index]));
      end
    drain(4000);

    // Read every line from a host of heads 2 and 3, and count the lines back-invalidated before any owner answers
    env.slow_hosts = 16'h00FF;
    env.slow_delay = 300;
    env.snoop_log.delete();
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < LINES; index++)
        void'(env.issue(1'b0, OP_MEMRDS, 4'(8 + (slice * LINES + index) % 8), lines[slice][index]));
    wait_cycles(150);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < LINES; index++)
        snooped[slice][index] = env.snooped(lines[slice][index]) != '0;
      $display("bench: slice %0d back-invalidates %0d lines at once", slice, $countones(snooped[slice]));
      if ($countones(snooped[slice]) != GENERAL_ENTRIES)
        fail($sformatf("slice %0d back-invalidated %0d of %0d owned lines at once, expected %0d", slice,
                       $countones(snooped[slice]), LINES, GENERAL_ENTRIES));
    end
    drain(4000);
    env.slow_hosts = '0;
  endtask

  // Resume a miss at once when a way of its set is given up in the cycle of its decision. The owner writes
  // its line back during a MemRdI's back-invalidate, so the resumed MemRdI writes nothing and only gives up
  // its way. Slow victims hold the other ways, so a miss that waits is seen. Every slice runs the case at
  // once, for the MemRdI in each general entry and for the miss at each offset from the owner's BIRspI.
  localparam int RELEASE_OFFSETS = 4;
  localparam logic [3:0] RELEASE_OWNER = 4'd1;
  localparam logic [3:0] RELEASE_READER = 4'd6;
  localparam logic [15:0] RELEASE_SLOW_HOSTS = 16'h4204;
  line_t blocker_lines [SLICES][GENERAL_ENTRIES - 1];
  logic [3:0] blocker_owners [SLICES][GENERAL_ENTRIES - 1];

  task automatic release_pass(input int slice, input int pass, input int blockers, input int offset);
    logic [3:0] victim_owners [3];
    logic [3:0] missers [3];
    logic [3:0] late;
    int bank;
    int set;
    line_t held;
    int ids [$];
    int id;
    int entry;
    longint sent;
    bit answered;

    victim_owners = '{4'd2, 4'd9, 4'd14};
    missers = '{4'd0, 4'd8, 4'd13};
    late = slice == 0 ? 4'd3 : slice == 1 ? 4'd4 : slice == 2 ? 4'd10 : 4'd15;
    bank = (pass % 2) * 2;
    set = 60 + pass / 2;

    // Fill a set with a dirty line of the owner and three lines of slow hosts
    held = env.shared_line_at(env.random(), slice, bank, set);
    ids.push_back(env.issue(1'b0, OP_MEMRDA, RELEASE_OWNER, held));
    for (int index = 0; index < 3; index++)
      ids.push_back(env.issue(1'b0, OP_MEMRDA, victim_owners[index],
                              env.shared_line_at(env.random(), slice, bank, set)));
    foreach (ids[index])
      wait_done(ids[index], 2000);
    if (!env.copies_of(held).dirty[RELEASE_OWNER])
      env.make_dirty(RELEASE_OWNER, held);

    // Take the lower entries with reads of the blocker lines, then hold the owner's way with a MemRdI from
    // the same head, which therefore comes after them
    ids.delete();
    for (int index = 0; index < blockers; index++) begin
      blocker_owners[slice][index] = blocker_owners[slice][index] == 4'd5 ? 4'd7 : 4'd5;
      ids.push_back(env.issue(1'b0, OP_MEMRDA, blocker_owners[slice][index], blocker_lines[slice][index]));
    end
    void'(env.issue(1'b0, OP_MEMRDI, RELEASE_READER, held));
    entry = -1;
    for (int cycle = 0; cycle < 200 && entry < 0; cycle++) begin
      @(posedge clk_core);
      foreach (env.snoops[index])
        if (env.snoops[index].line == held)
          entry = int'(env.snoops[index].bi_tag[4:0]);
    end
    if (pass % RELEASE_OFFSETS == 0)
      $display("bench: slice %0d: the MemRdI holds entry %0d", slice, entry);
    foreach (ids[index])
      wait_done(ids[index], 2000);

    // Take the other three ways as victims of three misses
    for (int index = 0; index < 3; index++) begin
      void'(env.issue(1'b0, OP_MEMRDS, missers[index], env.shared_line_at(env.random(), slice, bank, set)));
      wait_cycles(4);
    end

    // Send the late miss the given number of cycles after the owner's BIRspI transfer
    answered = 1'b0;
    for (int cycle = 0; cycle < 300 && !answered; cycle++) begin
      @(posedge clk_core);
      answered = birsp_valid[RELEASE_OWNER[3:2]] && birsp_ready[RELEASE_OWNER[3:2]] === 1'b1 &&
                 birsp_data[RELEASE_OWNER[3:2]][5:4] == RELEASE_OWNER[1:0] &&
                 birsp_data[RELEASE_OWNER[3:2]][12:11] == 2'(slice);
    end
    if (!answered)
      fail($sformatf("owner's BIRspI not seen in slice %0d", slice));
    wait_cycles(offset);
    id = env.issue(1'b0, OP_MEMRDS, late, env.shared_line_at(env.random(), slice, bank, set));
    sent = core_cycle;
    while (!env.done(id) && core_cycle - sent < 60)
      @(posedge clk_core);
    if (!env.done(id))
      fail($sformatf("miss in slice %0d, sent %0d cycles after the BIRspI for entry %0d, still waits after 60 cycles",
                     slice, offset, entry));
  endtask

  task automatic release_in_decision();
    int pass;

    // Own the blocker lines
    $display("bench: a way given up in the cycle of a miss's decision");
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < GENERAL_ENTRIES - 1; index++) begin
        blocker_lines[slice][index] = env.shared_line_at(env.random(), slice, 3, 64 + index);
        blocker_owners[slice][index] = 4'd5;
        void'(env.issue(1'b0, OP_MEMRDA, 4'd5, blocker_lines[slice][index]));
      end
    drain(4000);

    // Run every slice at once for each entry and offset
    env.host_delay[RELEASE_OWNER] = 100;
    env.host_delay[4'd5] = 15;
    env.host_delay[4'd7] = 15;
    env.slow_hosts = RELEASE_SLOW_HOSTS;
    env.slow_delay = 200;
    pass = 0;
    for (int blockers = 0; blockers < GENERAL_ENTRIES; blockers++)
      for (int offset = 1; offset <= RELEASE_OFFSETS; offset++) begin
        fork
          release_pass(0, pass, blockers, offset);
          release_pass(1, pass, blockers, offset);
          release_pass(2, pass, blockers, offset);
          release_pass(3, pass, blockers, offset);
        join
        drain(4000);
        pass++;
      end
    env.host_delay.delete();
    env.slow_hosts = '0;
  endtask

  // Run 12: directed cases of the protocol models and the design review
  task automatic run_directed();
    line_t x;
    line_t y;
    line_t z;
    line_t lines [5];
    request_t result;
    int ids [$];
    logic [3:0] owners [4];

    env.log_snoops = 1'b1;

    // DR-2: two misses to one set at every spacing, then both lines must still be tracked
    $display("bench: DR-2, two misses to one set");
    for (int gap = 0; gap < 5; gap++) begin
      x = env.shared_line_at(env.random(), 0, 0, 10 + gap);
      y = env.shared_line_at(env.random(), 0, 0, 10 + gap);
      ids.delete();
      ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd1, x));
      wait_cycles(gap);
      ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd6, y));
      foreach (ids[index])
        wait_done(ids[index], 2000);
      drain(2000);
      expect_snoops(OP_MEMRDA, 4'd11, x, 16'h0002, RSP_CMP_E, "DR-2 first line");
      expect_snoops(OP_MEMRDA, 4'd11, y, 16'h0040, RSP_CMP_E, "DR-2 second line");
    end

    // DR-3: a miss chooses a victim while requests for every resident line follow one or two cycles later
    $display("bench: DR-3, a victim and requests for it");
    for (int gap = 1; gap <= 2; gap++) begin
      for (int index = 0; index < 5; index++)
        lines[index] = env.shared_line_at(env.random(), 1, 3, 20 + gap);
      for (int index = 0; index < 4; index++)
        request(1'b0, OP_MEMRDS, 4'd2, lines[index], 1'b0, result);
      ids.delete();
      ids.push_back(env.issue(1'b0, OP_MEMRDA, 4'd4, lines[4]));
      wait_cycles(gap);
      ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd9, lines[0]));
      ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd13, lines[1]));
      ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd1, lines[2]));
      ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd7, lines[3]));
      foreach (ids[index])
        wait_done(ids[index], 3000);
      drain(3000);
      for (int index = 0; index < 5; index++) begin
        request(1'b0, OP_MEMRDA, 4'd14, lines[index], 1'b0, result);
        expect_completion(result, RSP_CMP_E, "DR-3 MemRdA after the race");
      end
    end

    // DR-4: three requests for one line during a back-invalidate
    $display("bench: DR-4, three requests during a back-invalidate");
    x = env.shared_line_at(env.random(), 2, 2, 30);
    request(1'b0, OP_MEMRDA, 4'd3, x, 1'b0, result);
    if (!env.copies_of(x).dirty[3])
      env.make_dirty(4'd3, x);
    ids.delete();
    ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd7, x));
    ids.push_back(env.issue(1'b0, OP_MEMRDA, 4'd10, x));
    ids.push_back(env.issue(1'b0, OP_MEMINV, 4'd15, x));
    foreach (ids[index])
      wait_done(ids[index], 3000);
    drain(3000);

    // Slow owners let the conflict queue fill; their write-backs must still pass
    $display("bench: conflict queue full behind slow back-invalidates");
    x = env.shared_line_at(env.random(), 3, 1, 40);
    y = env.shared_line_at(env.random(), 3, 2, 41);
    request(1'b0, OP_MEMRDA, 4'd0, x, 1'b0, result);
    request(1'b0, OP_MEMRDA, 4'd4, y, 1'b0, result);
    if (!env.copies_of(x).dirty[0])
      env.make_dirty(4'd0, x);
    if (!env.copies_of(y).dirty[4])
      env.make_dirty(4'd4, y);
    env.slow_hosts = 16'h0011;
    env.slow_delay = 400;
    ids.delete();
    for (int host = 0; host < HOSTS; host++) begin
      if (host != 0)
        ids.push_back(env.issue(1'b0, host % 2 == 0 ? OP_MEMRDS : OP_MEMRDA, 4'(host), x));
      if (host != 4)
        ids.push_back(env.issue(1'b0, host % 3 == 0 ? OP_MEMRDA : OP_MEMRDS, 4'(host), y));
    end
    foreach (ids[index])
      wait_done(ids[index], 8000);
    drain(8000);
    env.slow_hosts = '0;

    // A completed write must not coexist with another host's copy. Each slice takes a line and the line
    // with address bits 28:4 inverted, so that a MemWr that looks in a wrong set or bank is seen.
    $display("bench: writes from hosts that do not own the line, in every slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      x = env.shared_line_at(env.random(), slice, 3, 50);
      for (int inverted = 0; inverted < 2; inverted++) begin
        y = inverted ? x ^ 45'h0000_1FFF_FFF0 : x;
        request(1'b0, OP_MEMRDS, 4'd2, y, 1'b0, result);
        request(1'b0, OP_MEMRDS, 4'd3, y, 1'b0, result);
        plain_write(4'd8, y, RSP_ERR, "MemWr from a host without the line");
        plain_write(4'd2, y, RSP_ERR, "MemWr from one of two sharers");
        request(1'b0, OP_MEMCLNEVCT, 4'd3, y, 1'b0, result);
        if (env.cache_state(4'd3, y) != 0)
          env.set_copy(4'd3, y, 0, 1'b0, 0, "MemClnEvct");
        plain_write(4'd2, y, RSP_CMP, "MemWr from the only sharer");
        expect_snoops(OP_MEMRDA, 4'd5, y, 16'h0000, RSP_CMP_E, "MemRdA after the only sharer's write");
        plain_write(4'd8, y, RSP_ERR, "MemWr to a line owned by another host");
        expect_snoops(OP_MEMRDS, 4'd12, y, 16'h0020, RSP_CMP_S, "MemRdS after the refused writes");
      end
    end

    // Misses with no eligible way wait and replay
    $display("bench: a miss with no eligible way");
    owners = '{4'd1, 4'd5, 4'd9, 4'd13};
    for (int index = 0; index < 4; index++) begin
      lines[index] = env.shared_line_at(env.random(), 1, 1, 60);
      request(1'b0, OP_MEMRDA, owners[index], lines[index], 1'b0, result);
    end
    env.slow_hosts = 16'h2222;
    env.slow_delay = 200;
    ids.delete();
    ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd2, env.shared_line_at(env.random(), 1, 1, 60)));
    ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd6, env.shared_line_at(env.random(), 1, 1, 60)));
    ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd10, env.shared_line_at(env.random(), 1, 1, 60)));
    ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd14, env.shared_line_at(env.random(), 1, 1, 60)));
    wait_cycles(30);
    ids.push_back(env.issue(1'b0, OP_MEMRDS, 4'd3, env.shared_line_at(env.random(), 1, 1, 60)));
    foreach (ids[index])
      wait_done(ids[index], 4000);
    drain(4000);
    env.slow_hosts = '0;

    tracker_capacity();
    release_in_decision();

    // pwr_dir_en stays high while scan_mode is high, with the rail off
    $display("bench: scan shift with the rail off");
    env.release_all();
    drain(4000);
    power_down();
    if (pwr_dir_en !== 1'b0)
      fail("pwr_dir_en high with rail_on cleared");
    env.traffic_on = 1'b0;
    ports_checked = 1'b0;
    $assertoff;
    scan_mode = 1'b1;
    wait_cycles(1);
    for (int cycle = 0; cycle < 300; cycle++) begin
      scan_en = 1'b1;
      scan_in = 20'(env.random());
      @(posedge clk_core);
      if (pwr_dir_en !== 1'b1)
        fail($sformatf("pwr_dir_en low in scan shift cycle %0d", cycle));
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    assert_reset();
    wait_cycles(RESET_CYCLES + 2);
    $asserton;
    rst_n = 1'b1;
    wait_cycles(10);
    if (pwr_dir_en !== 1'b0)
      fail("pwr_dir_en high after scan and reset");
    ports_checked = 1'b1;
    power_up();
    enable_shared();
    build_random_pool(4, 8);
    env.req_rate_pct = 40;
    env.rwd_rate_pct = 15;
    random_traffic(1000);
  endtask

  // Pooled launch order: one head's pooled Req and RwD against another head's stream, all on one channel.
  // The launch arbiter lets at most seven other grants pass a waiting queue head, and with every rsp port
  // ready a head's one answer place frees within three cycles, so a queue head waits at most 8 x 3 cycles.
  // A MemWr has at most three RwD of its head ahead of it, which gives 4 x 8 x 3 = 96 cycles. The bound
  // doubles that and is a tenth of the stream.
  localparam int FAIR_STREAM_CYCLES = 2000;
  localparam int FAIR_ANSWER_CYCLES = 200;

  task automatic fair_stream(input int channel, input int head, input logic [3:0] req_opcode, input bit conflicts,
                             input int other, input bit other_rwd, input int reader);
    line_t written [8];
    int watched [$];
    bit late [int];
    int count;
    int accepted;
    int answered;
    int late_count;
    longint longest;
    int id;
    logic [3:0] host;

    $display("bench: channel %0d, head %0d streams pooled %s and MemWr%s, head %0d streams %s, head %0d reads", channel,
             head, env.op_name(1'b0, req_opcode), conflicts ? string'(" with BIConflict") : string'(""), other,
             env.op_name(other_rwd, other_rwd ? OP_MEMWR : OP_MEMCLNEVCT), reader);
    foreach (written[index])
      written[index] = env.pooled_line_at(env.random(), channel);
    count = 0;
    longest = 0;
    for (int cycle = 0; cycle < FAIR_STREAM_CYCLES; cycle++) begin
      // Keep every streaming port offered
      host = 4'({2'(head), 2'(count)});
      if (env.req_queue[head].size() < 2)
        void'(env.issue(1'b0, req_opcode, host, env.pooled_line_at(env.random(), channel)));
      if (env.rwd_queue[head].size() < 2) begin
        if (conflicts && count % 4 == 3)
          id = env.issue(1'b1, OP_BICONFLICT, host, written[count % 8]);
        else
          id = env.write_untracked(host, written[count % 8]);
        watched.push_back(id);
      end
      host = 4'({2'(other), 2'(count)});
      if (other_rwd && env.rwd_queue[other].size() < 2)
        void'(env.write_untracked(host, env.pooled_line_at(env.random(), channel)));
      if (!other_rwd && env.req_queue[other].size() < 2)
        void'(env.issue(1'b0, OP_MEMCLNEVCT, host, env.pooled_line_at(env.random(), channel)));
      if (env.req_queue[reader].size() < 2 && env.chance(30))
        void'(env.issue(1'b0, OP_MEMRDS, 4'({2'(reader), 2'(count)}), written[env.below(8)]));
      count++;
      @(posedge clk_core);

      // Each RwD of the head is answered in bounded time while the stream lasts
      foreach (watched[index]) begin
        id = watched[index];
        if (!env.requests.exists(id) || !env.requests[id].accepted || env.requests[id].rsp_seen || late.exists(id))
          continue;
        if (env.cycle - env.requests[id].accept_cycle > longest)
          longest = env.cycle - env.requests[id].accept_cycle;
        if (env.cycle - env.requests[id].accept_cycle > FAIR_ANSWER_CYCLES) begin
          late[id] = 1'b1;
          fail($sformatf("%s of head %0d not answered within %0d cycles of its acceptance at cycle %0d, while the stream lasts",
                         env.describe(env.requests[id]), head, FAIR_ANSWER_CYCLES, env.requests[id].accept_cycle));
        end
      end
    end

    // Count what the head's RwD port got through during the stream
    accepted = 0;
    answered = 0;
    foreach (watched[index]) begin
      id = watched[index];
      if (!env.requests.exists(id)) begin
        accepted++;
        answered++;
      end else if (env.requests[id].accepted) begin
        accepted++;
        answered += env.requests[id].rsp_seen;
      end
    end
    late_count = late.num();
    $display("bench: head %0d had %0d RwD accepted and %0d answered in %0d cycles, %0d late, longest wait %0d cycles",
             head, accepted, answered, FAIR_STREAM_CYCLES, late_count, longest);
    if (answered < FAIR_STREAM_CYCLES / FAIR_ANSWER_CYCLES)
      fail($sformatf("head %0d got %0d RwD answered in a stream of %0d cycles, expected at least %0d", head, answered,
                     FAIR_STREAM_CYCLES, FAIR_STREAM_CYCLES / FAIR_ANSWER_CYCLES));
    drain(4000);

    // Read every written line again once all is done
    foreach (written[index])
      void'(env.issue(1'b0, OP_MEMRDS, 4'({2'(reader), 2'(index)}), written[index]));
    drain(1000);
  endtask

  task automatic run_pooled_fair();
    env.check_pooled_data = 1'b1;
    fair_stream(2, 1, OP_MEMCLNEVCT, 1'b0, 3, 1'b1, 0);
    fair_stream(1, 2, OP_MEMINV, 1'b1, 0, 1'b0, 3);
    check_versions();
    env.report();
  endtask

  // BISnp and BIRsp from before a power failure, after the recovery. Each slice's lines are
  // held by the host of BI_HEAD with the slice's number, so a BI tag names the same host before and
  // after the slice reset.
  localparam logic [1:0] BI_HEAD = 2'd3;

  function automatic logic [3:0] bi_owner(input line_t line);
    return {BI_HEAD, slice_of(line)};
  endfunction

  // Lines of every slice, each in a set of its own
  task automatic pick_lines(input int per_slice, input int first_set, ref line_t lines [$]);
    lines.delete();
    for (int slice = 0; slice < SLICES; slice++)
      for (int index = 0; index < per_slice; index++)
        lines.push_back(env.shared_line_at(env.random(), slice, index % BANKS, first_set + index));
  endtask

  // The owners take the lines
  task automatic own_lines(input logic [3:0] opcode, input bit dirty, const ref line_t lines [$]);
    int ids [$];
    foreach (lines[index]) begin
      ids.push_back(env.issue(1'b0, opcode, bi_owner(lines[index]), lines[index]));
      env.requests[ids[$]].keep = 1'b1;
    end
    foreach (ids[index]) begin
      wait_done(ids[index], 2000);
      if (env.finished.exists(ids[index]) &&
          env.finished[ids[index]].completion != (opcode == OP_MEMRDS ? RSP_CMP_S : RSP_CMP_E))
        fail($sformatf("owner's %s got %s", env.describe(env.finished[ids[index]]),
                       env.rsp_name(env.finished[ids[index]].completion)));
    end
    if (dirty)
      foreach (lines[index])
        if (!env.copies_of(lines[index]).dirty[bi_owner(lines[index])])
          env.make_dirty(bi_owner(lines[index]), lines[index]);
  endtask

  // Hosts of the other heads ask for the lines, so every slice back-invalidates the owners
  task automatic others_request(input logic [3:0] opcode, const ref line_t lines [$]);
    foreach (lines[index])
      void'(env.issue(1'b0, opcode, 4'({2'(index % 3), 2'(index / 3)}), lines[index]));
  endtask

  // The rail fails: the slices' requests are lost, and every host keeps its copies and snoops
  task automatic lose_power();
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_CHANGING;
    env.note_stale_snoops();
    #(period_ns * 0.43);
    regulator_fault = 1'b1;
    $display("bench: power-good lost at cycle %0d with %0d requests outstanding", env.cycle, env.outstanding());
    wait_cycles(40);
    for (int slice = 0; slice < SLICES; slice++) begin
      env.abandon_slice(slice, 1'b1);
      env.clear_directory(slice);
      env.slice_mode[slice] = SLICE_CLOSED;
    end
  endtask

  // Recover step by step and without pauses: sharing off, interrupt cleared, power-good back, slices
  // cleared, hosts released, iso cleared, sharing on
  task automatic recover_power();
    int cycles;
    reg_write(REG_CTRL, 32'h0);
    env.shared_enabled = 1'b0;
    reg_write(REG_IRQ_STATUS, 32'h10);
    regulator_fault = 1'b0;
    poll(REG_PWR_STATUS, 32'h0000_00F1, 32'h0000_00F1, 400, "clear_done after the power failure");

    // Every host releases the shared region, its write-backs now pooled
    env.release_all();
    cycles = 0;
    while (env.outstanding() != 0 && cycles < 2000) begin
      @(posedge clk_core);
      cycles++;
    end
    if (env.outstanding() != 0)
      fail($sformatf("%0d requests left after the hosts released the shared region", env.outstanding()));
    reg_write(REG_PWR_CTRL, 32'h1);
    poll(REG_PWR_STATUS, 32'h0000_0008, 32'h0000_0008, 50, "traffic clamps open after the recovery");
    for (int slice = 0; slice < SLICES; slice++)
      env.slice_mode[slice] = SLICE_OPEN;
    enable_shared();
    $display("bench: recovered at cycle %0d, %0d snoops still to answer", env.cycle, env.snoops.size());
  endtask

  task automatic run_bi_reset();
    line_t old_lines [$];
    line_t new_lines [$];
    int cycles;
    int old_snoops;

    reg_write(REG_IRQ_ENABLE, 32'h10);
    env.check_pooled_data = 1'b1;
    build_random_pool(4, 16);
    env.req_rate_pct = 50;
    env.rwd_rate_pct = 20;
    env.drop_pct = 5;
    random_traffic(1000);

    // BISnps held in the top by a stalled head across the failure
    $display("bench: BISnps for head %0d held across a power failure", BI_HEAD);
    pick_lines(6, 20, old_lines);
    own_lines(OP_MEMRDA, 1'b0, old_lines);
    env.bisnp_gap[BI_HEAD] = -1;
    others_request(OP_MEMRDA, old_lines);
    wait_cycles(100);
    if (bisnp_valid[BI_HEAD] !== 1'b1)
      fail($sformatf("no BISnp waits at head %0d before the failure", BI_HEAD));
    lose_power();
    recover_power();

    // New lines owned dirty and read by others, their BISnps held until the old ones have left. The
    // owners take the old lines again, so a BISnp from before the failure meets a dirty copy.
    env.log_snoops = 1'b1;
    env.snoop_log.delete();
    pick_lines(10, 40, new_lines);
    own_lines(OP_MEMRDA, 1'b1, new_lines);
    own_lines(OP_MEMRDA, 1'b1, old_lines);
    others_request(OP_MEMRDS, new_lines);
    wait_cycles(60);
    env.bisnp_gap[BI_HEAD] = 40;
    drain(6000);
    env.bisnp_gap[BI_HEAD] = 0;
    env.stale_pairs.delete();
    old_snoops = 0;
    foreach (env.snoop_log[entry])
      foreach (old_lines[index])
        old_snoops += env.snoop_log[entry].line == old_lines[index];
    env.log_snoops = 1'b0;
    $display("bench: %0d BISnps from before the failure reached their hosts", old_snoops);
    expect_register(REG_IRQ_STATUS, 32'h0000_001F, 32'h0, "IRQ_STATUS after the BISnps from before the failure");

    // BIRsp sent late for BISnps taken just before the failure
    $display("bench: BIRsp for head %0d sent late across a power failure", BI_HEAD);
    pick_lines(6, 70, old_lines);
    own_lines(OP_MEMRDS, 1'b0, old_lines);
    env.late_answers = 1'b1;
    env.late_min = 250;
    env.late_max = 450;
    env.late_snoops = 0;
    others_request(OP_MEMRDA, old_lines);
    cycles = 0;
    while (env.late_snoops < old_lines.size() && cycles < 300) begin
      @(posedge clk_core);
      cycles++;
    end
    env.late_answers = 1'b0;
    if (env.late_snoops < old_lines.size())
      fail($sformatf("%0d of %0d BISnps reached the owners before the failure", env.late_snoops, old_lines.size()));
    lose_power();
    recover_power();
    if (env.snoops.size() == 0)
      fail("every late BIRsp left before the recovery");

    // The owners take their time with the new BISnps, so the late answers meet new back-invalidates
    for (int slice = 0; slice < SLICES; slice++)
      env.host_delay[{BI_HEAD, 2'(slice)}] = 400;
    pick_lines(6, 90, new_lines);
    own_lines(OP_MEMRDA, 1'b1, new_lines);
    others_request(OP_MEMRDS, new_lines);
    $display("bench: new back-invalidates from cycle %0d", env.cycle);
    drain(6000);
    env.host_delay.delete();
    env.stale_pairs.delete();
    expect_register(REG_IRQ_STATUS, 32'h0000_001F, 32'h0, "IRQ_STATUS after the late BIRsp");

    // The directory works on as before
    random_traffic(1000);
    check_versions();
  endtask

  // Watchdog
  initial begin
    real limit_ns;
    limit_ns = 100000.0 * period_ns;
    #(limit_ns);
    $display("ERROR watchdog: run %s still going after %0.0f ns", test, limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // Run selection and verdict
  initial begin
    failures = 0;
    core_cycle = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Judge the design's own assertions only once rst_n has reached every register. Every run starts
    // from a random state, as the gate-level runs do, and holds rst_n low for the first cycles.
    $assertoff;
    #(0.1);
    $display("bench: run %s, seed %0d, clk_core %0.3f ns", test, seed, period_ns);
    if (test == "axi")
      reset_only();
    else
      bring_up();
    // Sign-off takes twelve runs at most, so the pooled launch order and the BI tag's life across a power
    // failure follow the runs of their kind. Each also runs alone.
    case (test)
      "workload": run_workload();
      "random": run_random();
      "backpressure": run_backpressure();
      "ecc": run_ecc();
      "stride": run_stride();
      "reset_core": run_reset_core();
      "power_cycle": run_power_cycle();
      "reset_min": run_reset_min();
      "power_fail": begin
        run_power_fail();
        run_bi_reset();
      end
      "power_sequence": run_power_sequence();
      "axi": run_axi();
      "directed": begin
        run_directed();
        run_pooled_fair();
      end
      "pooled_fair": run_pooled_fair();
      "bi_reset": run_bi_reset();
      default: fail($sformatf("no run named %s", test));
    endcase
    wait_cycles(10);
    failures += env.errors + u_axi.errors;
    $display("bench: run %s finished at cycle %0d with %0d errors", test, core_cycle, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
