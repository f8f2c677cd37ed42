// ============================================================================
// wcb_rst_sync.sv : reset synchronizer with test bypass
// ============================================================================
module wcb_rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Assertion and release are both synchronized, so no raw edge of the
  // reset pin reaches a synchronous reset input in functional mode.
  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first  <= rst_in_n;
    sync_second <= sync_first;
  end

  // Test bypass from kit cells, because a mapped mux keeps a redundant
  // term that joins the raw pin to the reset tree in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (sync_second),
    .A2 (test_mode_n),
    .B1 (rst_in_n),
    .B2 (test_mode),
    .Y  (rst_out_n)
  );

endmodule
