// ============================================================================
// fakeram7_64x21.sv : behavioural model of the 64x21 check macro
// ============================================================================
module fakeram7_64x21 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [20:0] wd_in,
  output logic [20:0] rd_out
);

  logic [20:0] mem [64];

  // The next write after arming is stored with the mask applied, once. The
  // testbench cannot name the check word, so no pattern is matched.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      if (wcb_tb_mem_pkg::check_flip_armed) begin
        mem[addr_in] <= wd_in ^ wcb_tb_mem_pkg::check_flip_mask;
        wcb_tb_mem_pkg::check_flip_armed = 1'b0;
        wcb_tb_mem_pkg::check_flip_count = wcb_tb_mem_pkg::check_flip_count + 1;
      end else begin
        mem[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
