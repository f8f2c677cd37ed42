// ============================================================================
// wcb_mask_port.sv : byte-valid and byte-poison files of a lane pair
// ============================================================================
module wcb_mask_port
  import wcb_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Lane a
  input  logic               a_mrd_en,
  input  logic [1:0]         a_mrd_sector,
  input  logic [ENTRY_W-1:0] a_mrd_addr,
  output logic [BYTES-1:0]   a_mrd_valid,
  output logic [BYTES-1:0]   a_mrd_poison,
  input  logic               a_mwr_en,
  input  logic [1:0]         a_mwr_sector,
  input  logic [ENTRY_W-1:0] a_mwr_addr,
  input  logic [BYTES-1:0]   a_mwr_valid,
  input  logic [BYTES-1:0]   a_mwr_poison,

  // Lane b
  input  logic               b_mrd_en,
  input  logic [1:0]         b_mrd_sector,
  input  logic [ENTRY_W-1:0] b_mrd_addr,
  output logic [BYTES-1:0]   b_mrd_valid,
  output logic [BYTES-1:0]   b_mrd_poison,
  input  logic               b_mwr_en,
  input  logic [1:0]         b_mwr_sector,
  input  logic [ENTRY_W-1:0] b_mwr_addr,
  input  logic [BYTES-1:0]   b_mwr_valid,
  input  logic [BYTES-1:0]   b_mwr_poison,

  // Memory self-test
  input  logic               bist_en,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [ENTRY_W-1:0] bist_addr,
  input  logic               bist_bit,
  input  logic               bist_cmp,
  input  logic               bist_exp,
  output logic               bist_fail
);

  localparam logic PAIR_BIT = 1'(PAIR);

  // --------------------------------------------------------------------------
  // Port sharing
  // --------------------------------------------------------------------------

  // The lanes of a pair read and write in opposite cycles, so each port
  // takes whichever lane is enabled.
  logic               ren;
  logic [ENTRY_W-1:0] raddr;
  logic               wen;
  logic [ENTRY_W-1:0] waddr;
  logic               write_field;
  logic [2*BYTES-1:0] wmask;
  logic [2*BYTES-1:0] wdata_valid;
  logic [2*BYTES-1:0] wdata_poison;

  assign ren   = a_mrd_en || b_mrd_en;
  assign raddr = a_mrd_en ? a_mrd_addr : b_mrd_addr;

  assign wen          = a_mwr_en || b_mwr_en;
  assign waddr        = a_mwr_en ? a_mwr_addr : b_mwr_addr;
  assign write_field  = a_mwr_en ? a_mwr_sector[0] : b_mwr_sector[0];
  assign wmask        = write_field ? {{BYTES{1'b1}}, {BYTES{1'b0}}} : {{BYTES{1'b0}}, {BYTES{1'b1}}};
  assign wdata_valid  = a_mwr_en ? {a_mwr_valid, a_mwr_valid} : {b_mwr_valid, b_mwr_valid};
  assign wdata_poison = a_mwr_en ? {a_mwr_poison, a_mwr_poison} : {b_mwr_poison, b_mwr_poison};

  // --------------------------------------------------------------------------
  // Register files
  // --------------------------------------------------------------------------

  logic [2*BYTES-1:0] valid_word;
  logic [2*BYTES-1:0] poison_word;
  logic               bist_wen;
  logic               bist_ren;
  logic [2*BYTES-1:0] bist_word;

  assign bist_wen  = bist_ce && bist_we;
  assign bist_ren  = bist_ce && !bist_we;
  assign bist_word = {(2 * BYTES){bist_bit}};

  wcb_rf_64x64 u_valid (
    .clk        (clk),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata_valid),
    .wmask      (wmask),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (valid_word),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_word),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_addr)
  );

  wcb_rf_64x64 u_poison (
    .clk        (clk),
    .wen        (wen),
    .waddr      (waddr),
    .wdata      (wdata_poison),
    .wmask      (wmask),
    .ren        (ren),
    .raddr      (raddr),
    .rdata      (poison_word),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_addr),
    .bist_wdata (bist_word),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_addr)
  );

  // --------------------------------------------------------------------------
  // Read field select
  // --------------------------------------------------------------------------

  logic a_field;
  logic b_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_field <= 1'b0;
      b_field <= 1'b0;
    end else begin
      if (a_mrd_en) begin
        a_field <= a_mrd_sector[0];
      end
      if (b_mrd_en) begin
        b_field <= b_mrd_sector[0];
      end
    end
  end

  assign a_mrd_valid  = a_field ? valid_word[BYTES +: BYTES]  : valid_word[0 +: BYTES];
  assign a_mrd_poison = a_field ? poison_word[BYTES +: BYTES] : poison_word[0 +: BYTES];
  assign b_mrd_valid  = b_field ? valid_word[BYTES +: BYTES]  : valid_word[0 +: BYTES];
  assign b_mrd_poison = b_field ? poison_word[BYTES +: BYTES] : poison_word[0 +: BYTES];

  // --------------------------------------------------------------------------
  // Self-test compare
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_cmp && ((|(valid_word ^ {(2 * BYTES){bist_exp}}))
                             || (|(poison_word ^ {(2 * BYTES){bist_exp}})));
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks start once the reset has been low for eight cycles, because
  // a random or all-ones start state holds no meaning before it has acted.
  // A state shifted in under test_mode holds none either, so the checks stop
  // there and start again after the next such reset.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode !== 1'b0) begin
      reset_history <= '0;
      reset_seen    <= 1'b0;
    end else begin
      reset_history <= {reset_history[6:0], ~rst_n};
      if (&reset_history) begin
        reset_seen <= 1'b1;
      end
    end
  end

  one_reader: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(a_mrd_en && b_mrd_en));

  one_writer: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(a_mwr_en && b_mwr_en));

  pair_sectors: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (!a_mrd_en || a_mrd_sector[1] == PAIR_BIT) && (!b_mrd_en || b_mrd_sector[1] == PAIR_BIT)
    && (!a_mwr_en || a_mwr_sector[1] == PAIR_BIT) && (!b_mwr_en || b_mwr_sector[1] == PAIR_BIT));

endmodule
