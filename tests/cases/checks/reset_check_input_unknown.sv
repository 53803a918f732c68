// Reset check with head 0's request valid left unknown

module dir_reset_check_input_unknown;

  dir_reset_check_tb bench ();

  initial force bench.harness.req_valid = 4'b000x;

endmodule
