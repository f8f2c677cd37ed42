// ============================================================================
// wcb_rst_ctrl.sv : core and AXI reset synchronizers
// ============================================================================
module wcb_rst_ctrl (
  input  logic core_clk,
  input  logic axi_clk,
  input  logic rst_core_n,
  input  logic axil_aresetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic axi_rst_n
);

  wcb_rst_sync u_core_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  wcb_rst_sync u_axi_sync (
    .clk       (axi_clk),
    .rst_in_n  (axil_aresetn),
    .test_mode (test_mode),
    .rst_out_n (axi_rst_n)
  );

endmodule
