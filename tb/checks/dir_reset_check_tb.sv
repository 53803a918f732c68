// Four-state reset check

module dir_reset_check_tb;

  localparam int RESET_CYCLES = 4;
  localparam int TIME_LIMIT_CYCLES = 20000;
  localparam logic [11:0] ADDRESS_PWR_CTRL = 12'h010;
  localparam logic [11:0] ADDRESS_PWR_STATUS = 12'h014;

  logic [31:0] status;
  int polls;

  dir_check_harness harness (
    .scan_mode(1'b0)
  );

  // Reset for the documented minimum and wait until it has acted
  task automatic reset_and_check(string label);
    fork
      harness.reset_block(RESET_CYCLES);
      begin
        harness.wait_reset_acted();
        harness.checking = 1'b1;
        $display("reset check: %t %s, rst_n low %0d cycles has acted, checking the control outputs", $realtime,
                 label, RESET_CYCLES);
      end
    join
  endtask

  // Read PWR_STATUS until the bits of mask are set
  task automatic wait_status(logic [31:0] mask, string label);
    polls = 0;
    do begin
      harness.axi_read(ADDRESS_PWR_STATUS, status);
      polls++;
    end while ((status & mask) != mask && polls < 200);
    $display("reset check: %t PWR_STATUS = 0x%08h after %0d reads (%s)", $realtime, status, polls, label);
    if ((status & mask) != mask)
      $error("reset check: %s did not happen", label);
  endtask

  // Fail a run that hangs
  initial begin
    #(TIME_LIMIT_CYCLES * 1ns);
    $error("reset check: no verdict after %0d cycles", TIME_LIMIT_CYCLES);
    $display("CHECK FAIL");
    $finish;
  end

  initial begin
    harness.controls_only = 1'b1;
    $display("reset check: full block with real slices, inputs idle");

    // Power-on reset, slices off
    reset_and_check("power-on reset");
    harness.cycles(200);

    // Power the slices up through the documented sequence
    $display("reset check: %t powering the slices up", $realtime);
    harness.axi_write(ADDRESS_PWR_CTRL, 32'h3);
    harness.pwr_dir_good = 1'b1;
    wait_status(32'h0000_00f0, "every slice cleared");
    harness.axi_write(ADDRESS_PWR_CTRL, 32'h1);
    wait_status(32'h0000_0008, "traffic clamps open");
    harness.cycles(100);

    // Reset the whole block again with the slices on
    harness.checking = 1'b0;
    reset_and_check("reset with the slices on");
    harness.cycles(300);

    harness.checking = 1'b0;
    $display("reset check: %0d cycles checked, %0d with an unknown control output", harness.checked_cycles,
             harness.unknown_cycles);
    if (harness.checked_cycles < 500 || harness.unknown_cycles != 0) begin
      $error("reset check: a control output was unknown after reset had acted");
      $display("CHECK FAIL");
    end else begin
      $display("CHECK PASS");
    end
    $finish;
  end

endmodule
