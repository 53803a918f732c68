// AXI4-Lite register block on the configuration clock

module dir_config_regs
  import dir_pkg::*;
(
  input logic clk,
  input logic reset,

  input logic axi_awvalid,
  output logic axi_awready,
  input logic [11:2] axi_awaddr,
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  input logic [11:2] axi_araddr,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic irq,

  output logic shared_enable,
  output logic [31:0] shared_base,
  output logic [31:0] shared_limit,
  output logic rail_on,
  output logic isolate,
  output logic write_pulse,
  output logic [4:0] irq_clear,
  output logic [SLICES-1:0] count_clear,

  input logic power_fail,
  input logic [12:0] power_status,
  input logic [4:0] irq_status,
  input logic [SLICES-1:0] log_valid,
  input logic [SLICES-1:0][10:0] log_location,
  input logic [SLICES-1:0][15:0] corrected_count
);

  localparam logic [31:0] ID_VALUE = 32'h4344_0001;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_SHARED_BASE = 4'h2;
  localparam logic [3:0] REG_SHARED_LIMIT = 4'h3;
  localparam logic [3:0] REG_PWR_CTRL = 4'h4;
  localparam logic [3:0] REG_PWR_STATUS = 4'h5;
  localparam logic [3:0] REG_IRQ_STATUS = 4'h6;
  localparam logic [3:0] REG_IRQ_ENABLE = 4'h7;

  logic address_held;
  logic [11:2] write_address;
  logic data_held;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_now;
  logic write_mapped;
  logic [3:0] write_index;
  logic [4:0] irq_enable;
  logic [31:0] read_value;
  logic [3:0] read_index;
  logic read_mapped;

  // Hold AW and W until both have arrived
  always_ff @(posedge clk) begin
    if (reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held || (axi_awvalid && axi_awready)) && !write_now;
      data_held <= (data_held || (axi_wvalid && axi_wready)) && !write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awvalid && axi_awready)
      write_address <= axi_awaddr;
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // Accept the next write only after the last response was taken
  assign write_now = address_held && data_held && !axi_bvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      axi_awready <= !(address_held || (axi_awvalid && axi_awready)) && !write_now && !axi_bvalid;
      axi_wready <= !(data_held || (axi_wvalid && axi_wready)) && !write_now && !axi_bvalid;
    end
  end

  // Decode the write and answer it
  assign write_mapped = write_address[11:6] == 6'd0;
  assign write_index = write_address[5:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_now) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // Write the control registers byte by byte
  always_ff @(posedge clk) begin
    if (reset) begin
      shared_enable <= 1'b0;
      shared_base <= '0;
      shared_limit <= '0;
      rail_on <= 1'b0;
      isolate <= 1'b1;
      irq_enable <= '0;
    end else if (write_now && write_mapped) begin
      if (write_index == REG_CTRL && write_strobe[0])
        shared_enable <= write_data[0];
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (write_index == REG_SHARED_BASE && write_strobe[byte_index])
          shared_base[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
        if (write_index == REG_SHARED_LIMIT && write_strobe[byte_index])
          shared_limit[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
      end
      // Keep the rail on while the clamps may be open
      if (write_index == REG_PWR_CTRL && write_strobe[0]) begin
        rail_on <= write_data[0] || (rail_on && !isolate);
        isolate <= write_data[1];
      end
      if (write_index == REG_IRQ_ENABLE && write_strobe[0])
        irq_enable <= write_data[4:0];
    end

    // A power failure sets iso over any write in the same cycle, so software must power up again
    if (!reset && power_fail)
      isolate <= 1'b1;
  end

  // Offer the clearing writes to the core clock in the cycle of the write
  // The core registers these before its status logic, so they leave here one clk_cfg cycle before
  // BVALID rises, and the core still acts in the first core cycle after it.
  assign write_pulse = write_now && write_mapped;
  assign irq_clear = (write_pulse && write_index == REG_IRQ_STATUS && write_strobe[0]) ? write_data[4:0] : 5'd0;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_count_clear
    assign count_clear[slice] = write_pulse && write_index == 4'(12 + slice);
  end

  // Raise the interrupt from a register
  always_ff @(posedge clk) begin
    if (reset)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);
  end

  // Select the read data
  assign read_index = axi_araddr[5:2];
  assign read_mapped = axi_araddr[11:6] == 6'd0;

  always_comb begin
    read_value = '0;
    case (read_index)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value = {31'd0, shared_enable};
      REG_SHARED_BASE: read_value = shared_base;
      REG_SHARED_LIMIT: read_value = shared_limit;
      REG_PWR_CTRL: read_value = {30'd0, isolate, rail_on};
      REG_PWR_STATUS: read_value = {19'd0, power_status};
      REG_IRQ_STATUS: read_value = {27'd0, irq_status};
      REG_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      default: begin
        if (read_index[3:2] == 2'b10)
          read_value = {log_valid[read_index[1:0]], 20'd0, log_location[read_index[1:0]]};
        else
          read_value = {16'd0, corrected_count[read_index[1:0]]};
      end
    endcase
    if (!read_mapped)
      read_value = '0;
  end

  // Answer one read at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
    end else if (axi_arvalid && axi_arready) begin
      axi_rvalid <= 1'b1;
      axi_rdata <= read_value;
      axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      axi_arready <= 1'b0;
    else
      axi_arready <= !(axi_rvalid || (axi_arvalid && axi_arready)) || (axi_rvalid && axi_rready && !(axi_arvalid && axi_arready));
  end

endmodule
