// SEC-DED (64,57) decoder

module dir_secded_decode (
  input logic [63:0] word,
  output logic [56:0] data,
  output logic [56:0] flip,
  output logic corrected,
  output logic uncorrected
);

  // Data columns of the Hsiao matrix, as in the encoder
  function automatic logic [56:0][6:0] columns();
    logic [56:0][6:0] codes;
    int column;
    int weight;
    codes = '0;
    column = 0;
    for (int code = 0; code < 128; code++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 7; bit_index++)
        weight += (code >> bit_index) & 1;
      if (weight == 3 || weight == 5 || weight == 7) begin
        codes[column] = 7'(code);
        column++;
      end
    end
    return codes;
  endfunction

  localparam logic [56:0][6:0] COLUMNS = columns();

  logic [6:0] expected;
  logic [6:0] syndrome;

  dir_secded_encode u_encode (
    .data(word[56:0]),
    .check(expected)
  );

  // Compare the stored check bits
  assign syndrome = expected ^ word[63:57];

  // Flip the data bit whose column equals the syndrome
  always_comb begin
    for (int column = 0; column < 57; column++)
      flip[column] = syndrome == COLUMNS[column];
  end

  assign data = word[56:0] ^ flip;

  // Odd syndrome weight is a single error, even and nonzero a double error
  assign corrected = ^syndrome;
  assign uncorrected = (syndrome != 7'd0) && !(^syndrome);

endmodule
