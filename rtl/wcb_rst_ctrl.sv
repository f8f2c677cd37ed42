// ============================================================================
// wcb_rst_ctrl.sv : core, AXI and crossbar port reset synchronizers
// ============================================================================
module wcb_rst_ctrl (
  input  logic       core_clk,
  input  logic       axi_clk,
  input  logic       rst_core_n,
  input  logic       axil_aresetn,
  input  logic       test_mode,
  input  logic [3:0] part_rst_in_n,
  output logic       core_rst_n,
  output logic       axi_rst_n,
  output logic [3:0] port_rst_n,
  output logic [3:0] part_rst_out_n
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

  // Each crossbar port has its own synchronizer beside the port, so the ready
  // clamp closes in the same cycle as the core reset takes effect without a
  // wire across the die from the west column.
  for (genvar p = 0; p < 4; p++) begin : g_port
    wcb_rst_sync u_port_sync (
      .clk       (core_clk),
      .rst_in_n  (rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (port_rst_n[p])
    );
  end

  // Partition resets follow the test reset alone in test mode. The selection
  // is built from kit cells, because a mapped mux keeps a redundant term that
  // would time the core reset tree into every partition in functional mode.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  for (genvar p = 0; p < 4; p++) begin : g_part
    AO22x2_ASAP7_75t_R u_part_select (
      .A1 (part_rst_in_n[p]),
      .A2 (test_mode_n),
      .B1 (core_rst_n),
      .B2 (test_mode),
      .Y  (part_rst_out_n[p])
    );
  end

endmodule
