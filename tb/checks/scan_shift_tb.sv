// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 32768;
  localparam int MARGIN = 64;

  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
`ifdef SCAN_TOP
  logic pwr_dir_en;
`endif

  int length [CHAINS];
  bit parity [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int unsigned pattern_state [CHAINS];

  // Run both clocks at the scan period, rising together
  always #5 clk_core = ~clk_core;
  always #5 clk_cfg = ~clk_cfg;

`ifdef SCAN_TOP
  dir_top dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pwr_dir_en(pwr_dir_en),
    .pwr_dir_good(1'b1),
    .head0_req_valid(1'b0), .head0_req_data(64'd0), .head0_rwd_valid(1'b0), .head0_rwd_data(64'd0),
    .head0_rsp_ready(1'b0), .head0_bisnp_ready(1'b0), .head0_birsp_valid(1'b0), .head0_birsp_data(32'd0),
    .head1_req_valid(1'b0), .head1_req_data(64'd0), .head1_rwd_valid(1'b0), .head1_rwd_data(64'd0),
    .head1_rsp_ready(1'b0), .head1_bisnp_ready(1'b0), .head1_birsp_valid(1'b0), .head1_birsp_data(32'd0),
    .head2_req_valid(1'b0), .head2_req_data(64'd0), .head2_rwd_valid(1'b0), .head2_rwd_data(64'd0),
    .head2_rsp_ready(1'b0), .head2_bisnp_ready(1'b0), .head2_birsp_valid(1'b0), .head2_birsp_data(32'd0),
    .head3_req_valid(1'b0), .head3_req_data(64'd0), .head3_rwd_valid(1'b0), .head3_rwd_data(64'd0),
    .head3_rsp_ready(1'b0), .head3_bisnp_ready(1'b0), .head3_birsp_valid(1'b0), .head3_birsp_data(32'd0),
    .mem0_req_ready(1'b0), .mem1_req_ready(1'b0), .mem2_req_ready(1'b0), .mem3_req_ready(1'b0),
    .axi_awvalid(1'b0), .axi_awaddr(12'd0), .axi_wvalid(1'b0), .axi_wdata(32'd0), .axi_wstrb(4'd0),
    .axi_bready(1'b0), .axi_arvalid(1'b0), .axi_araddr(12'd0), .axi_rready(1'b0)
  );
`else
  dir_slice dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .slice_id(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_data(63'd0),
    .rwd_valid(1'b0),
    .rwd_data(63'd0),
    .rsp_ready(1'b0),
    .bisnp_ready(1'b0),
    .birsp_valid(1'b0),
    .birsp_data(9'd0),
    .mem_req_ready(1'b0)
  );
`endif

  // Give each chain its own pseudo-random sequence
  function automatic bit next_bit(int chain);
    int unsigned state = pattern_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[chain] = state;
    return state[0];
  endfunction

  // Find the delay and polarity at which a chain's output follows its input
  function automatic string observed_delay(int chain, int cycles);
    for (int delay = 1; delay < cycles - MARGIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return $sformatf("output follows input after %0d cycles, %s", delay,
                           polarity ? "inverted" : "not inverted");
        end
      end
    end
    return "output follows the input at no delay or polarity";
  endfunction

  initial begin
    string chain_file;
    int file;
    int index;
    int chain_length;
    int chain_parity;
    int longest;
    int cycles;
    int failures;
    int pwr_low_cycles;

    longest = 0;
    failures = 0;
    pwr_low_cycles = 0;

    // Read each chain's length and polarity as traced in the netlist
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan shift: no +chains= file given");
      $display("SCAN FAIL");
      $fatal(1);
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan shift: cannot open %s", chain_file);
      $display("SCAN FAIL");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_parity) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        parity[index] = chain_parity[0];
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("scan shift: chain %0d has no traced length", chain);
        failures++;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      pattern_state[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    // Fill every chain with the pattern and flush it out again
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Sample the outputs after each rising edge, then apply the next input bits
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
`ifdef SCAN_TOP
      if (pwr_dir_en !== 1'b1) begin
        pwr_low_cycles++;
      end
`endif
      if (cycle % 2000 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Compare each output with its input, delayed by the chain's length and inverted by its parity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      if (length[chain] < 1) begin
        continue;
      end
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - length[chain]] ^ parity[chain])) begin
          mismatches++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (mismatches == 0) begin
        $display("scan shift: chain %0d length %0d %s: %0d bits through, PASS", chain, length[chain],
                 parity[chain] ? "inverting" : "non-inverting", cycles - length[chain]);
      end else begin
        $display("scan shift: chain %0d length %0d %s: %0d of %0d bits wrong from cycle %0d, FAIL (%s)",
                 chain, length[chain], parity[chain] ? "inverting" : "non-inverting", mismatches,
                 cycles - length[chain], first, observed_delay(chain, cycles));
        failures++;
      end
    end

`ifdef SCAN_TOP
    // Hold the regulator enable high throughout the shift
    if (pwr_low_cycles != 0) begin
      $display("scan shift: pwr_dir_en low in %0d of %0d cycles, FAIL", pwr_low_cycles, cycles);
      failures++;
    end else begin
      $display("scan shift: pwr_dir_en high in every cycle");
    end
`endif

    if (failures != 0) begin
      $display("SCAN FAIL");
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
