// ============================================================================
// wcb_rf_64x64.sv : two-port register file with self-test mux
// ============================================================================
module wcb_rf_64x64 (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr
);

  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  // Self-test writes every bit
  assign macro_wen   = bist_en ? bist_wen   : wen;
  assign macro_waddr = bist_en ? bist_waddr : waddr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;
  assign macro_wmask = bist_en ? '1         : wmask;
  assign macro_ren   = bist_en ? bist_ren   : ren;
  assign macro_raddr = bist_en ? bist_raddr : raddr;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .waddr_in  (macro_waddr),
    .raddr_in  (macro_raddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rdata_out (rdata)
  );

endmodule
