// ============================================================================
// wcb_secded_enc.sv : (137,128) Hsiao check-bit encoder
// ============================================================================
module wcb_secded_enc
  import wcb_pkg::*;
(
  input  logic [127:0]       data,
  output logic [CHECK_W-1:0] check
);

  // Check matrix rows
  // Columns are the 84 weight-3 and 44 weight-5 words of nine bits, picked so
  // that every row has 52 or 53 ones. The decoder holds the same rows.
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

  always_comb begin
    for (int row = 0; row < CHECK_W; row++) begin
      check[row] = ^(data & ROW[row]);
    end
  end

endmodule
