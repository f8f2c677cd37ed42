// ============================================================================
// reset_x_tb.sv : no unknown control output after reset from X
// ============================================================================
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wcb_pkg::*;

  `include "top_instance.svh"

  // Both resets are held for 8 clk_axi cycles, the shortest reset the block
  // accepts. A reset output must settle within 4 cycles of its domain's
  // clock, which is 8 clk_core cycles for the AXI side.
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE       = 8;
  localparam int RUN_CYCLES   = 300;

  int    errors = 0;
  string first_seen [string];

  // The design's assertions are disabled by a low reset, and an unknown one
  // does not disable them, so they wait until the synchronized reset is low.
  initial begin
    $assertoff(0, dut);
    repeat (SETTLE) @(posedge clk_core);
    $asserton(0, dut);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n   = 1'b1;
    axil_aresetn = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  initial begin
    string unknown;
    repeat (SETTLE) @(posedge clk_core);
    repeat (RESET_CYCLES - SETTLE + RUN_CYCLES) begin
      @(negedge clk_core);
      unknown = unknown_controls();
      if (unknown != "") begin
        errors++;
        if (errors <= 5) begin
          $display("UNKNOWN at cycle %0d (resets %s):%s", cycle,
                   rst_core_n ? "released" : "asserted", unknown);
        end
      end
    end

    // The block must have woken, or a design held in reset would pass.
    if (pm_awake !== 1'b1 || xb_ready !== 4'hf || axil_awready === 1'bx) begin
      errors++;
      $display("NOT AWAKE after %0d cycles: pm_awake %b, xb_ready %b", RUN_CYCLES, pm_awake, xb_ready);
    end
    if ($isunknown({up_addr, up_data, up_mask, up_poison, axil_rdata, axil_bresp, axil_rresp})) begin
      $display("NOTE payload outputs hold unknown bits after reset");
    end

    if (errors != 0) begin
      $error("RESET X FAIL: %0d cycles with an unknown control output", errors);
    end else begin
      $display("RESET X PASS: every control output known from cycle %0d to %0d", SETTLE, cycle);
    end
    $finish;
  end

endmodule
