// ============================================================================
// fakeram7_64x256.sv : behavioural model of the 64x256 data macro
// ============================================================================
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];

  // A write whose data equals the armed pattern is stored with the mask
  // applied, once, so tests can plant errors on RTL and netlists alike.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      if (wcb_tb_mem_pkg::flip_armed && wd_in == wcb_tb_mem_pkg::flip_match) begin
        mem[addr_in] <= wd_in ^ wcb_tb_mem_pkg::flip_mask;
        wcb_tb_mem_pkg::flip_armed = 1'b0;
        wcb_tb_mem_pkg::flip_count = wcb_tb_mem_pkg::flip_count + 1;
      end else begin
        mem[addr_in] <= wd_in;
      end
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
