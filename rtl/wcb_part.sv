// ============================================================================
// wcb_part.sv : write-combining partition, hardened four times
// ============================================================================
module wcb_part
  import wcb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Crossbar write port
  input  logic                   xb_valid,
  output logic                   xb_ready,
  input  logic [ADDR_W-1:0]      xb_addr,
  input  logic [DATA_W-1:0]      xb_data,
  input  logic [BYTES-1:0]       xb_be,
  input  logic [BYTES-1:0]       xb_poison,
  input  logic [SRC_W-1:0]       xb_src,

  // Flush candidate and status to the scheduler
  output logic                   fq_cand,
  output logic                   fq_first,
  output logic [2:0]             fq_nbeats,
  output logic [OCC_W-1:0]       fq_occupancy,

  // Scheduler commands
  input  logic                   fg_grant,
  input  logic                   fg_send,
  input  logic                   fg_drain,
  input  logic                   fg_hold,

  // Flush beats
  output logic                   fb_valid,
  output logic [BEAT_ADDR_W-1:0] fb_addr,
  output logic [DATA_W-1:0]      fb_data,
  output logic [BYTES-1:0]       fb_mask,
  output logic [BYTES-1:0]       fb_poison,
  output logic                   fb_last,
  output logic                   fb_line_poison,

  // Settings
  input  logic [7:0]             cfg_age_limit,
  input  logic [OCC_W-1:0]       cfg_high_water,

  // Drain acknowledge and error events
  output logic                   st_idle,
  output logic [SECTORS-1:0]     st_ecc_corr,
  output logic [SECTORS-1:0]     st_ecc_uncorr,
  output logic                   st_poison,
  output logic [ADDR_W-1:0]      st_poison_addr,
  output logic [SRC_W-1:0]       st_poison_src,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out,

  // Memory self-test
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  localparam int NSEC       = SECTORS / LANES;
  localparam int LANE_SHIFT = (LANES == 4) ? 0 : 1;
  localparam int BIST_UNITS = LANES + 2;

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Every unit takes a registered copy of rst_n, because the port arrives late
  // in the cycle and would fan out to thousands of flops. The partition enters
  // and leaves reset one cycle after rst_n.
  logic             part_rst_n;
  logic             input_rst_n;
  logic             cam_rst_n;
  logic             flush_rst_n;
  logic             mbist_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic [1:0]       mask_rst_n;

  always_ff @(posedge clk) begin
    part_rst_n  <= rst_n;
    input_rst_n <= rst_n;
    cam_rst_n   <= rst_n;
    flush_rst_n <= rst_n;
    mbist_rst_n <= rst_n;
    lane_rst_n  <= {LANES{rst_n}};
    mask_rst_n  <= {2{rst_n}};
  end

  // ==========================================================================
  // Settings
  // ==========================================================================
  // The settings are registered at the port, because they change only by a
  // register write and the candidate compare has no time for the port delay.
  logic [7:0]       age_limit;
  logic [OCC_W-1:0] high_water;

  always_ff @(posedge clk) begin
    age_limit  <= cfg_age_limit;
    high_water <= cfg_high_water;
  end

  // ==========================================================================
  // Lane phase
  // ==========================================================================
  logic phase;

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // ==========================================================================
  // Crossbar input
  // ==========================================================================
  logic               wr_valid;
  logic               wr_ready;
  logic [TAG_W-1:0]   wr_tag;
  logic [1:0]         wr_sector;
  logic [DATA_W-1:0]  wr_data;
  logic [BYTES-1:0]   wr_be;
  logic [BYTES-1:0]   wr_poison;
  logic               input_empty;

  wcb_xb_in u_xb_in (
    .clk          (clk),
    .rst_n        (input_rst_n),
    .test_mode    (test_mode),
    .xb_valid     (xb_valid),
    .xb_ready     (xb_ready),
    .xb_addr      (xb_addr),
    .xb_data      (xb_data),
    .xb_be        (xb_be),
    .xb_poison    (xb_poison),
    .xb_src       (xb_src),
    .hold         (fg_hold),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_tag       (wr_tag),
    .wr_sector    (wr_sector),
    .wr_data      (wr_data),
    .wr_be        (wr_be),
    .wr_poison    (wr_poison),
    .poison_event (st_poison),
    .poison_addr  (st_poison_addr),
    .poison_src   (st_poison_src),
    .empty        (input_empty)
  );

  // ==========================================================================
  // Line match
  // ==========================================================================
  logic [LANES-1:0]                     op_ready;
  logic [1:0]                           wr_lane;
  logic                                 wr_go;
  logic [ENTRY_W-1:0]                   wr_entry;
  logic                                 wr_first;

  logic [SECTORS-1:0]                   cam_done_valid;
  logic [SECTORS-1:0][ENTRY_W-1:0]      cam_done_entry;
  logic [SECTORS-1:0]                   cam_full_valid;
  logic [SECTORS-1:0][ENTRY_W-1:0]      cam_full_entry;

  logic                                 flush_set;
  logic [ENTRY_W-1:0]                   grant_entry;
  logic [ENTRY_W-1:0]                   flush_entry;
  logic                                 release_valid;
  logic [SECTORS-1:0]                   start_written;
  logic [TAG_W-1:0]                     rd_tag;
  logic                                 rd_settled;
  logic [ENTRIES-1:0]                   eligible;
  logic [ENTRIES-1:0]                   line_full;
  logic [ENTRIES-1:0][7:0]              age;

  logic merge_open;

  assign wr_lane  = wr_sector >> LANE_SHIFT;
  assign wr_ready = wr_go;

  wcb_line_cam u_cam (
    .clk             (clk),
    .rst_n           (cam_rst_n),
    .test_mode       (test_mode),
    .req_valid       (wr_valid),
    .req_lane_ready  (merge_open),
    .req_tag         (wr_tag),
    .req_sector      (wr_sector),
    .req_go          (wr_go),
    .req_entry       (wr_entry),
    .req_first       (wr_first),
    .done_valid      (cam_done_valid),
    .done_entry      (cam_done_entry),
    .full_valid      (cam_full_valid),
    .full_entry      (cam_full_entry),
    .flush_set       (flush_set),
    .flush_set_entry (grant_entry),
    .start_written   (start_written),
    .release_valid   (release_valid),
    .release_entry   (flush_entry),
    .rd_entry        (flush_entry),
    .rd_tag          (rd_tag),
    .rd_settled      (rd_settled),
    .eligible        (eligible),
    .line_full       (line_full),
    .age             (age),
    .occupancy       (fq_occupancy)
  );

  // ==========================================================================
  // Merge op register
  // ==========================================================================
  // A matched write waits here for one cycle before it enters its lane, which
  // keeps the match out of the paths to the macro pins. The register takes the
  // next write when it is empty or its write leaves.
  logic [LANES-1:0]   merge_lane;
  logic [1:0]         merge_sector;
  logic [ENTRY_W-1:0] merge_entry;
  logic               merge_first;
  logic [DATA_W-1:0]  merge_data;
  logic [BYTES-1:0]   merge_be;
  logic [BYTES-1:0]   merge_poison;

  assign merge_open = ~(|(merge_lane & ~op_ready));

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      merge_lane <= '0;
    end else if (wr_go) begin
      merge_lane <= LANES'(1) << wr_lane;
    end else if (merge_open) begin
      merge_lane <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_open & wr_valid) begin
      merge_sector <= wr_sector;
      merge_entry  <= wr_entry;
      merge_first  <= wr_first;
      merge_data   <= wr_data;
      merge_be     <= wr_be;
      merge_poison <= wr_poison;
    end
  end

  // ==========================================================================
  // Flush engine
  // ==========================================================================
  logic [LANES-1:0]                     read_valid;
  logic [LANES-1:0][1:0]                read_sector;
  logic [LANES-1:0]                     read_taken;
  logic [LANES-1:0]                     fr_valid;
  logic [LANES-1:0][1:0]                fr_sector;
  logic [LANES-1:0][ENTRY_W-1:0]        fr_entry;
  logic [LANES-1:0][DATA_W-1:0]         fr_data;
  logic [LANES-1:0][BYTES-1:0]          fr_mask;
  logic [LANES-1:0][BYTES-1:0]          fr_poison;
  logic                                 flush_idle;

  wcb_flush_eng #(
    .LANES (LANES)
  ) u_flush (
    .clk            (clk),
    .rst_n          (flush_rst_n),
    .test_mode      (test_mode),
    .eligible       (eligible),
    .line_full      (line_full),
    .age            (age),
    .occupancy      (fq_occupancy),
    .cfg_age_limit  (age_limit),
    .cfg_high_water (high_water),
    .fq_cand        (fq_cand),
    .fq_first       (fq_first),
    .fq_nbeats      (fq_nbeats),
    .fg_grant       (fg_grant),
    .fg_send        (fg_send),
    .fg_drain       (fg_drain),
    .flush_set      (flush_set),
    .grant_entry    (grant_entry),
    .flush_entry    (flush_entry),
    .release_valid  (release_valid),
    .start_written  (start_written),
    .rd_tag         (rd_tag),
    .rd_settled     (rd_settled),
    .read_valid     (read_valid),
    .read_sector    (read_sector),
    .read_taken     (read_taken),
    .fr_valid       (fr_valid),
    .fr_sector      (fr_sector),
    .fr_data        (fr_data),
    .fr_mask        (fr_mask),
    .fr_poison      (fr_poison),
    .fb_valid       (fb_valid),
    .fb_addr        (fb_addr),
    .fb_data        (fb_data),
    .fb_mask        (fb_mask),
    .fb_poison      (fb_poison),
    .fb_last        (fb_last),
    .fb_line_poison (fb_line_poison),
    .idle           (flush_idle)
  );

  // ==========================================================================
  // Self-test broadcast
  // ==========================================================================
  logic                  bist_en;
  logic                  bist_ce;
  logic                  bist_we;
  logic [5:0]            bist_addr;
  logic                  bist_bit;
  logic                  bist_cmp;
  logic                  bist_exp;
  logic [BIST_UNITS-1:0] bist_fail;

  wcb_part_mbist #(
    .UNITS (BIST_UNITS)
  ) u_mbist (
    .clk       (clk),
    .rst_n     (mbist_rst_n),
    .start     (mbist_start),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_bit  (bist_bit),
    .bist_cmp  (bist_cmp),
    .bist_exp  (bist_exp),
    .bist_fail (bist_fail)
  );

  // ==========================================================================
  // Merge lanes
  // ==========================================================================
  logic [LANES-1:0]                     lane_idle;
  logic [LANES-1:0][SECTORS-1:0]        lane_corr;
  logic [LANES-1:0][SECTORS-1:0]        lane_uncorr;
  logic [LANES-1:0]                     mrd_en;
  logic [LANES-1:0][1:0]                mrd_sector;
  logic [LANES-1:0][5:0]                mrd_addr;
  logic [LANES-1:0][BYTES-1:0]          mrd_valid;
  logic [LANES-1:0][BYTES-1:0]          mrd_poison;
  logic [LANES-1:0]                     mwr_en;
  logic [LANES-1:0][1:0]                mwr_sector;
  logic [LANES-1:0][5:0]                mwr_addr;
  logic [LANES-1:0][BYTES-1:0]          mwr_valid;
  logic [LANES-1:0][BYTES-1:0]          mwr_poison;
  logic [LANES-1:0]                     done_valid;
  logic [LANES-1:0][1:0]                done_sector;
  logic [LANES-1:0][ENTRY_W-1:0]        done_entry;
  logic [LANES-1:0]                     full_valid;
  logic [LANES-1:0][1:0]                full_sector;
  logic [LANES-1:0][ENTRY_W-1:0]        full_entry;

  // Lane checks start once the reset has been low for eight cycles, because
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
      reset_history <= {reset_history[6:0], ~part_rst_n};
      if (&reset_history) begin
        reset_seen <= 1'b1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic write_here;
    logic op_valid;

    // The held write goes first. A write matched in the grant cycle is still
    // held when the read set is taken in the next cycle. It therefore enters
    // the queue ahead of the flush read of its sector, which waits a cycle.
    assign write_here    = merge_lane[l];
    assign read_taken[l] = read_valid[l] & op_ready[l] & ~write_here;
    assign op_valid      = write_here | read_taken[l];

    wcb_lane #(
      .LANE (l),
      .NSEC (NSEC)
    ) u_lane (
      .clk         (clk),
      .rst_n       (lane_rst_n[l]),
      .test_mode   (test_mode),
      .phase       (phase),
      .op_valid    (op_valid),
      .op_ready    (op_ready[l]),
      .op_flush    (~write_here),
      .op_first    (write_here & merge_first),
      .op_sector   (write_here ? merge_sector : read_sector[l]),
      .op_entry    (write_here ? merge_entry : flush_entry),
      .op_data     (merge_data),
      .op_be       (merge_be),
      .op_poison   (merge_poison),
      .done_valid  (done_valid[l]),
      .done_sector (done_sector[l]),
      .done_entry  (done_entry[l]),
      .full_valid  (full_valid[l]),
      .full_sector (full_sector[l]),
      .full_entry  (full_entry[l]),
      .fr_valid    (fr_valid[l]),
      .fr_sector   (fr_sector[l]),
      .fr_entry    (fr_entry[l]),
      .fr_data     (fr_data[l]),
      .fr_mask     (fr_mask[l]),
      .fr_poison   (fr_poison[l]),
      .ev_corr     (lane_corr[l]),
      .ev_uncorr   (lane_uncorr[l]),
      .mrd_en      (mrd_en[l]),
      .mrd_sector  (mrd_sector[l]),
      .mrd_addr    (mrd_addr[l]),
      .mrd_valid   (mrd_valid[l]),
      .mrd_poison  (mrd_poison[l]),
      .mwr_en      (mwr_en[l]),
      .mwr_sector  (mwr_sector[l]),
      .mwr_addr    (mwr_addr[l]),
      .mwr_valid   (mwr_valid[l]),
      .mwr_poison  (mwr_poison[l]),
      .bist_en     (bist_en),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_bit    (bist_bit),
      .bist_cmp    (bist_cmp),
      .bist_exp    (bist_exp),
      .bist_fail   (bist_fail[l]),
      .idle        (lane_idle[l])
    );

    always_ff @(posedge clk) begin
      if (reset_seen && lane_rst_n[l]) begin
        flush_entry_match : assert (~fr_valid[l] | (fr_entry[l] == flush_entry));
      end
    end
  end

  // Lane events by sector
  for (genvar s = 0; s < SECTORS; s++) begin : g_sector_event
    localparam int L = s / NSEC;

    assign cam_done_valid[s] = done_valid[L] & (done_sector[L] == 2'(s));
    assign cam_done_entry[s] = done_entry[L];
    assign cam_full_valid[s] = full_valid[L] & (full_sector[L] == 2'(s));
    assign cam_full_entry[s] = full_entry[L];
  end

  // ==========================================================================
  // Mask ports
  // ==========================================================================
  // At two lanes each lane takes port a of its own pair and the b ports are
  // tied off.
  for (genvar p = 0; p < 2; p++) begin : g_mask
    localparam int A = (LANES == 4) ? 2 * p : p;
    localparam int B = 2 * p + 1;

    logic             b_mrd_en;
    logic [1:0]       b_mrd_sector;
    logic [5:0]       b_mrd_addr;
    logic [BYTES-1:0] b_mrd_valid;
    logic [BYTES-1:0] b_mrd_poison;
    logic             b_mwr_en;
    logic [1:0]       b_mwr_sector;
    logic [5:0]       b_mwr_addr;
    logic [BYTES-1:0] b_mwr_valid;
    logic [BYTES-1:0] b_mwr_poison;

    if (LANES == 4) begin : g_pair_b
      assign b_mrd_en      = mrd_en[B];
      assign b_mrd_sector  = mrd_sector[B];
      assign b_mrd_addr    = mrd_addr[B];
      assign b_mwr_en      = mwr_en[B];
      assign b_mwr_sector  = mwr_sector[B];
      assign b_mwr_addr    = mwr_addr[B];
      assign b_mwr_valid   = mwr_valid[B];
      assign b_mwr_poison  = mwr_poison[B];
      assign mrd_valid[B]  = b_mrd_valid;
      assign mrd_poison[B] = b_mrd_poison;
    end else begin : g_tie_b
      assign b_mrd_en     = 1'b0;
      assign b_mrd_sector = 2'd0;
      assign b_mrd_addr   = 6'd0;
      assign b_mwr_en     = 1'b0;
      assign b_mwr_sector = 2'd0;
      assign b_mwr_addr   = 6'd0;
      assign b_mwr_valid  = '0;
      assign b_mwr_poison = '0;
    end

    wcb_mask_port #(
      .PAIR (p)
    ) u_mask_port (
      .clk          (clk),
      .rst_n        (mask_rst_n[p]),
      .test_mode    (test_mode),
      .a_mrd_en     (mrd_en[A]),
      .a_mrd_sector (mrd_sector[A]),
      .a_mrd_addr   (mrd_addr[A]),
      .a_mrd_valid  (mrd_valid[A]),
      .a_mrd_poison (mrd_poison[A]),
      .a_mwr_en     (mwr_en[A]),
      .a_mwr_sector (mwr_sector[A]),
      .a_mwr_addr   (mwr_addr[A]),
      .a_mwr_valid  (mwr_valid[A]),
      .a_mwr_poison (mwr_poison[A]),
      .b_mrd_en     (b_mrd_en),
      .b_mrd_sector (b_mrd_sector),
      .b_mrd_addr   (b_mrd_addr),
      .b_mrd_valid  (b_mrd_valid),
      .b_mrd_poison (b_mrd_poison),
      .b_mwr_en     (b_mwr_en),
      .b_mwr_sector (b_mwr_sector),
      .b_mwr_addr   (b_mwr_addr),
      .b_mwr_valid  (b_mwr_valid),
      .b_mwr_poison (b_mwr_poison),
      .bist_en      (bist_en),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_bit     (bist_bit),
      .bist_cmp     (bist_cmp),
      .bist_exp     (bist_exp),
      .bist_fail    (bist_fail[LANES + p])
    );
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  logic [SECTORS-1:0] corr_any;
  logic [SECTORS-1:0] uncorr_any;
  logic               hold_seen;

  always_comb begin
    corr_any   = '0;
    uncorr_any = '0;
    for (int l = 0; l < LANES; l++) begin
      corr_any   = corr_any | lane_corr[l];
      uncorr_any = uncorr_any | lane_uncorr[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      st_ecc_corr   <= '0;
      st_ecc_uncorr <= '0;
    end else begin
      st_ecc_corr   <= corr_any;
      st_ecc_uncorr <= uncorr_any;
    end
  end

  // A write accepted in the cycle that hold rises is still in the input
  // register one cycle later, so the empty test below covers it.
  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      hold_seen <= 1'b0;
    end else begin
      hold_seen <= fg_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!part_rst_n) begin
      st_idle <= 1'b0;
    end else begin
      st_idle <= hold_seen & fg_hold & ~xb_ready & input_empty & ~(|merge_lane) & (&lane_idle) & (fq_occupancy == '0) & flush_idle;
    end
  end

  assign scan_out = '0;

endmodule
