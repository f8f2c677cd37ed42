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

  assign rst_out_n = test_mode ? rst_in_n : sync_second;

endmodule
