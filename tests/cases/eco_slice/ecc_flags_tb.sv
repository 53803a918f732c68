// Directed test of the slice ECO trial: ECC flags of a lookup with both error kinds

module ecc_flags_tb;
  import dir_pkg::*;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  slice_req_t request;
  logic rsp_valid;
  logic [19:0] rsp_data;
  logic bisnp_valid;
  logic [53:0] bisnp_data;
  logic birsp_ready;
  logic mem_req_valid;
  logic [63:0] mem_req_data;
  logic clear_done;
  logic idle;
  logic ecc_corrected;
  logic ecc_uncorrected;
  logic [10:0] ecc_location;
  logic rwd_ready;
  logic [3:0] scan_out;
  int uncorrected_seen = 0;
  int both_seen = 0;

  dir_slice u_slice (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .slice_id(2'd1),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(request),
    .rwd_valid(1'b0),
    .rwd_ready(rwd_ready),
    .rwd_data('0),
    .rsp_valid(rsp_valid),
    .rsp_ready(1'b1),
    .rsp_data(rsp_data),
    .bisnp_valid(bisnp_valid),
    .bisnp_ready(1'b1),
    .bisnp_data(bisnp_data),
    .birsp_valid(1'b0),
    .birsp_ready(birsp_ready),
    .birsp_data('0),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(1'b1),
    .mem_req_data(mem_req_data),
    .clear_done(clear_done),
    .idle(idle),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected),
    .ecc_location(ecc_location),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #500 clk_core = !clk_core;

  // Count the flags of each lookup
  always @(posedge clk_core) begin
    if (ecc_uncorrected)
      uncorrected_seen++;
    if (ecc_uncorrected && ecc_corrected)
      both_seen++;
  end

  // Flip stored bits of one macro word at the next edge
  task automatic inject(input int bank, input int way, input int set, input logic [63:0] mask);
    dir_mem_fault_pkg::target = $sformatf("g_bank[%0d].u_bank.g_way[%0d].u_way.u_macro", bank, way);
    dir_mem_fault_pkg::address = set;
    dir_mem_fault_pkg::flip_mask = mask;
    dir_mem_fault_pkg::armed = 1'b1;
    @(posedge clk_core);
    #1;
    if (dir_mem_fault_pkg::armed) begin
      $display("FAIL: no macro matched %s", dir_mem_fault_pkg::target);
      $fatal(1);
    end
  endtask

  initial begin
    // Reset the slice and wait for its directory clear
    request = '0;
    repeat (20) @(posedge clk_core);
    rst_n = 1'b1;
    $display("ecc_flags: reset released, waiting for the directory clear");
    for (int cycle = 0; cycle < 400 && !clear_done; cycle++)
      @(posedge clk_core);
    if (!clear_done) begin
      $display("FAIL: clear_done did not rise");
      $fatal(1);
    end

    // One correctable error in way 0 and one uncorrectable error in way 1 of every set
    $display("ecc_flags: one flipped bit in way 0 and two in way 1 of every set");
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int set = 0; set < SETS; set++) begin
        inject(bank, 0, set, 64'd1 << 5);
        inject(bank, 1, set, (64'd1 << 9) | (64'd1 << 40));
      end
    end

    // One read request, which reads both words in its set
    $display("ecc_flags: one MemRdS");
    request.line = 43'h123_4567_89a;
    request.tag = 12'h2a;
    request.host = 4'd3;
    request.opcode = OP_MEMRDS;
    req_valid = 1'b1;
    do @(posedge clk_core); while (!req_ready);
    #1;
    req_valid = 1'b0;
    repeat (40) @(posedge clk_core);

    // A lookup that meets both errors reports only the uncorrected one
    $display("ecc_flags: ecc_uncorrected in %0d cycles, together with ecc_corrected in %0d", uncorrected_seen, both_seen);
    if (uncorrected_seen == 0) begin
      $display("FAIL: the lookup reported no uncorrected error");
      $fatal(1);
    end
    if (both_seen != 0) begin
      $display("FAIL: ecc_corrected rose with ecc_uncorrected");
      $fatal(1);
    end
    $display("PASS: the lookup reported only the uncorrected error");
    $finish;
  end

endmodule
