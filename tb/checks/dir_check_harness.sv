// Four-state check harness

`define HEAD_PORTS(n) \
  .head``n``_req_valid(req_valid[n]), .head``n``_req_ready(req_ready[n]), .head``n``_req_data(req_data[n]), \
  .head``n``_rwd_valid(rwd_valid[n]), .head``n``_rwd_ready(rwd_ready[n]), .head``n``_rwd_data(rwd_data[n]), \
  .head``n``_rsp_valid(rsp_valid[n]), .head``n``_rsp_ready(rsp_ready[n]), .head``n``_rsp_data(rsp_data[n]), \
  .head``n``_bisnp_valid(bisnp_valid[n]), .head``n``_bisnp_ready(bisnp_ready[n]), .head``n``_bisnp_data(bisnp_data[n]), \
  .head``n``_birsp_valid(birsp_valid[n]), .head``n``_birsp_ready(birsp_ready[n]), .head``n``_birsp_data(birsp_data[n]), \
  .mem``n``_req_valid(mem_valid[n]), .mem``n``_req_ready(mem_ready[n]), .mem``n``_req_data(mem_data[n])

module dir_check_harness (
  input logic scan_mode
);

  localparam realtime CORE_PERIOD = 1.0ns;

  logic clk_core;
  logic clk_cfg;
  logic rst_n;
  logic pwr_dir_good;
  logic pwr_dir_en;
  logic irq;
  logic [19:0] scan_out;

  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0][63:0] req_data;
  logic [3:0] rwd_valid;
  logic [3:0] rwd_ready;
  logic [3:0][63:0] rwd_data;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  logic [3:0][63:0] rsp_data;
  logic [3:0] bisnp_valid;
  logic [3:0] bisnp_ready;
  logic [3:0][63:0] bisnp_data;
  logic [3:0] birsp_valid;
  logic [3:0] birsp_ready;
  logic [3:0][31:0] birsp_data;
  logic [3:0] mem_valid;
  logic [3:0] mem_ready;
  logic [3:0][63:0] mem_data;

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

  logic axi_awready_seen;
  logic axi_wready_seen;
  logic axi_bvalid_seen;
  logic [1:0] axi_bresp_seen;
  logic axi_arready_seen;
  logic axi_rvalid_seen;
  logic [31:0] axi_rdata_seen;

  logic traffic_on;
  logic checking;
  int unknown_cycles;
  int unknown_reports;
  int checked_cycles;

  dir_top u_top (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    `HEAD_PORTS(0),
    `HEAD_PORTS(1),
    `HEAD_PORTS(2),
    `HEAD_PORTS(3),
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
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Run clk_cfg at half rate, rising with every second clk_core edge
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      clk_cfg = !clk_cfg;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  // Start in reset, with every other input at a defined idle value
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    pwr_dir_good = 1'b0;
    traffic_on = 1'b0;
    checking = 1'b0;
    unknown_cycles = 0;
    unknown_reports = 0;
    checked_cycles = 0;
    req_valid = '0;
    req_data = '0;
    rwd_valid = '0;
    rwd_data = '0;
    rsp_ready = '1;
    bisnp_ready = '1;
    birsp_valid = '0;
    birsp_data = '0;
    mem_ready = '1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  // Hold rst_n low for a number of clk_core cycles from now, changing it between edges
  task automatic reset_block(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  // Wait until the reset edge table says every register on both clocks is reset
  task automatic wait_reset_acted();
    wait (rst_n === 1'b0);
    repeat (3) @(posedge clk_core);
    #0.1ns;
    if (clk_cfg !== 1'b1)
      @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Write one register, address and data together
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_core iff clk_cfg);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge clk_cfg);
      #0.1ns;
      if (axi_awready_seen)
        axi_awvalid = 1'b0;
      if (axi_wready_seen)
        axi_wvalid = 1'b0;
    end
    while (!axi_bvalid_seen) begin
      @(posedge clk_cfg);
      #0.1ns;
    end
    axi_bready = 1'b0;
    $display("harness: %t write 0x%03h = 0x%08h, response %0d", $realtime, address, data, axi_bresp_seen);
  endtask

  // Read one register
  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    @(negedge clk_core iff clk_cfg);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (axi_arvalid) begin
      @(posedge clk_cfg);
      #0.1ns;
      if (axi_arready_seen)
        axi_arvalid = 1'b0;
    end
    while (!axi_rvalid_seen) begin
      @(posedge clk_cfg);
      #0.1ns;
    end
    data = axi_rdata_seen;
    axi_rready = 1'b0;
  endtask

  // Sample the AXI outputs at the clk_cfg edge
  always @(posedge clk_cfg) begin
    axi_awready_seen = axi_awready === 1'b1;
    axi_wready_seen = axi_wready === 1'b1;
    axi_bvalid_seen = axi_bvalid === 1'b1;
    axi_bresp_seen = axi_bresp;
    axi_arready_seen = axi_arready === 1'b1;
    axi_rvalid_seen = axi_rvalid === 1'b1;
    axi_rdata_seen = axi_rdata;
  end

  // Offer random known traffic on every head, and random back-pressure
  always @(negedge clk_core) begin
    if (traffic_on) begin
      for (int head = 0; head < 4; head++) begin
        if (!req_valid[head] || req_ready[head] === 1'b1) begin
          req_valid[head] = $urandom_range(1, 0);
          req_data[head] = {1'b0, 45'($urandom()) << 13 | 45'($urandom()), 12'($urandom()), 2'($urandom()),
                            4'($urandom_range(6, 1))};
        end
        if (!rwd_valid[head] || rwd_ready[head] === 1'b1) begin
          rwd_valid[head] = $urandom_range(3, 0) == 0;
          rwd_data[head] = {1'b0, 45'($urandom()) << 13 | 45'($urandom()), 12'($urandom()), 2'($urandom()),
                            4'($urandom_range(3, 1))};
        end
        if (!birsp_valid[head] || birsp_ready[head] === 1'b1) begin
          birsp_valid[head] = $urandom_range(3, 0) == 0;
          birsp_data[head] = {14'd0, 5'd0, 2'($urandom()), 5'($urandom()), 2'($urandom()), 4'd1};
        end
        rsp_ready[head] = $urandom_range(3, 0) != 0;
        bisnp_ready[head] = $urandom_range(3, 0) != 0;
        mem_ready[head] = $urandom_range(3, 0) != 0;
      end
    end else begin
      req_valid = '0;
      rwd_valid = '0;
      birsp_valid = '0;
    end
  end

  // Count the transfers at the response and memory ports
  int responses;
  int commands;

  initial begin
    responses = 0;
    commands = 0;
  end

  always @(posedge clk_core) begin
    for (int head = 0; head < 4; head++) begin
      if (rsp_valid[head] === 1'b1 && rsp_ready[head] === 1'b1)
        responses++;
      if (mem_valid[head] === 1'b1 && mem_ready[head] === 1'b1)
        commands++;
    end
  end

  // Report an unknown output, the first few by name
  function automatic int unknown(string name, logic [63:0] value);
    if (!$isunknown(value))
      return 0;
    if (unknown_reports < 20)
      $display("harness: %t UNKNOWN %s = %h", $realtime, name, value);
    unknown_reports++;
    return 1;
  endfunction

  // Every output of the block
  function automatic int unknown_outputs();
    int count = 0;
    for (int head = 0; head < 4; head++) begin
      count += unknown($sformatf("head%0d_req_ready", head), 64'(req_ready[head]));
      count += unknown($sformatf("head%0d_rwd_ready", head), 64'(rwd_ready[head]));
      count += unknown($sformatf("head%0d_rsp_valid", head), 64'(rsp_valid[head]));
      count += unknown($sformatf("head%0d_rsp_data", head), rsp_data[head]);
      count += unknown($sformatf("head%0d_bisnp_valid", head), 64'(bisnp_valid[head]));
      count += unknown($sformatf("head%0d_bisnp_data", head), bisnp_data[head]);
      count += unknown($sformatf("head%0d_birsp_ready", head), 64'(birsp_ready[head]));
      count += unknown($sformatf("mem%0d_req_valid", head), 64'(mem_valid[head]));
      count += unknown($sformatf("mem%0d_req_data", head), mem_data[head]);
    end
    count += unknown("axi_awready", 64'(axi_awready));
    count += unknown("axi_wready", 64'(axi_wready));
    count += unknown("axi_bvalid", 64'(axi_bvalid));
    count += unknown("axi_bresp", 64'(axi_bresp));
    count += unknown("axi_arready", 64'(axi_arready));
    count += unknown("axi_rvalid", 64'(axi_rvalid));
    count += unknown("axi_rdata", 64'(axi_rdata));
    count += unknown("axi_rresp", 64'(axi_rresp));
    count += unknown("irq", 64'(irq));
    count += unknown("pwr_dir_en", 64'(pwr_dir_en));
    count += unknown("scan_out", 64'(scan_out));
    return count;
  endfunction

  // The control outputs: valids, readies, irq and pwr_dir_en
  function automatic int unknown_controls();
    int count = 0;
    for (int head = 0; head < 4; head++) begin
      count += unknown($sformatf("head%0d_req_ready", head), 64'(req_ready[head]));
      count += unknown($sformatf("head%0d_rwd_ready", head), 64'(rwd_ready[head]));
      count += unknown($sformatf("head%0d_rsp_valid", head), 64'(rsp_valid[head]));
      count += unknown($sformatf("head%0d_bisnp_valid", head), 64'(bisnp_valid[head]));
      count += unknown($sformatf("head%0d_birsp_ready", head), 64'(birsp_ready[head]));
      count += unknown($sformatf("mem%0d_req_valid", head), 64'(mem_valid[head]));
    end
    count += unknown("axi_awready", 64'(axi_awready));
    count += unknown("axi_wready", 64'(axi_wready));
    count += unknown("axi_bvalid", 64'(axi_bvalid));
    count += unknown("axi_arready", 64'(axi_arready));
    count += unknown("axi_rvalid", 64'(axi_rvalid));
    count += unknown("irq", 64'(irq));
    count += unknown("pwr_dir_en", 64'(pwr_dir_en));
    return count;
  endfunction

  // Check late in every clk_core cycle, after the inputs changed at the falling edge
  logic controls_only;

  initial controls_only = 1'b0;

  always @(negedge clk_core) begin
    #0.4ns;
    if (checking) begin
      checked_cycles++;
      if ((controls_only ? unknown_controls() : unknown_outputs()) != 0)
        unknown_cycles++;
    end
  end

endmodule
