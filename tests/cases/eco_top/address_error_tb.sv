// Directed test of the top ECO trial: the sticky address error at IRQ_STATUS[5]

module address_error_tb;
  import dir_pkg::*;

  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:2] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:2] axi_araddr = '0;
  logic axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;
  logic shared_enable;
  logic [31:0] shared_base;
  logic [31:0] shared_limit;
  logic rail_on;
  logic isolate;
  logic write_pulse;
  logic [4:0] irq_clear;
  logic [SLICES-1:0] count_clear;
  int failures = 0;

  dir_config_regs u_regs (
    .clk(clk),
    .reset(reset),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .irq(irq),
    .shared_enable(shared_enable),
    .shared_base(shared_base),
    .shared_limit(shared_limit),
    .rail_on(rail_on),
    .isolate(isolate),
    .write_pulse(write_pulse),
    .irq_clear(irq_clear),
    .count_clear(count_clear),
    .power_fail(1'b0),
    .power_status('0),
    .irq_status(5'b00101),
    .log_valid('0),
    .log_location('0),
    .corrected_count('0)
  );

  always #1000 clk = !clk;

  // Read one register and return its data and response
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_araddr = address[11:2];
    axi_arvalid = 1'b1;
    do @(posedge clk); while (!axi_arready);
    #1;
    axi_arvalid = 1'b0;
    while (!axi_rvalid) begin
      @(posedge clk);
      #1;
    end
    data = axi_rdata;
    response = axi_rresp;
    @(posedge clk);
    #1;
  endtask

  // Write one register with every strobe and wait for its response
  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_awaddr = address[11:2];
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do @(posedge clk); while (!(axi_awready && axi_wready));
    #1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) begin
      @(posedge clk);
      #1;
    end
    response = axi_bresp;
    @(posedge clk);
    #1;
  endtask

  // Read IRQ_STATUS and compare it with the expected value
  task automatic expect_status(input logic [31:0] expected, input string when);
    logic [31:0] data;
    logic [1:0] response;
    read(REG_IRQ_STATUS, data, response);
    $display("address_error: IRQ_STATUS reads 0x%08h %s", data, when);
    if (data !== expected || response !== 2'd0) begin
      $display("FAIL: IRQ_STATUS %s read 0x%08h (response %0d), expected 0x%08h", when, data, response, expected);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // Reset the register block
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    expect_status(32'h05, "after reset");

    // A read outside the map sets the bit
    read(12'h040, data, response);
    if (response !== 2'd2) begin
      $display("FAIL: the read of 0x040 answered %0d", response);
      failures++;
    end
    expect_status(32'h25, "after a read of 0x040");

    // A write of one to bit 5 clears it, and other bits of the write leave it
    write(REG_IRQ_STATUS, 32'h0000_001F, response);
    expect_status(32'h25, "after a write of 0x1F");
    write(REG_IRQ_STATUS, 32'h0000_0020, response);
    expect_status(32'h05, "after a write of 0x20");

    // A write outside the map sets it again
    write(12'h800, 32'hFFFF_FFFF, response);
    if (response !== 2'd2) begin
      $display("FAIL: the write of 0x800 answered %0d", response);
      failures++;
    end
    expect_status(32'h25, "after a write of 0x800");

    if (failures != 0) begin
      $display("FAIL: %0d reads differed", failures);
      $fatal(1);
    end
    $display("PASS: IRQ_STATUS[5] notes accesses outside the map until a write of one clears it");
    $finish;
  end

endmodule
