// ============================================================================
// wcb_secded_dec.sv : (137,128) Hsiao syndrome and single-bit correction
// ============================================================================
module wcb_secded_dec
  import wcb_pkg::*;
(
  input  logic [127:0]       data,
  input  logic [CHECK_W-1:0] check,
  output logic [127:0]       data_out,
  output logic               correctable,
  output logic               uncorrectable
);

  // Check matrix rows, as in the encoder
  localparam logic [127:0] ROW [CHECK_W] = '{
    128'hacd5ab356ab00000000000000fffffff,
    128'hb356acd5aad000000001fffff000007f,
    128'hcd5ab356ab500000fffe0003f0001f81,
    128'h35aacd5aad5003ff003e007c1003e082,
    128'hd66b356ad550fc0f03c20784203c2104,
    128'h59ad55ab35671c711c44388841c44208,
    128'h66d4d6acd5ab65926488c91086488410,
    128'h9ab35ab356adaaa4a91152210a910820,
    128'h6b2d6acd5aaed348d221a4420d221040
  };

  // Columns of the same matrix
  function automatic logic [127:0][CHECK_W-1:0] column_table();
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      for (int row = 0; row < CHECK_W; row++) begin
        column_table[bit_index][row] = ROW[row][bit_index];
      end
    end
  endfunction

  localparam logic [127:0][CHECK_W-1:0] COLUMN = column_table();

  logic [CHECK_W-1:0] syndrome;
  logic [127:0]       data_flip;
  logic [CHECK_W-1:0] check_flip;

  // Syndrome
  always_comb begin
    for (int row = 0; row < CHECK_W; row++) begin
      syndrome[row] = ^(data & ROW[row]) ^ check[row];
    end
  end

  // Column match
  always_comb begin
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      data_flip[bit_index] = (syndrome == COLUMN[bit_index]);
    end
    for (int row = 0; row < CHECK_W; row++) begin
      check_flip[row] = (syndrome == CHECK_W'(1 << row));
    end
  end

  // Correction and flags
  assign data_out      = data ^ data_flip;
  assign correctable   = (|data_flip) | (|check_flip);
  assign uncorrectable = (|syndrome) & ~correctable;

endmodule
