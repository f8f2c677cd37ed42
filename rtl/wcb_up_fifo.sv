// ============================================================================
// wcb_up_fifo.sv : upward beat FIFO with empty bypass
// ============================================================================
module wcb_up_fifo
  import wcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Beat in
  input  logic               in_valid,
  input  logic [FIFO_W-1:0]  in_word,

  // Head, taken by the upward port
  output logic               head_valid,
  output logic [FIFO_W-1:0]  head_word,
  input  logic               pop,

  // Level
  output logic [6:0]         count,
  output logic [6:0]         level,
  output logic               empty,

  // Self-test, broadcast to the six register files
  input  logic               bist_en,
  input  logic               bist_wen,
  input  logic [5:0]         bist_waddr,
  input  logic [63:0]        bist_wdata,
  input  logic               bist_ren,
  input  logic [5:0]         bist_raddr,
  output logic [FIFO_W-1:0]  bist_rdata
);

  localparam int BANKS = FIFO_W / 64;

  logic [6:0]        write_ptr;
  logic [6:0]        read_ptr;
  logic              stage_valid;
  logic [FIFO_W-1:0] read_word;
  logic              bypass;
  logic              write;
  logic              read;

  // ==========================================================================
  // Control
  // ==========================================================================
  // With nothing stored, the incoming beat is the head. It is written only
  // when the port does not take it in the same cycle.
  assign count      = write_ptr - read_ptr;
  assign bypass     = (count == 7'd0) & ~stage_valid;
  assign head_valid = stage_valid | (bypass & in_valid);
  assign head_word  = stage_valid ? read_word : in_word;
  assign write      = in_valid & ~(bypass & pop);
  assign read       = (count != 7'd0) & (~stage_valid | pop);
  assign empty      = bypass;
  assign level      = count + {6'd0, stage_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= 7'd0;
      read_ptr    <= 7'd0;
      stage_valid <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 7'd1;
      end
      stage_valid <= read | (stage_valid & ~pop);
    end
  end

  // ==========================================================================
  // Register files
  // ==========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wcb_rf_64x64 u_rf (
      .clk        (clk),
      .wen        (write),
      .waddr      (write_ptr[5:0]),
      .wdata      (in_word[64*b +: 64]),
      .wmask      ({64{1'b1}}),
      .ren        (read),
      .raddr      (read_ptr[5:0]),
      .rdata      (read_word[64*b +: 64]),
      .bist_en    (bist_en),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr)
    );
  end

  assign bist_rdata = read_word;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Checks start once the reset has been low for eight cycles, because
  // a random or all-ones start state holds no meaning before it has acted.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], ~rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(write && count == 7'd64));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(pop && !head_valid));

endmodule
