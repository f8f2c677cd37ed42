// ============================================================================
// wcb_lane.sv : merge lane with SEC-DED read-modify-write
// ============================================================================
module wcb_lane
  import wcb_pkg::*;
#(
  parameter int LANE  = 0,
  parameter int NSEC  = 1,
  parameter int DEPTH = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               phase,

  // Ops from the partition
  input  logic               op_valid,
  output logic               op_ready,
  input  logic               op_flush,
  input  logic               op_first,
  input  logic [1:0]         op_sector,
  input  logic [ENTRY_W-1:0] op_entry,
  input  logic [DATA_W-1:0]  op_data,
  input  logic [BYTES-1:0]   op_be,
  input  logic [BYTES-1:0]   op_poison,

  // Merge written
  output logic               done_valid,
  output logic [1:0]         done_sector,
  output logic [ENTRY_W-1:0] done_entry,

  // Sector became all valid
  output logic               full_valid,
  output logic [1:0]         full_sector,
  output logic [ENTRY_W-1:0] full_entry,

  // Flush read result
  output logic               fr_valid,
  output logic [1:0]         fr_sector,
  output logic [ENTRY_W-1:0] fr_entry,
  output logic [DATA_W-1:0]  fr_data,
  output logic [BYTES-1:0]   fr_mask,
  output logic [BYTES-1:0]   fr_poison,

  // Error events
  output logic [SECTORS-1:0] ev_corr,
  output logic [SECTORS-1:0] ev_uncorr,

  // Mask register files
  output logic               mrd_en,
  output logic [1:0]         mrd_sector,
  output logic [ENTRY_W-1:0] mrd_addr,
  input  logic [BYTES-1:0]   mrd_valid,
  input  logic [BYTES-1:0]   mrd_poison,
  output logic               mwr_en,
  output logic [1:0]         mwr_sector,
  output logic [ENTRY_W-1:0] mwr_addr,
  output logic [BYTES-1:0]   mwr_valid,
  output logic [BYTES-1:0]   mwr_poison,

  // Memory self-test
  input  logic               bist_en,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [ENTRY_W-1:0] bist_addr,
  input  logic               bist_bit,
  input  logic               bist_cmp,
  input  logic               bist_exp,
  output logic               bist_fail,

  output logic               idle
);

  localparam logic       READ_PHASE   = 1'(LANE % 2);
  localparam logic [1:0] FIRST_SECTOR = 2'(LANE * NSEC);
  localparam int         COUNT_W      = $clog2(DEPTH + 1);
  localparam int         HALF_BYTES   = BYTES / 2;

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  logic read_slot;
  logic write_slot;

  assign read_slot  = (phase == READ_PHASE);
  assign write_slot = !read_slot;

  // --------------------------------------------------------------------------
  // Op queue
  // --------------------------------------------------------------------------

  // Bank is the low sector bit of a two-sector lane
  logic op_bank;

  if (NSEC == 2) begin : g_bank_two
    assign op_bank = op_sector[0];
  end else begin : g_bank_one
    assign op_bank = 1'b0;
  end

  logic               push;
  logic               pop;
  logic [COUNT_W-1:0] queue_count;
  logic               head_flush;
  logic               head_first;
  logic               head_bank;
  logic [ENTRY_W-1:0] head_entry;
  logic [DATA_W-1:0]  head_data;
  logic [BYTES-1:0]   head_be;
  logic [BYTES-1:0]   head_poison;
  logic               second_flush;
  logic               second_first;
  logic               second_bank;
  logic [ENTRY_W-1:0] second_entry;

  assign push = op_valid && op_ready;

  wcb_lane_queue #(
    .DEPTH (DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .push         (push),
    .push_flush   (op_flush),
    .push_first   (op_first),
    .push_bank    (op_bank),
    .push_entry   (op_entry),
    .push_data    (op_data),
    .push_be      (op_be),
    .push_poison  (op_poison),
    .ready        (op_ready),
    .pop          (pop),
    .count        (queue_count),
    .head_flush   (head_flush),
    .head_first   (head_first),
    .head_bank    (head_bank),
    .head_entry   (head_entry),
    .head_data    (head_data),
    .head_be      (head_be),
    .head_poison  (head_poison),
    .second_flush (second_flush),
    .second_first (second_first),
    .second_bank  (second_bank),
    .second_entry (second_entry)
  );

  // --------------------------------------------------------------------------
  // Issue in the read slot
  // --------------------------------------------------------------------------

  // The s1 registers hold an op in the cycle after its read slot, s2 in the
  // correction stage and s3 in the merge stage. An op stays queued until its
  // merge stage, so at a read slot the only issued op still in the queue is
  // the one in s2, and the next op to issue sits behind it.
  logic               s1_valid;
  logic               s1_flush;
  logic               s1_first;
  logic               s1_bank;
  logic [ENTRY_W-1:0] s1_entry;
  logic               s2_valid;
  logic               s2_flush;
  logic               s2_first;
  logic               s2_bank;
  logic [ENTRY_W-1:0] s2_entry;
  logic               s3_valid;
  logic               s3_flush;
  logic               s3_bank;
  logic [ENTRY_W-1:0] s3_entry;

  // Merge result and the one before it
  logic                  m_valid;
  logic                  m_bank;
  logic [ENTRY_W-1:0]    m_entry;
  logic [DATA_W-1:0]     m_data;
  logic [SECT_CHECK-1:0] m_check;
  logic [BYTES-1:0]      m_mask_valid;
  logic [BYTES-1:0]      m_mask_poison;
  logic                  m_full;
  logic                  h_valid;
  logic                  h_bank;
  logic [ENTRY_W-1:0]    h_entry;
  logic [DATA_W-1:0]     h_data;
  logic [BYTES-1:0]      h_mask_valid;
  logic [BYTES-1:0]      h_mask_poison;

  // Issue candidate
  logic               waiting;
  logic               cand_valid;
  logic               cand_flush;
  logic               cand_first;
  logic               cand_bank;
  logic [ENTRY_W-1:0] cand_entry;
  logic               hazard;
  logic               issue;
  logic               issue_read;

  assign waiting = (queue_count > COUNT_W'(s2_valid));

  // An op that finds nothing waiting may read in the cycle it arrives.
  always_comb begin
    if (waiting && s2_valid) begin
      cand_valid = 1'b1;
      cand_flush = second_flush;
      cand_first = second_first;
      cand_bank  = second_bank;
      cand_entry = second_entry;
    end else if (waiting) begin
      cand_valid = 1'b1;
      cand_flush = head_flush;
      cand_first = head_first;
      cand_bank  = head_bank;
      cand_entry = head_entry;
    end else begin
      cand_valid = push;
      cand_flush = op_flush;
      cand_first = op_first;
      cand_bank  = op_bank;
      cand_entry = op_entry;
    end
  end

  // A flush read must see settled data, so it waits while the merge read two
  // slots ago (now in s2) or four slots ago (result in m, written next cycle)
  // targets the same sector of the same entry.
  assign hazard = cand_flush
               && ((s2_valid && !s2_flush && s2_bank == cand_bank && s2_entry == cand_entry)
                || (m_valid && m_bank == cand_bank && m_entry == cand_entry));

  assign issue      = read_slot && cand_valid && !hazard;
  assign issue_read = issue && !cand_first;

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_flush <= 1'b0;
      s1_first <= 1'b0;
      s1_bank  <= 1'b0;
      s1_entry <= '0;
      s2_valid <= 1'b0;
      s2_flush <= 1'b0;
      s2_first <= 1'b0;
      s2_bank  <= 1'b0;
      s2_entry <= '0;
      s3_valid <= 1'b0;
      s3_flush <= 1'b0;
      s3_bank  <= 1'b0;
      s3_entry <= '0;
    end else begin
      s1_valid <= issue;
      s1_flush <= cand_flush;
      s1_first <= cand_first;
      s1_bank  <= cand_bank;
      s1_entry <= cand_entry;
      s2_valid <= s1_valid;
      s2_flush <= s1_flush;
      s2_first <= s1_first;
      s2_bank  <= s1_bank;
      s2_entry <= s1_entry;
      s3_valid <= s2_valid;
      s3_flush <= s2_flush;
      s3_bank  <= s2_bank;
      s3_entry <= s2_entry;
    end
  end

  assign pop = s3_valid;

  // --------------------------------------------------------------------------
  // Data and check macros
  // --------------------------------------------------------------------------

  logic                     write_now;
  logic [ENTRY_W-1:0]       macro_addr;
  logic [DATA_W-1:0]        data_rd [NSEC];
  logic [CHECK_MACRO_W-1:0] check_rd [NSEC];
  logic [DATA_W-1:0]        bist_data_word;
  logic [CHECK_MACRO_W-1:0] bist_check_word;
  logic [CHECK_MACRO_W-1:0] check_wd;

  assign write_now       = write_slot && m_valid;
  assign macro_addr      = read_slot ? cand_entry : m_entry;
  assign bist_data_word  = {DATA_W{bist_bit}};
  assign bist_check_word = {CHECK_MACRO_W{bist_bit}};

  // Bits above the two check words are written as zero and never read.
  assign check_wd = {{(CHECK_MACRO_W - SECT_CHECK){1'b0}}, m_check};

  for (genvar bank = 0; bank < NSEC; bank++) begin : g_bank
    logic bank_ce;

    assign bank_ce = (issue_read && cand_bank == 1'(bank))
                  || (write_now && m_bank == 1'(bank));

    wcb_sram_64x256 u_data (
      .clk        (clk),
      .ce         (bank_ce),
      .we         (write_slot),
      .addr       (macro_addr),
      .wdata      (m_data),
      .rdata      (data_rd[bank]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_data_word)
    );

    wcb_sram_64x21 u_check (
      .clk        (clk),
      .ce         (bank_ce),
      .we         (write_slot),
      .addr       (macro_addr),
      .wdata      (check_wd),
      .rdata      (check_rd[bank]),
      .bist_en    (bist_en),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_check_word)
    );
  end

  // --------------------------------------------------------------------------
  // Mask port
  // --------------------------------------------------------------------------

  assign mrd_en     = issue_read;
  assign mrd_sector = FIRST_SECTOR + 2'(cand_bank);
  assign mrd_addr   = cand_entry;

  assign mwr_en     = write_now;
  assign mwr_sector = FIRST_SECTOR + 2'(m_bank);
  assign mwr_addr   = m_entry;
  assign mwr_valid  = m_mask_valid;
  assign mwr_poison = m_mask_poison;

  // --------------------------------------------------------------------------
  // R stage: register the macro outputs
  // --------------------------------------------------------------------------

  logic [DATA_W-1:0]     r_data;
  logic [SECT_CHECK-1:0] r_check;
  logic [BYTES-1:0]      r_mask_valid;
  logic [BYTES-1:0]      r_mask_poison;
  logic [DATA_W-1:0]     bank_data;
  logic [SECT_CHECK-1:0] bank_check;

  if (NSEC == 2) begin : g_read_two
    assign bank_data  = s1_bank ? data_rd[1] : data_rd[0];
    assign bank_check = s1_bank ? check_rd[1][SECT_CHECK-1:0] : check_rd[0][SECT_CHECK-1:0];
  end else begin : g_read_one
    assign bank_data  = data_rd[0];
    assign bank_check = check_rd[0][SECT_CHECK-1:0];
  end

  always_ff @(posedge clk) begin
    if (s1_valid && !s1_first) begin
      r_data        <= bank_data;
      r_check       <= bank_check;
      r_mask_valid  <= mrd_valid;
      r_mask_poison <= mrd_poison;
    end
  end

  // --------------------------------------------------------------------------
  // C stage: correct both halves, choose the merge base
  // --------------------------------------------------------------------------

  logic [DATA_W-1:0] corrected;
  logic [1:0]        half_corr;
  logic [1:0]        half_uncorr;
  logic [BYTES-1:0]  byte_uncorr;
  logic              s2_merge;
  logic              hit_m;
  logic              hit_h;
  logic              read_used;
  logic [1:0]        s2_sector;

  for (genvar half = 0; half < 2; half++) begin : g_half
    wcb_secded_dec u_dec (
      .data          (r_data[128*half +: 128]),
      .check         (r_check[CHECK_W*half +: CHECK_W]),
      .data_out      (corrected[128*half +: 128]),
      .correctable   (half_corr[half]),
      .uncorrectable (half_uncorr[half])
    );
  end

  assign s2_merge = s2_valid && !s2_flush;
  assign hit_m    = m_valid && m_bank == s2_bank && m_entry == s2_entry;
  assign hit_h    = h_valid && h_bank == s2_bank && h_entry == s2_entry;

  // A read whose data is replaced by a forwarded result counts no error,
  // because that data is about to be overwritten by the older merge.
  assign read_used = s2_valid && !s2_first && !(s2_merge && (hit_m || hit_h));
  assign s2_sector = FIRST_SECTOR + 2'(s2_bank);

  logic [DATA_W-1:0] c_data;
  logic [BYTES-1:0]  c_mask_valid;
  logic [BYTES-1:0]  c_mask_read;
  logic [1:0]        c_uncorr;
  logic [BYTES-1:0]  c_mask_poison;
  logic              sel_m;
  logic              sel_h;
  logic              sel_c;
  logic              event_valid;
  logic [1:0]        event_sector;
  logic [1:0]        event_corr;
  logic [1:0]        event_uncorr;

  // The error flags are registered as they leave the decoder, and the poison
  // and event logic that uses them follows the register, because the
  // syndrome and column match take nearly the whole C stage.
  always_ff @(posedge clk) begin
    if (s2_valid && !s2_first) begin
      c_data       <= corrected;
      c_mask_valid <= r_mask_valid;
      c_mask_read  <= r_mask_poison;
      c_uncorr     <= half_uncorr;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half_poison
    assign byte_uncorr[HALF_BYTES*half +: HALF_BYTES] = {HALF_BYTES{c_uncorr[half]}};
  end

  assign c_mask_poison = c_mask_read | (byte_uncorr & c_mask_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_m        <= 1'b0;
      sel_h        <= 1'b0;
      sel_c        <= 1'b0;
      event_valid  <= 1'b0;
      event_sector <= 2'd0;
      event_corr   <= 2'd0;
      event_uncorr <= 2'd0;
    end else begin
      sel_m        <= s2_merge && !s2_first && hit_m;
      sel_h        <= s2_merge && !s2_first && !hit_m && hit_h;
      sel_c        <= s2_merge && !s2_first && !hit_m && !hit_h;
      event_valid  <= read_used;
      event_sector <= s2_sector;
      event_corr   <= half_corr;
      event_uncorr <= half_uncorr;
    end
  end

  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_event
    assign ev_corr[sector]   = event_valid && event_sector == 2'(sector) && (|event_corr);
    assign ev_uncorr[sector] = event_valid && event_sector == 2'(sector) && (|event_uncorr);
  end

  // --------------------------------------------------------------------------
  // M stage: merge bytes and re-encode
  // --------------------------------------------------------------------------

  // The base is the newest of the two older merge results that targets the
  // same sector, else the corrected read, else zero for a first write.
  logic [DATA_W-1:0]     base_data;
  logic [BYTES-1:0]      base_valid;
  logic [BYTES-1:0]      base_poison;
  logic [DATA_W-1:0]     merged_data;
  logic [BYTES-1:0]      merged_valid;
  logic [BYTES-1:0]      merged_poison;
  logic [SECT_CHECK-1:0] merged_check;

  assign base_data   = ({DATA_W{sel_m}} & m_data)
                     | ({DATA_W{sel_h}} & h_data)
                     | ({DATA_W{sel_c}} & c_data);
  assign base_valid  = ({BYTES{sel_m}} & m_mask_valid)
                     | ({BYTES{sel_h}} & h_mask_valid)
                     | ({BYTES{sel_c}} & c_mask_valid);
  assign base_poison = ({BYTES{sel_m}} & m_mask_poison)
                     | ({BYTES{sel_h}} & h_mask_poison)
                     | ({BYTES{sel_c}} & c_mask_poison);

  for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_byte
    assign merged_data[8*byte_index +: 8] = head_be[byte_index] ? head_data[8*byte_index +: 8]
                                                                : base_data[8*byte_index +: 8];
  end

  assign merged_valid  = base_valid | head_be;
  assign merged_poison = (base_poison & ~head_be) | (head_poison & head_be);

  for (genvar half = 0; half < 2; half++) begin : g_encode
    wcb_secded_enc u_enc (
      .data  (merged_data[128*half +: 128]),
      .check (merged_check[CHECK_W*half +: CHECK_W])
    );
  end

  // Result registers shift once per write slot, so m and h always hold the
  // merges read one and two slots before the op now in the M stage.
  logic s3_merge;

  assign s3_merge = s3_valid && !s3_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_bank  <= 1'b0;
      m_entry <= '0;
      m_full  <= 1'b0;
      h_valid <= 1'b0;
      h_bank  <= 1'b0;
      h_entry <= '0;
    end else if (write_slot) begin
      m_valid <= s3_merge;
      m_bank  <= s3_bank;
      m_entry <= s3_entry;
      m_full  <= s3_merge && (&merged_valid);
      h_valid <= m_valid;
      h_bank  <= m_bank;
      h_entry <= m_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot && s3_merge) begin
      m_data        <= merged_data;
      m_check       <= merged_check;
      m_mask_valid  <= merged_valid;
      m_mask_poison <= merged_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (write_slot && m_valid) begin
      h_data        <= m_data;
      h_mask_valid  <= m_mask_valid;
      h_mask_poison <= m_mask_poison;
    end
  end

  // --------------------------------------------------------------------------
  // Results to the partition
  // --------------------------------------------------------------------------

  assign done_valid  = write_now;
  assign done_sector = FIRST_SECTOR + 2'(m_bank);
  assign done_entry  = m_entry;

  assign full_valid  = read_slot && m_valid && m_full;
  assign full_sector = FIRST_SECTOR + 2'(m_bank);
  assign full_entry  = m_entry;

  assign fr_valid    = s3_valid && s3_flush;
  assign fr_sector   = FIRST_SECTOR + 2'(s3_bank);
  assign fr_entry    = s3_entry;
  assign fr_data     = c_data;
  assign fr_mask     = c_mask_valid;
  assign fr_poison   = c_mask_poison;

  assign idle = (queue_count == '0) && !m_valid;

  // --------------------------------------------------------------------------
  // Self-test compare
  // --------------------------------------------------------------------------

  logic [NSEC-1:0] bank_mismatch;

  for (genvar bank = 0; bank < NSEC; bank++) begin : g_compare
    assign bank_mismatch[bank] = (|(data_rd[bank] ^ {DATA_W{bist_exp}}))
                              || (|(check_rd[bank] ^ {CHECK_MACRO_W{bist_exp}}));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_cmp && (|bank_mismatch);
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

  sector_owned: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !op_valid || (op_sector - FIRST_SECTOR) < 2'(NSEC));

  flush_not_first: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !op_valid || !(op_flush && op_first));

  phase_toggles: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    $past(rst_n) !== 1'b1 || phase != $past(phase));

  merge_is_head: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !s3_valid || (head_entry == s3_entry && head_bank == s3_bank && head_flush == s3_flush));

endmodule
