// AXI4-Lite master of the top testbench

`timescale 1ns / 1ps

module dir_top_axi_master (
  input logic clk_cfg,
  output logic awvalid,
  input logic awready,
  output logic [11:0] awaddr,
  output logic wvalid,
  input logic wready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  input logic bvalid,
  output logic bready,
  input logic [1:0] bresp,
  output logic arvalid,
  input logic arready,
  output logic [11:0] araddr,
  input logic rvalid,
  output logic rready,
  input logic [31:0] rdata,
  input logic [1:0] rresp
);

  // Address and data orders of a write
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  int unsigned random_state = 32'h2468_ace1;
  int ready_delay_max = 0;
  int timeout_cycles = 400;
  int errors = 0;
  int transfers = 0;
  realtime address_time;

  // Print every edge of the port with +axi_trace
  bit trace = 1'b0;

  always @(posedge clk_cfg)
    if (trace)
      $display("axi %0t: aw %b%b %03h w %b%b %08h/%h b %b%b %0d ar %b%b %03h r %b%b %08h %0d", $time, awvalid,
               awready, awaddr, wvalid, wready, wdata, wstrb, bvalid, bready, bresp, arvalid, arready, araddr,
               rvalid, rready, rdata, rresp);

  initial begin
    trace = $test$plusargs("axi_trace");
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  function automatic int unsigned below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit == 0 ? 0 : random_state % limit;
  endfunction

  // Transfer in progress, driven from the clock edge alone
  bit busy = 1'b0;
  bit finished = 1'b0;
  bit is_write;
  logic [11:0] op_address;
  logic [31:0] op_data;
  logic [3:0] op_strobe;
  logic [31:0] result_data;
  logic [1:0] result_response;
  int address_delay;
  int data_delay;
  int ready_delay;
  int cycles;
  bit address_done;
  bit data_done;

  bit fresh = 1'b0;

  always @(posedge clk_cfg) begin
    if (busy && fresh) begin
      fresh = 1'b0;
      if (is_write) begin
        awvalid <= address_delay == 0;
        awaddr <= op_address;
        wvalid <= data_delay == 0;
        wdata <= op_data;
        wstrb <= op_strobe;
      end else begin
        arvalid <= 1'b1;
        araddr <= op_address;
      end
    end else if (busy) begin
      // Handshakes of this edge
      if (is_write && bvalid && !(address_done && data_done)) begin
        $display("ERROR axi: write response before address and data at 0x%03h", op_address);
        errors++;
      end
      if (!is_write && rvalid && !address_done) begin
        $display("ERROR axi: read data before the address at 0x%03h", op_address);
        errors++;
      end
      if (is_write && bvalid && bready) begin
        result_response = bresp;
        finished = 1'b1;
      end
      if (!is_write && rvalid && rready) begin
        result_data = rdata;
        result_response = rresp;
        finished = 1'b1;
      end
      if (awvalid && awready) begin
        address_done = 1'b1;
        address_time = $realtime;
      end
      if ((is_write ? wvalid : arvalid) && (is_write ? wready : arready)) begin
        if (is_write) begin
          data_done = 1'b1;
        end else begin
          address_done = 1'b1;
          address_time = $realtime;
        end
      end
      cycles++;
      if (cycles > timeout_cycles && !finished) begin
        $display("ERROR axi: %s of 0x%03h never completed (address %0d, data %0d)", is_write ? "write" : "read",
                 op_address, address_done, data_done);
        errors++;
        finished = 1'b1;
      end

      // Drive the next cycle
      if (finished) begin
        busy = 1'b0;
        awvalid <= 1'b0;
        wvalid <= 1'b0;
        arvalid <= 1'b0;
        bready <= 1'b0;
        rready <= 1'b0;
      end else if (is_write) begin
        awvalid <= !address_done && cycles >= address_delay;
        awaddr <= op_address;
        wvalid <= !data_done && cycles >= data_delay;
        wdata <= op_data;
        wstrb <= op_strobe;
        bready <= address_done && data_done && cycles >= ready_delay;
      end else begin
        arvalid <= !address_done;
        araddr <= op_address;
        rready <= address_done && cycles >= ready_delay;
      end
    end
  end

  // Drop the channels at once, as a reset of the master does
  task automatic idle();
    busy = 1'b0;
    fresh = 1'b0;
    finished = 1'b1;
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b0;
    arvalid <= 1'b0;
    rready <= 1'b0;
  endtask

  // Start a transfer at the next edge and wait for its end
  task automatic start(input bit write_transfer, input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, input int order);
    is_write = write_transfer;
    op_address = address;
    op_data = data;
    op_strobe = strobe;
    address_delay = order == ORDER_DATA_FIRST ? 1 + below(3) : 0;
    data_delay = order == ORDER_ADDRESS_FIRST ? 1 + below(3) : 0;
    ready_delay = below(ready_delay_max + 1);
    address_done = 1'b0;
    data_done = 1'b0;
    finished = 1'b0;
    result_data = '0;
    result_response = 2'b11;
    cycles = 0;
    fresh = 1'b1;
    busy = 1'b1;
    while (!finished)
      @(posedge clk_cfg);
    transfers++;
  endtask

  // One write; AW and W in the given order
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int order, output logic [1:0] response);
    start(1'b1, address, data, strobe, order);
    response = result_response;
  endtask

  // One read
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    start(1'b0, address, '0, '0, ORDER_TOGETHER);
    data = result_data;
    response = result_response;
  endtask

endmodule
