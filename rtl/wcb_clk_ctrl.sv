// ============================================================================
// wcb_clk_ctrl.sv : test clock selection and partition clock gates
// ============================================================================
module wcb_clk_ctrl (
  input  logic       clk_core,
  input  logic       clk_axi,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] part_clk_en,
  output logic       core_clk,
  output logic       axi_clk,
  output logic [3:0] part_clk
);

  // Root selection
  wcb_clock_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (core_clk)
  );

  wcb_clock_mux u_axi_mux (
    .clk0    (clk_axi),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (axi_clk)
  );

  // Partition gates
  // part_clk_en arrives already forced high in test mode.
  for (genvar p = 0; p < 4; p++) begin : g_part
    wcb_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (part_clk_en[p]),
      .test_enable (scan_en),
      .clk_out     (part_clk[p])
    );
  end

endmodule
