// ============================================================================
// fakeregfile_64x64.sv : behavioural model of the two-port 64x64 file
// ============================================================================
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];

  // Write port, per-bit mask. A write of every bit whose data equals the
  // armed pattern is stored with the flip mask applied, once.
  always @(posedge wclk) begin
    if (wen_in) begin
      if (wcb_tb_mem_pkg::rf_flip_armed && wmask_in == '1 && wdata_in == wcb_tb_mem_pkg::rf_flip_match) begin
        mem[waddr_in] <= wdata_in ^ wcb_tb_mem_pkg::rf_flip_mask;
        wcb_tb_mem_pkg::rf_flip_armed = 1'b0;
        wcb_tb_mem_pkg::rf_flip_count = wcb_tb_mem_pkg::rf_flip_count + 1;
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end
  end

  // Read port, old word on a same-edge write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
