// Coherence directory top level

module dir_top
  import dir_pkg::*;
(
  input logic clk_core,
  input logic clk_cfg,
  input logic rst_n,

  input logic head0_req_valid,
  output logic head0_req_ready,
  input logic [63:0] head0_req_data,
  input logic head0_rwd_valid,
  output logic head0_rwd_ready,
  input logic [63:0] head0_rwd_data,
  output logic head0_rsp_valid,
  input logic head0_rsp_ready,
  output logic [63:0] head0_rsp_data,
  output logic head0_bisnp_valid,
  input logic head0_bisnp_ready,
  output logic [63:0] head0_bisnp_data,
  input logic head0_birsp_valid,
  output logic head0_birsp_ready,
  input logic [31:0] head0_birsp_data,

  input logic head1_req_valid,
  output logic head1_req_ready,
  input logic [63:0] head1_req_data,
  input logic head1_rwd_valid,
  output logic head1_rwd_ready,
  input logic [63:0] head1_rwd_data,
  output logic head1_rsp_valid,
  input logic head1_rsp_ready,
  output logic [63:0] head1_rsp_data,
  output logic head1_bisnp_valid,
  input logic head1_bisnp_ready,
  output logic [63:0] head1_bisnp_data,
  input logic head1_birsp_valid,
  output logic head1_birsp_ready,
  input logic [31:0] head1_birsp_data,

  input logic head2_req_valid,
  output logic head2_req_ready,
  input logic [63:0] head2_req_data,
  input logic head2_rwd_valid,
  output logic head2_rwd_ready,
  input logic [63:0] head2_rwd_data,
  output logic head2_rsp_valid,
  input logic head2_rsp_ready,
  output logic [63:0] head2_rsp_data,
  output logic head2_bisnp_valid,
  input logic head2_bisnp_ready,
  output logic [63:0] head2_bisnp_data,
  input logic head2_birsp_valid,
  output logic head2_birsp_ready,
  input logic [31:0] head2_birsp_data,

  input logic head3_req_valid,
  output logic head3_req_ready,
  input logic [63:0] head3_req_data,
  input logic head3_rwd_valid,
  output logic head3_rwd_ready,
  input logic [63:0] head3_rwd_data,
  output logic head3_rsp_valid,
  input logic head3_rsp_ready,
  output logic [63:0] head3_rsp_data,
  output logic head3_bisnp_valid,
  input logic head3_bisnp_ready,
  output logic [63:0] head3_bisnp_data,
  input logic head3_birsp_valid,
  output logic head3_birsp_ready,
  input logic [31:0] head3_birsp_data,

  output logic mem0_req_valid,
  input logic mem0_req_ready,
  output logic [63:0] mem0_req_data,

  output logic mem1_req_valid,
  input logic mem1_req_ready,
  output logic [63:0] mem1_req_data,

  output logic mem2_req_valid,
  input logic mem2_req_ready,
  output logic [63:0] mem2_req_data,

  output logic mem3_req_valid,
  input logic mem3_req_ready,
  output logic [63:0] mem3_req_data,

  input logic axi_awvalid,
  output logic axi_awready,
  input logic [11:0] axi_awaddr,
  input logic axi_wvalid,
  output logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input logic axi_bready,
  output logic [1:0] axi_bresp,
  input logic axi_arvalid,
  output logic axi_arready,
  input logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic irq,

  output logic pwr_dir_en,
  input logic pwr_dir_good,

  input logic scan_en,
  input logic scan_mode,
  input logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Size the top's queues; the response queues per slice and head are set by simulation
  localparam int RSP_QUEUE_DEPTH = 5;
  localparam int POOLED_DEPTH = 3;
  localparam int POOLED_ANSWER_DEPTH = 1;

  // Reset, power-good and configuration
  logic reset_sync_n;
  logic reset;
  logic power_good;
  logic shared_enable;
  logic [31:0] shared_base;
  logic [31:0] shared_limit;
  logic rail_on;
  logic isolate;
  logic write_pulse;
  logic [4:0] irq_clear;
  logic [SLICES-1:0] count_clear;
  logic [4:0] irq_status;
  logic [SLICES-1:0] log_valid;
  logic [SLICES-1:0][10:0] log_location;
  logic [SLICES-1:0][15:0] corrected_count;
  logic [12:0] power_status;
  logic slice_reset_n;
  logic status_open;
  logic traffic_open;
  logic [LIFE_W-1:0] slice_life;
  logic power_fail;
  logic status_clamp_open;
  logic traffic_clamp_open;

  // Head ports as arrays
  logic [HEADS-1:0] head_req_valid;
  logic [HEADS-1:0] head_req_ready;
  logic [HEADS-1:0][63:0] head_req_data;
  logic [HEADS-1:0] head_rwd_valid;
  logic [HEADS-1:0] head_rwd_ready;
  logic [HEADS-1:0][63:0] head_rwd_data;
  logic [HEADS-1:0] head_rsp_valid;
  logic [HEADS-1:0] head_rsp_ready;
  logic [HEADS-1:0][63:0] head_rsp_data;
  logic [HEADS-1:0] head_bisnp_valid;
  logic [HEADS-1:0] head_bisnp_ready;
  logic [HEADS-1:0][63:0] head_bisnp_data;
  logic [HEADS-1:0] head_birsp_valid;
  logic [HEADS-1:0] head_birsp_ready;
  logic [HEADS-1:0][31:0] head_birsp_data;
  logic [SLICES-1:0] mem_valid;
  logic [SLICES-1:0] mem_ready;
  logic [SLICES-1:0][63:0] mem_data;

  // Raw and clamped slice outputs
  logic [SLICES-1:0] raw_req_ready;
  logic [SLICES-1:0] raw_rwd_ready;
  logic [SLICES-1:0] raw_rsp_valid;
  logic [SLICES-1:0][19:0] raw_rsp_data;
  logic [SLICES-1:0] raw_bisnp_valid;
  logic [SLICES-1:0][53:0] raw_bisnp_data;
  logic [SLICES-1:0] raw_birsp_ready;
  logic [SLICES-1:0] raw_mem_req_valid;
  logic [SLICES-1:0][63:0] raw_mem_req_data;
  logic [SLICES-1:0][3:0] raw_scan_out;
  logic [SLICES-1:0] raw_clear_done;
  logic [SLICES-1:0] raw_idle;
  logic [SLICES-1:0] raw_ecc_corrected;
  logic [SLICES-1:0] raw_ecc_uncorrected;
  logic [SLICES-1:0][10:0] raw_ecc_location;

  logic [SLICES-1:0] slice_req_ready;
  logic [SLICES-1:0] slice_rwd_ready;
  logic [SLICES-1:0] slice_rsp_valid;
  logic [SLICES-1:0][19:0] slice_rsp_data;
  logic [SLICES-1:0] slice_bisnp_valid;
  logic [SLICES-1:0][53:0] slice_bisnp_data;
  logic [SLICES-1:0] slice_birsp_ready;
  logic [SLICES-1:0] slice_mem_req_valid;
  logic [SLICES-1:0][63:0] slice_mem_req_data;
  logic [SLICES-1:0][3:0] slice_scan_out;
  logic [SLICES-1:0] clear_done;
  logic [SLICES-1:0] idle;
  logic [SLICES-1:0] ecc_corrected;
  logic [SLICES-1:0] ecc_uncorrected;
  logic [SLICES-1:0][10:0] ecc_location;

  // Slice inputs, all from top registers
  logic [SLICES-1:0] slice_req_valid;
  logic [SLICES-1:0][62:0] slice_req_data;
  logic [SLICES-1:0] slice_rwd_valid;
  logic [SLICES-1:0][62:0] slice_rwd_data;
  logic [SLICES-1:0] slice_rsp_ready;
  logic [SLICES-1:0] slice_bisnp_ready;
  logic [SLICES-1:0] slice_birsp_valid;
  logic [SLICES-1:0][8:0] slice_birsp_data;
  logic [SLICES-1:0] slice_mem_req_ready;

  // Queue heads of each head, by [head][slice]
  logic [HEADS-1:0][SLICES-1:0] req_head_valid;
  logic [HEADS-1:0][SLICES-1:0][61:0] req_head_data;
  logic [HEADS-1:0][SLICES-1:0] req_head_pop;
  logic [HEADS-1:0][SLICES-1:0] rwd_head_valid;
  logic [HEADS-1:0][SLICES-1:0][61:0] rwd_head_data;
  logic [HEADS-1:0][SLICES-1:0] rwd_head_pop;
  logic [HEADS-1:0] birsp_head_valid;
  logic [HEADS-1:0][1:0] birsp_head_slice;
  logic [HEADS-1:0][LIFE_W+6:0] birsp_head_data;
  logic [HEADS-1:0] birsp_head_pop;

  // The same by [slice][head], as the crossbars see them
  logic [SLICES-1:0][HEADS-1:0] req_column_valid;
  logic [SLICES-1:0][HEADS-1:0][61:0] req_column_data;
  logic [SLICES-1:0][HEADS-1:0] rwd_column_valid;
  logic [SLICES-1:0][HEADS-1:0][61:0] rwd_column_data;
  logic [SLICES-1:0][HEADS-1:0] birsp_column_valid;
  logic [SLICES-1:0][HEADS-1:0][LIFE_W+6:0] birsp_column_data;
  logic [SLICES-1:0][HEADS-1:0] crossbar_req_pop;
  logic [SLICES-1:0][HEADS-1:0] crossbar_rwd_pop;
  logic [SLICES-1:0][HEADS-1:0] pooled_req_pop;
  logic [SLICES-1:0][HEADS-1:0] pooled_rwd_pop;
  logic [SLICES-1:0][HEADS-1:0] birsp_grant;

  // Response side, by [slice][head]
  logic [SLICES-1:0][HEADS-1:0] rsp_queue_valid;
  logic [SLICES-1:0][HEADS-1:0][17:0] rsp_queue_data;
  logic [SLICES-1:0][HEADS-1:0] rsp_queue_pop;
  logic [SLICES-1:0][HEADS-1:0] rsp_queue_urgent;
  logic [SLICES-1:0][HEADS-1:0] answer_valid;
  logic [SLICES-1:0][HEADS-1:0][17:0] answer_data;
  logic [SLICES-1:0][HEADS-1:0] answer_pop;
  logic [SLICES-1:0] bisnp_queue_valid;
  logic [SLICES-1:0][53:0] bisnp_queue_data;
  logic [SLICES-1:0] bisnp_queue_pop;
  logic [HEADS-1:0][SLICES-1:0] egress_rsp_valid;
  logic [HEADS-1:0][SLICES-1:0][17:0] egress_rsp_data;
  logic [HEADS-1:0][SLICES-1:0] egress_rsp_pop;
  logic [HEADS-1:0][SLICES-1:0] egress_rsp_urgent;
  logic [HEADS-1:0][SLICES-1:0] egress_answer_valid;
  logic [HEADS-1:0][SLICES-1:0][17:0] egress_answer_data;
  logic [HEADS-1:0][SLICES-1:0] egress_answer_pop;
  logic [HEADS-1:0][SLICES-1:0] egress_bisnp_valid;
  logic [HEADS-1:0][SLICES-1:0] egress_bisnp_pop;

  // Pooled path
  logic [SLICES-1:0] launch_valid;
  logic [SLICES-1:0][63:0] launch_data;
  logic [SLICES-1:0] credit_return;

  // Synchronize the reset and power-good
  dir_sync u_reset_sync (
    .clk(clk_core),
    .in(rst_n),
    .out(reset_sync_n)
  );

  // Reset every register on both clocks straight from the synchronizer, readies included
  assign reset = !reset_sync_n;

  // Take power-good through its own synchronizer
  dir_sync u_power_good_sync (
    .clk(clk_core),
    .in(pwr_dir_good),
    .out(power_good)
  );

  // Map the head and memory ports to arrays
  assign head_req_valid[0] = head0_req_valid;
  assign head0_req_ready = head_req_ready[0];
  assign head_req_data[0] = head0_req_data;
  assign head_rwd_valid[0] = head0_rwd_valid;
  assign head0_rwd_ready = head_rwd_ready[0];
  assign head_rwd_data[0] = head0_rwd_data;
  assign head0_rsp_valid = head_rsp_valid[0];
  assign head_rsp_ready[0] = head0_rsp_ready;
  assign head0_rsp_data = head_rsp_data[0];
  assign head0_bisnp_valid = head_bisnp_valid[0];
  assign head_bisnp_ready[0] = head0_bisnp_ready;
  assign head0_bisnp_data = head_bisnp_data[0];
  assign head_birsp_valid[0] = head0_birsp_valid;
  assign head0_birsp_ready = head_birsp_ready[0];
  assign head_birsp_data[0] = head0_birsp_data;

  assign head_req_valid[1] = head1_req_valid;
  assign head1_req_ready = head_req_ready[1];
  assign head_req_data[1] = head1_req_data;
  assign head_rwd_valid[1] = head1_rwd_valid;
  assign head1_rwd_ready = head_rwd_ready[1];
  assign head_rwd_data[1] = head1_rwd_data;
  assign head1_rsp_valid = head_rsp_valid[1];
  assign head_rsp_ready[1] = head1_rsp_ready;
  assign head1_rsp_data = head_rsp_data[1];
  assign head1_bisnp_valid = head_bisnp_valid[1];
  assign head_bisnp_ready[1] = head1_bisnp_ready;
  assign head1_bisnp_data = head_bisnp_data[1];
  assign head_birsp_valid[1] = head1_birsp_valid;
  assign head1_birsp_ready = head_birsp_ready[1];
  assign head_birsp_data[1] = head1_birsp_data;

  assign head_req_valid[2] = head2_req_valid;
  assign head2_req_ready = head_req_ready[2];
  assign head_req_data[2] = head2_req_data;
  assign head_rwd_valid[2] = head2_rwd_valid;
  assign head2_rwd_ready = head_rwd_ready[2];
  assign head_rwd_data[2] = head2_rwd_data;
  assign head2_rsp_valid = head_rsp_valid[2];
  assign head_rsp_ready[2] = head2_rsp_ready;
  assign head2_rsp_data = head_rsp_data[2];
  assign head2_bisnp_valid = head_bisnp_valid[2];
  assign head_bisnp_ready[2] = head2_bisnp_ready;
  assign head2_bisnp_data = head_bisnp_data[2];
  assign head_birsp_valid[2] = head2_birsp_valid;
  assign head2_birsp_ready = head_birsp_ready[2];
  assign head_birsp_data[2] = head2_birsp_data;

  assign head_req_valid[3] = head3_req_valid;
  assign head3_req_ready = head_req_ready[3];
  assign head_req_data[3] = head3_req_data;
  assign head_rwd_valid[3] = head3_rwd_valid;
  assign head3_rwd_ready = head_rwd_ready[3];
  assign head_rwd_data[3] = head3_rwd_data;
  assign head3_rsp_valid = head_rsp_valid[3];
  assign head_rsp_ready[3] = head3_rsp_ready;
  assign head3_rsp_data = head_rsp_data[3];
  assign head3_bisnp_valid = head_bisnp_valid[3];
  assign head_bisnp_ready[3] = head3_bisnp_ready;
  assign head3_bisnp_data = head_bisnp_data[3];
  assign head_birsp_valid[3] = head3_birsp_valid;
  assign head3_birsp_ready = head_birsp_ready[3];
  assign head_birsp_data[3] = head3_birsp_data;

  assign mem0_req_valid = mem_valid[0];
  assign mem_ready[0] = mem0_req_ready;
  assign mem0_req_data = mem_data[0];

  assign mem1_req_valid = mem_valid[1];
  assign mem_ready[1] = mem1_req_ready;
  assign mem1_req_data = mem_data[1];

  assign mem2_req_valid = mem_valid[2];
  assign mem_ready[2] = mem2_req_ready;
  assign mem2_req_data = mem_data[2];

  assign mem3_req_valid = mem_valid[3];
  assign mem_ready[3] = mem3_req_ready;
  assign mem3_req_data = mem_data[3];

  // Register block on the configuration clock
  dir_config_regs u_config (
    .clk(clk_cfg),
    .reset(reset),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr[11:2]),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr[11:2]),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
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
    .power_fail(power_fail),
    .power_status(power_status),
    .irq_status(irq_status),
    .log_valid(log_valid),
    .log_location(log_location),
    .corrected_count(corrected_count)
  );

  // Keep the rail on during scan, whatever the shift puts into the register
  assign pwr_dir_en = rail_on || scan_mode;

  // Sequence the slice power
  dir_power_control u_power (
    .clk(clk_core),
    .reset(reset),
    .rail_on(rail_on),
    .isolate(isolate),
    .power_good(power_good),
    .clear_done(clear_done),
    .slice_reset_n(slice_reset_n),
    .status_open(status_open),
    .traffic_open(traffic_open),
    .power_fail(power_fail),
    .slice_life(slice_life)
  );

  assign power_status = {irq_status[4], idle, clear_done, traffic_open, status_open, !slice_reset_n, power_good};

  // Keep interrupt status and ECC logs on the core clock
  dir_status_regs u_status (
    .clk(clk_core),
    .reset(reset),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .ecc_location(ecc_location),
    .power_fail(power_fail),
    .write_pulse(write_pulse),
    .irq_clear(irq_clear),
    .count_clear(count_clear),
    .irq_status(irq_status),
    .log_valid(log_valid),
    .log_location(log_location),
    .corrected_count(corrected_count)
  );

  // Open every clamp during scan
  assign status_clamp_open = status_open || scan_mode;
  assign traffic_clamp_open = traffic_open || scan_mode;

  // Clamp every slice output, in a status and a traffic group
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_clamp
    dir_clamp #(
      .WIDTH(15)
    ) u_status_clamp (
      .open(status_clamp_open),
      .in({raw_ecc_location[slice], raw_ecc_uncorrected[slice], raw_ecc_corrected[slice], raw_idle[slice], raw_clear_done[slice]}),
      .out({ecc_location[slice], ecc_uncorrected[slice], ecc_corrected[slice], idle[slice], clear_done[slice]})
    );

    dir_clamp #(
      .WIDTH(148)
    ) u_traffic_clamp (
      .open(traffic_clamp_open),
      .in({raw_scan_out[slice], raw_mem_req_data[slice], raw_mem_req_valid[slice], raw_birsp_ready[slice], raw_bisnp_data[slice], raw_bisnp_valid[slice], raw_rsp_data[slice], raw_rsp_valid[slice], raw_rwd_ready[slice], raw_req_ready[slice]}),
      .out({slice_scan_out[slice], slice_mem_req_data[slice], slice_mem_req_valid[slice], slice_birsp_ready[slice], slice_bisnp_data[slice], slice_bisnp_valid[slice], slice_rsp_data[slice], slice_rsp_valid[slice], slice_rwd_ready[slice], slice_req_ready[slice]})
    );
  end

  // Route scan chains; the top's own chains are stitched at layout
  assign scan_out = {slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0], 4'd0};

  // Leave reserved bits, byte offsets and the top's scan inputs unread
  logic unused_inputs;

  assign unused_inputs = ^{head_req_data[3][63], head_req_data[2][63], head_req_data[1][63], head_req_data[0][63],
                           head_rwd_data[3][63], head_rwd_data[2][63], head_rwd_data[1][63], head_rwd_data[0][63],
                           head_birsp_data[3][31:18], head_birsp_data[2][31:18], head_birsp_data[1][31:18], head_birsp_data[0][31:18],
                           axi_awaddr[1:0], axi_araddr[1:0], scan_in[3:0]};

  // Place the four slices, each told its number
  dir_slice u_slice0 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n),
    .slice_id(2'd0),
    .req_valid(slice_req_valid[0]),
    .req_ready(raw_req_ready[0]),
    .req_data(slice_req_data[0]),
    .rwd_valid(slice_rwd_valid[0]),
    .rwd_ready(raw_rwd_ready[0]),
    .rwd_data(slice_rwd_data[0]),
    .rsp_valid(raw_rsp_valid[0]),
    .rsp_ready(slice_rsp_ready[0]),
    .rsp_data(raw_rsp_data[0]),
    .bisnp_valid(raw_bisnp_valid[0]),
    .bisnp_ready(slice_bisnp_ready[0]),
    .bisnp_data(raw_bisnp_data[0]),
    .birsp_valid(slice_birsp_valid[0]),
    .birsp_ready(raw_birsp_ready[0]),
    .birsp_data(slice_birsp_data[0]),
    .mem_req_valid(raw_mem_req_valid[0]),
    .mem_req_ready(slice_mem_req_ready[0]),
    .mem_req_data(raw_mem_req_data[0]),
    .clear_done(raw_clear_done[0]),
    .idle(raw_idle[0]),
    .ecc_corrected(raw_ecc_corrected[0]),
    .ecc_uncorrected(raw_ecc_uncorrected[0]),
    .ecc_location(raw_ecc_location[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(raw_scan_out[0])
  );

  dir_slice u_slice1 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n),
    .slice_id(2'd1),
    .req_valid(slice_req_valid[1]),
    .req_ready(raw_req_ready[1]),
    .req_data(slice_req_data[1]),
    .rwd_valid(slice_rwd_valid[1]),
    .rwd_ready(raw_rwd_ready[1]),
    .rwd_data(slice_rwd_data[1]),
    .rsp_valid(raw_rsp_valid[1]),
    .rsp_ready(slice_rsp_ready[1]),
    .rsp_data(raw_rsp_data[1]),
    .bisnp_valid(raw_bisnp_valid[1]),
    .bisnp_ready(slice_bisnp_ready[1]),
    .bisnp_data(raw_bisnp_data[1]),
    .birsp_valid(slice_birsp_valid[1]),
    .birsp_ready(raw_birsp_ready[1]),
    .birsp_data(slice_birsp_data[1]),
    .mem_req_valid(raw_mem_req_valid[1]),
    .mem_req_ready(slice_mem_req_ready[1]),
    .mem_req_data(raw_mem_req_data[1]),
    .clear_done(raw_clear_done[1]),
    .idle(raw_idle[1]),
    .ecc_corrected(raw_ecc_corrected[1]),
    .ecc_uncorrected(raw_ecc_uncorrected[1]),
    .ecc_location(raw_ecc_location[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(raw_scan_out[1])
  );

  dir_slice u_slice2 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n),
    .slice_id(2'd2),
    .req_valid(slice_req_valid[2]),
    .req_ready(raw_req_ready[2]),
    .req_data(slice_req_data[2]),
    .rwd_valid(slice_rwd_valid[2]),
    .rwd_ready(raw_rwd_ready[2]),
    .rwd_data(slice_rwd_data[2]),
    .rsp_valid(raw_rsp_valid[2]),
    .rsp_ready(slice_rsp_ready[2]),
    .rsp_data(raw_rsp_data[2]),
    .bisnp_valid(raw_bisnp_valid[2]),
    .bisnp_ready(slice_bisnp_ready[2]),
    .bisnp_data(raw_bisnp_data[2]),
    .birsp_valid(slice_birsp_valid[2]),
    .birsp_ready(raw_birsp_ready[2]),
    .birsp_data(slice_birsp_data[2]),
    .mem_req_valid(raw_mem_req_valid[2]),
    .mem_req_ready(slice_mem_req_ready[2]),
    .mem_req_data(raw_mem_req_data[2]),
    .clear_done(raw_clear_done[2]),
    .idle(raw_idle[2]),
    .ecc_corrected(raw_ecc_corrected[2]),
    .ecc_uncorrected(raw_ecc_uncorrected[2]),
    .ecc_location(raw_ecc_location[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(raw_scan_out[2])
  );

  dir_slice u_slice3 (
    .clk_core(clk_core),
    .rst_n(slice_reset_n),
    .slice_id(2'd3),
    .req_valid(slice_req_valid[3]),
    .req_ready(raw_req_ready[3]),
    .req_data(slice_req_data[3]),
    .rwd_valid(slice_rwd_valid[3]),
    .rwd_ready(raw_rwd_ready[3]),
    .rwd_data(slice_rwd_data[3]),
    .rsp_valid(raw_rsp_valid[3]),
    .rsp_ready(slice_rsp_ready[3]),
    .rsp_data(raw_rsp_data[3]),
    .bisnp_valid(raw_bisnp_valid[3]),
    .bisnp_ready(slice_bisnp_ready[3]),
    .bisnp_data(raw_bisnp_data[3]),
    .birsp_valid(slice_birsp_valid[3]),
    .birsp_ready(raw_birsp_ready[3]),
    .birsp_data(slice_birsp_data[3]),
    .mem_req_valid(raw_mem_req_valid[3]),
    .mem_req_ready(slice_mem_req_ready[3]),
    .mem_req_data(raw_mem_req_data[3]),
    .clear_done(raw_clear_done[3]),
    .idle(raw_idle[3]),
    .ecc_corrected(raw_ecc_corrected[3]),
    .ecc_uncorrected(raw_ecc_uncorrected[3]),
    .ecc_location(raw_ecc_location[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(raw_scan_out[3])
  );

  // Take head requests into their queues
  for (genvar head = 0; head < HEADS; head++) begin : g_head
    dir_head_ingress u_ingress (
      .clk(clk_core),
      .reset(reset),
      .shared_enable(shared_enable),
      .shared_base(shared_base),
      .shared_limit(shared_limit),
      .req_valid(head_req_valid[head]),
      .req_ready(head_req_ready[head]),
      .req_data(head_req_data[head][62:0]),
      .rwd_valid(head_rwd_valid[head]),
      .rwd_ready(head_rwd_ready[head]),
      .rwd_data(head_rwd_data[head][62:0]),
      .birsp_valid(head_birsp_valid[head]),
      .birsp_ready(head_birsp_ready[head]),
      .birsp_data(head_birsp_data[head][17:0]),
      .req_head_valid(req_head_valid[head]),
      .req_head_data(req_head_data[head]),
      .req_head_pop(req_head_pop[head]),
      .rwd_head_valid(rwd_head_valid[head]),
      .rwd_head_data(rwd_head_data[head]),
      .rwd_head_pop(rwd_head_pop[head]),
      .birsp_head_valid(birsp_head_valid[head]),
      .birsp_head_slice(birsp_head_slice[head]),
      .birsp_head_data(birsp_head_data[head]),
      .birsp_head_pop(birsp_head_pop[head])
    );

    dir_head_egress u_egress (
      .clk(clk_core),
      .reset(reset),
      .slice_life(slice_life),
      .rsp_queue_valid(egress_rsp_valid[head]),
      .rsp_queue_data(egress_rsp_data[head]),
      .rsp_queue_pop(egress_rsp_pop[head]),
      .rsp_queue_urgent(egress_rsp_urgent[head]),
      .answer_valid(egress_answer_valid[head]),
      .answer_data(egress_answer_data[head]),
      .answer_pop(egress_answer_pop[head]),
      .bisnp_queue_valid(egress_bisnp_valid[head]),
      .bisnp_queue_data(bisnp_queue_data),
      .bisnp_queue_pop(egress_bisnp_pop[head]),
      .rsp_valid(head_rsp_valid[head]),
      .rsp_ready(head_rsp_ready[head]),
      .rsp_data(head_rsp_data[head]),
      .bisnp_valid(head_bisnp_valid[head]),
      .bisnp_ready(head_bisnp_ready[head]),
      .bisnp_data(head_bisnp_data[head])
    );

    assign birsp_head_pop[head] = |{birsp_grant[3][head], birsp_grant[2][head], birsp_grant[1][head], birsp_grant[0][head]};
  end

  // Cross between head and slice order
  for (genvar head = 0; head < HEADS; head++) begin : g_cross_head
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_cross_slice
      assign req_column_valid[slice][head] = req_head_valid[head][slice];
      assign req_column_data[slice][head] = req_head_data[head][slice];
      assign rwd_column_valid[slice][head] = rwd_head_valid[head][slice];
      assign rwd_column_data[slice][head] = rwd_head_data[head][slice];
      assign req_head_pop[head][slice] = crossbar_req_pop[slice][head] || pooled_req_pop[slice][head];
      assign rwd_head_pop[head][slice] = crossbar_rwd_pop[slice][head] || pooled_rwd_pop[slice][head];
      assign birsp_column_valid[slice][head] = birsp_head_valid[head] && birsp_head_slice[head] == 2'(slice);
      assign birsp_column_data[slice][head] = birsp_head_data[head];

      assign egress_rsp_valid[head][slice] = rsp_queue_valid[slice][head];
      assign egress_rsp_data[head][slice] = rsp_queue_data[slice][head];
      assign rsp_queue_pop[slice][head] = egress_rsp_pop[head][slice];
      assign egress_rsp_urgent[head][slice] = rsp_queue_urgent[slice][head];
      assign egress_answer_valid[head][slice] = answer_valid[slice][head];
      assign egress_answer_data[head][slice] = answer_data[slice][head];
      assign answer_pop[slice][head] = egress_answer_pop[head][slice];
      assign egress_bisnp_valid[head][slice] = bisnp_queue_valid[slice] && bisnp_queue_data[slice][3:2] == 2'(head);
    end
  end

  // Serve each slice and its memory channel
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_channel
    dir_slice_link #(
      .RSP_QUEUE_DEPTH(RSP_QUEUE_DEPTH)
    ) u_link (
      .clk(clk_core),
      .reset(reset),
      .traffic_open(traffic_open),
      .slice_reset_n(slice_reset_n),
      .slice_life(slice_life),
      .req_head_valid(req_column_valid[slice]),
      .req_head_data(req_column_data[slice]),
      .req_head_pop(crossbar_req_pop[slice]),
      .rwd_head_valid(rwd_column_valid[slice]),
      .rwd_head_data(rwd_column_data[slice]),
      .rwd_head_pop(crossbar_rwd_pop[slice]),
      .birsp_head_valid(birsp_column_valid[slice]),
      .birsp_head_data(birsp_column_data[slice]),
      .birsp_head_pop(birsp_grant[slice]),
      .rsp_queue_valid(rsp_queue_valid[slice]),
      .rsp_queue_data(rsp_queue_data[slice]),
      .rsp_queue_pop(rsp_queue_pop[slice]),
      .rsp_queue_urgent(rsp_queue_urgent[slice]),
      .bisnp_queue_valid(bisnp_queue_valid[slice]),
      .bisnp_queue_data(bisnp_queue_data[slice]),
      .bisnp_queue_pop(bisnp_queue_pop[slice]),
      .slice_req_valid(slice_req_valid[slice]),
      .slice_req_ready(slice_req_ready[slice]),
      .slice_req_data(slice_req_data[slice]),
      .slice_rwd_valid(slice_rwd_valid[slice]),
      .slice_rwd_ready(slice_rwd_ready[slice]),
      .slice_rwd_data(slice_rwd_data[slice]),
      .slice_rsp_valid(slice_rsp_valid[slice]),
      .slice_rsp_ready(slice_rsp_ready[slice]),
      .slice_rsp_data(slice_rsp_data[slice]),
      .slice_bisnp_valid(slice_bisnp_valid[slice]),
      .slice_bisnp_ready(slice_bisnp_ready[slice]),
      .slice_bisnp_data(slice_bisnp_data[slice]),
      .slice_birsp_valid(slice_birsp_valid[slice]),
      .slice_birsp_ready(slice_birsp_ready[slice]),
      .slice_birsp_data(slice_birsp_data[slice])
    );

    assign bisnp_queue_pop[slice] = |{egress_bisnp_pop[3][slice], egress_bisnp_pop[2][slice], egress_bisnp_pop[1][slice], egress_bisnp_pop[0][slice]};

    dir_pooled_launch #(
      .CHANNEL(2'(slice)),
      .CREDITS(POOLED_DEPTH),
      .ANSWER_DEPTH(POOLED_ANSWER_DEPTH)
    ) u_launch (
      .clk(clk_core),
      .reset(reset),
      .req_head_valid(req_column_valid[slice]),
      .req_head_data(req_column_data[slice]),
      .req_head_pop(pooled_req_pop[slice]),
      .rwd_head_valid(rwd_column_valid[slice]),
      .rwd_head_data(rwd_column_data[slice]),
      .rwd_head_pop(pooled_rwd_pop[slice]),
      .launch_valid(launch_valid[slice]),
      .launch_data(launch_data[slice]),
      .credit_return(credit_return[slice]),
      .answer_valid(answer_valid[slice]),
      .answer_data(answer_data[slice]),
      .answer_pop(answer_pop[slice])
    );

    dir_channel_merge #(
      .POOLED_DEPTH(POOLED_DEPTH)
    ) u_merge (
      .clk(clk_core),
      .reset(reset),
      .launch_valid(launch_valid[slice]),
      .launch_data(launch_data[slice]),
      .credit_return(credit_return[slice]),
      .slice_valid(slice_mem_req_valid[slice]),
      .slice_ready(slice_mem_req_ready[slice]),
      .slice_data(slice_mem_req_data[slice]),
      .mem_valid(mem_valid[slice]),
      .mem_ready(mem_ready[slice]),
      .mem_data(mem_data[slice])
    );
  end

endmodule
