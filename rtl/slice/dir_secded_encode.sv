// SEC-DED (64,57) encoder

module dir_secded_encode (
  input logic [56:0] data,
  output logic [6:0] check
);

  // Data columns of the Hsiao matrix: every 7-bit code of weight 3, 5 or 7, in rising order
  function automatic logic [6:0][56:0] row_masks();
    logic [6:0][56:0] rows;
    int column;
    int weight;
    rows = '0;
    column = 0;
    for (int code = 0; code < 128; code++) begin
      weight = 0;
      for (int bit_index = 0; bit_index < 7; bit_index++)
        weight += (code >> bit_index) & 1;
      if (weight == 3 || weight == 5 || weight == 7) begin
        for (int row = 0; row < 7; row++)
          rows[row][column] = ((code >> row) & 1) == 1;
        column++;
      end
    end
    return rows;
  endfunction

  localparam logic [6:0][56:0] ROWS = row_masks();

  // Form each check bit from its row
  always_comb begin
    for (int row = 0; row < 7; row++)
      check[row] = ^(data & ROWS[row]);
  end

endmodule
