// Four-state clamp simulation

module dir_clamp_check_tb;

  import dir_pkg::*;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_SHARED_BASE = 12'h008;
  localparam logic [11:0] ADDRESS_SHARED_LIMIT = 12'h00c;
  localparam logic [11:0] ADDRESS_PWR_CTRL = 12'h010;
  localparam logic [11:0] ADDRESS_PWR_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h018;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h01c;
  localparam logic [11:0] ADDRESS_ECC_COUNT = 12'h030;

  logic scan_mode;
  logic [31:0] value;

  dir_check_harness harness (
    .scan_mode(scan_mode)
  );

  // Read every register, which also puts the registers on the read data outputs
  task automatic read_registers(string label);
    for (int address = 0; address < 'h44; address += 4) begin
      harness.axi_read(12'(address), value);
      if (address == ADDRESS_PWR_STATUS)
        $display("clamp check: %s PWR_STATUS = 0x%08h", label, value);
    end
  endtask

  // Let traffic run while the check watches
  task automatic traffic_phase(string label, int cycles);
    $display("clamp check: %s, %0d cycles of traffic", label, cycles);
    harness.traffic_on = 1'b1;
    fork
      harness.cycles(cycles);
      read_registers(label);
    join
  endtask

  initial begin
    if (!$value$plusargs("scan_mode=%d", scan_mode))
      scan_mode = 1'b0;
    $display("clamp check: slices drive every output unknown, scan_mode %0d", scan_mode);

    // Reset with PWR_CTRL at its reset value, so every clamp is closed
    fork
      harness.reset_block(4);
      begin
        harness.wait_reset_acted();
        harness.checking = 1'b1;
        $display("clamp check: %t reset has acted, checking every output in every cycle", $realtime);
      end
    join
    harness.cycles(4);

    // Share half the address space and enable every interrupt
    harness.axi_write(ADDRESS_CTRL, 32'h1);
    harness.axi_write(ADDRESS_SHARED_BASE, 32'h0);
    harness.axi_write(ADDRESS_SHARED_LIMIT, 32'h7fff_ffff);
    harness.axi_write(ADDRESS_IRQ_ENABLE, 32'h1f);
    traffic_phase("after reset, rail off", 600);

    // Lose power-good while the controller holds the slice reset
    harness.axi_write(ADDRESS_PWR_CTRL, 32'h3);
    harness.pwr_dir_good = 1'b1;
    harness.cycles(10);
    $display("clamp check: %t slice reset held %b, status clamps open %b", $realtime, !harness.u_top.slice_reset_n,
             harness.u_top.status_clamp_open);
    harness.pwr_dir_good = 1'b0;
    $display("clamp check: %t power-good lost during the slice reset hold", $realtime);
    traffic_phase("after power-good loss in hold", 300);

    // Lose power-good once the status clamps have opened for the clear
    harness.axi_write(ADDRESS_IRQ_ENABLE, 32'h0);
    harness.pwr_dir_good = 1'b1;
    harness.cycles(60);
    $display("clamp check: %t status clamps open %b, traffic clamps open %b; status registers take unknown values",
             $realtime, harness.u_top.status_clamp_open, harness.u_top.traffic_clamp_open);
    harness.pwr_dir_good = 1'b0;
    harness.cycles(4);
    $display("clamp check: %t power-good lost during the clear, clearing the status the clear left", $realtime);

    // Clear what the open status clamps let in, as software does after a power failure
    harness.axi_write(ADDRESS_IRQ_STATUS, 32'h1f);
    for (int slice = 0; slice < SLICES; slice++)
      harness.axi_write(ADDRESS_ECC_COUNT + 12'(4 * slice), 32'h0);
    harness.axi_write(ADDRESS_IRQ_ENABLE, 32'h1f);
    traffic_phase("after power-good loss in clear", 600);

    harness.traffic_on = 1'b0;
    harness.cycles(20);
    harness.checking = 1'b0;
    $display("clamp check: %0d responses and %0d memory commands seen at the ports", harness.responses,
             harness.commands);
    $display("clamp check: %0d cycles checked, %0d with an unknown output", harness.checked_cycles,
             harness.unknown_cycles);
    if (harness.checked_cycles < 1000 || harness.unknown_cycles != 0) begin
      $error("clamp check: an output of the block was unknown with every clamp closed");
      $display("CHECK FAIL");
    end else begin
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule
