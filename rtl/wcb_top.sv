// ============================================================================
// wcb_top.sv : write-combining buffer of one L2 fabric slice
// ============================================================================
module wcb_top
  import wcb_pkg::*;
(
  // Clocks and resets
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_axi,
  input  logic                   axil_aresetn,

  // Crossbar write ports
  input  logic                   xb0_valid,
  output logic                   xb0_ready,
  input  logic [ADDR_W-1:0]      xb0_addr,
  input  logic [DATA_W-1:0]      xb0_data,
  input  logic [BYTES-1:0]       xb0_be,
  input  logic [BYTES-1:0]       xb0_poison,
  input  logic [SRC_W-1:0]       xb0_src,
  input  logic                   xb1_valid,
  output logic                   xb1_ready,
  input  logic [ADDR_W-1:0]      xb1_addr,
  input  logic [DATA_W-1:0]      xb1_data,
  input  logic [BYTES-1:0]       xb1_be,
  input  logic [BYTES-1:0]       xb1_poison,
  input  logic [SRC_W-1:0]       xb1_src,
  input  logic                   xb2_valid,
  output logic                   xb2_ready,
  input  logic [ADDR_W-1:0]      xb2_addr,
  input  logic [DATA_W-1:0]      xb2_data,
  input  logic [BYTES-1:0]       xb2_be,
  input  logic [BYTES-1:0]       xb2_poison,
  input  logic [SRC_W-1:0]       xb2_src,
  input  logic                   xb3_valid,
  output logic                   xb3_ready,
  input  logic [ADDR_W-1:0]      xb3_addr,
  input  logic [DATA_W-1:0]      xb3_data,
  input  logic [BYTES-1:0]       xb3_be,
  input  logic [BYTES-1:0]       xb3_poison,
  input  logic [SRC_W-1:0]       xb3_src,

  // Upward port
  output logic                   up_valid,
  output logic [BEAT_ADDR_W-1:0] up_addr,
  output logic [DATA_W-1:0]      up_data,
  output logic [BYTES-1:0]       up_mask,
  output logic [BYTES-1:0]       up_poison,
  output logic                   up_last,
  input  logic                   up_credit,

  // AXI4-Lite slave
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [11:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [11:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,

  // Power handshake
  input  logic                   pm_sleep_req,
  input  logic                   pm_rail_good,
  output logic                   pm_off_req,
  output logic                   pm_awake,

  // Test and self-test
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   scan_clk,
  input  logic [ALL_CHAINS-1:0]  scan_in,
  output logic [ALL_CHAINS-1:0]  scan_out,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic       core_clk;
  logic       axi_clk;
  logic [3:0] part_clk;
  logic       part_clk_en;
  logic [3:0] clk_en_stage;
  logic [3:0] part_gate_en;
  logic       core_rst_n;
  logic       axi_rst_n;
  logic [3:0] port_rst_n;
  logic [3:0] reset_stage;
  logic [3:0] part_reset_n;

  wcb_clk_ctrl u_clk_ctrl (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .part_clk_en (part_gate_en),
    .core_clk    (core_clk),
    .axi_clk     (axi_clk),
    .part_clk    (part_clk)
  );

  wcb_rst_ctrl u_rst_ctrl (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .rst_core_n     (rst_core_n),
    .axil_aresetn   (axil_aresetn),
    .test_mode      (test_mode),
    .part_rst_in_n  (reset_stage),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .port_rst_n     (port_rst_n),
    .part_rst_out_n (part_reset_n)
  );

  // ==========================================================================
  // Partition signals
  // ==========================================================================
  // raw_* leave the partitions on VDD_WCB and are read only by the clamps.
  logic [3:0]                        clamp_iso;
  logic [3:0][5:0]                   clamp_beat_iso;
  logic [3:0]                        port_iso;
  logic [3:0]                        part_hold;
  logic [3:0]                        part_start;
  logic [3:0][7:0]                   part_age_limit;
  logic [3:0][OCC_W-1:0]             part_high_water;
  logic [3:0]                        fg_grant;
  logic [3:0]                        fg_send;
  logic [3:0]                        fg_drain;

  logic [3:0]                        raw_xb_ready;
  logic [3:0]                        raw_fq_cand;
  logic [3:0]                        raw_fq_first;
  logic [3:0][2:0]                   raw_fq_nbeats;
  logic [3:0][OCC_W-1:0]             raw_fq_occupancy;
  logic [3:0]                        raw_fb_valid;
  logic [3:0][BEAT_ADDR_W-1:0]       raw_fb_addr;
  logic [3:0][DATA_W-1:0]            raw_fb_data;
  logic [3:0][BYTES-1:0]             raw_fb_mask;
  logic [3:0][BYTES-1:0]             raw_fb_poison;
  logic [3:0]                        raw_fb_last;
  logic [3:0]                        raw_fb_line_poison;
  logic [3:0]                        raw_st_idle;
  logic [3:0][SECTORS-1:0]           raw_st_ecc_corr;
  logic [3:0][SECTORS-1:0]           raw_st_ecc_uncorr;
  logic [3:0]                        raw_st_poison;
  logic [3:0][ADDR_W-1:0]            raw_st_poison_addr;
  logic [3:0][SRC_W-1:0]             raw_st_poison_src;
  logic [3:0][PART_CHAINS-1:0]       raw_scan_out;
  logic [3:0]                        raw_mbist_done;
  logic [3:0]                        raw_mbist_fail;

  logic [3:0]                        xb_ready;
  logic [3:0]                        fq_cand;
  logic [3:0]                        fq_first;
  logic [3:0][2:0]                   fq_nbeats;
  logic [3:0][OCC_W-1:0]             fq_occupancy;
  logic [3:0]                        fb_valid;
  logic [3:0][BEAT_ADDR_W-1:0]       fb_addr;
  logic [3:0][DATA_W-1:0]            fb_data;
  logic [3:0][BYTES-1:0]             fb_mask;
  logic [3:0][BYTES-1:0]             fb_poison;
  logic [3:0]                        fb_last;
  logic [3:0]                        fb_line_poison;
  logic [3:0]                        st_idle;
  logic [3:0][SECTORS-1:0]           st_ecc_corr;
  logic [3:0][SECTORS-1:0]           st_ecc_uncorr;
  logic [3:0]                        st_poison;
  logic [3:0][ADDR_W-1:0]            st_poison_addr;
  logic [3:0][SRC_W-1:0]             st_poison_src;
  logic [3:0][PART_CHAINS-1:0]       part_scan_out;
  logic [3:0]                        part_mbist_done;
  logic [3:0]                        part_mbist_fail;

  logic                              cfg_enable;
  logic                              cfg_line_poison;
  logic [7:0]                        cfg_age_limit;
  logic [OCC_W-1:0]                  cfg_high_water;
  logic [7:0]                        cfg_credit_init;

  // ==========================================================================
  // Partitions
  // ==========================================================================
  wcb_part u_part0 (
    .clk            (part_clk[0]),
    .rst_n          (part_reset_n[0]),
    .xb_valid       (xb0_valid),
    .xb_ready       (raw_xb_ready[0]),
    .xb_addr        (xb0_addr),
    .xb_data        (xb0_data),
    .xb_be          (xb0_be),
    .xb_poison      (xb0_poison),
    .xb_src         (xb0_src),
    .fq_cand        (raw_fq_cand[0]),
    .fq_first       (raw_fq_first[0]),
    .fq_nbeats      (raw_fq_nbeats[0]),
    .fq_occupancy   (raw_fq_occupancy[0]),
    .fg_grant       (fg_grant[0]),
    .fg_send        (fg_send[0]),
    .fg_drain       (fg_drain[0]),
    .fg_hold        (part_hold[0]),
    .fb_valid       (raw_fb_valid[0]),
    .fb_addr        (raw_fb_addr[0]),
    .fb_data        (raw_fb_data[0]),
    .fb_mask        (raw_fb_mask[0]),
    .fb_poison      (raw_fb_poison[0]),
    .fb_last        (raw_fb_last[0]),
    .fb_line_poison (raw_fb_line_poison[0]),
    .cfg_age_limit  (part_age_limit[0]),
    .cfg_high_water (part_high_water[0]),
    .st_idle        (raw_st_idle[0]),
    .st_ecc_corr    (raw_st_ecc_corr[0]),
    .st_ecc_uncorr  (raw_st_ecc_uncorr[0]),
    .st_poison      (raw_st_poison[0]),
    .st_poison_addr (raw_st_poison_addr[0]),
    .st_poison_src  (raw_st_poison_src[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (raw_scan_out[0]),
    .mbist_start    (part_start[0]),
    .mbist_done     (raw_mbist_done[0]),
    .mbist_fail     (raw_mbist_fail[0])
  );

  wcb_part u_part1 (
    .clk            (part_clk[1]),
    .rst_n          (part_reset_n[1]),
    .xb_valid       (xb1_valid),
    .xb_ready       (raw_xb_ready[1]),
    .xb_addr        (xb1_addr),
    .xb_data        (xb1_data),
    .xb_be          (xb1_be),
    .xb_poison      (xb1_poison),
    .xb_src         (xb1_src),
    .fq_cand        (raw_fq_cand[1]),
    .fq_first       (raw_fq_first[1]),
    .fq_nbeats      (raw_fq_nbeats[1]),
    .fq_occupancy   (raw_fq_occupancy[1]),
    .fg_grant       (fg_grant[1]),
    .fg_send        (fg_send[1]),
    .fg_drain       (fg_drain[1]),
    .fg_hold        (part_hold[1]),
    .fb_valid       (raw_fb_valid[1]),
    .fb_addr        (raw_fb_addr[1]),
    .fb_data        (raw_fb_data[1]),
    .fb_mask        (raw_fb_mask[1]),
    .fb_poison      (raw_fb_poison[1]),
    .fb_last        (raw_fb_last[1]),
    .fb_line_poison (raw_fb_line_poison[1]),
    .cfg_age_limit  (part_age_limit[1]),
    .cfg_high_water (part_high_water[1]),
    .st_idle        (raw_st_idle[1]),
    .st_ecc_corr    (raw_st_ecc_corr[1]),
    .st_ecc_uncorr  (raw_st_ecc_uncorr[1]),
    .st_poison      (raw_st_poison[1]),
    .st_poison_addr (raw_st_poison_addr[1]),
    .st_poison_src  (raw_st_poison_src[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (raw_scan_out[1]),
    .mbist_start    (part_start[1]),
    .mbist_done     (raw_mbist_done[1]),
    .mbist_fail     (raw_mbist_fail[1])
  );

  wcb_part u_part2 (
    .clk            (part_clk[2]),
    .rst_n          (part_reset_n[2]),
    .xb_valid       (xb2_valid),
    .xb_ready       (raw_xb_ready[2]),
    .xb_addr        (xb2_addr),
    .xb_data        (xb2_data),
    .xb_be          (xb2_be),
    .xb_poison      (xb2_poison),
    .xb_src         (xb2_src),
    .fq_cand        (raw_fq_cand[2]),
    .fq_first       (raw_fq_first[2]),
    .fq_nbeats      (raw_fq_nbeats[2]),
    .fq_occupancy   (raw_fq_occupancy[2]),
    .fg_grant       (fg_grant[2]),
    .fg_send        (fg_send[2]),
    .fg_drain       (fg_drain[2]),
    .fg_hold        (part_hold[2]),
    .fb_valid       (raw_fb_valid[2]),
    .fb_addr        (raw_fb_addr[2]),
    .fb_data        (raw_fb_data[2]),
    .fb_mask        (raw_fb_mask[2]),
    .fb_poison      (raw_fb_poison[2]),
    .fb_last        (raw_fb_last[2]),
    .fb_line_poison (raw_fb_line_poison[2]),
    .cfg_age_limit  (part_age_limit[2]),
    .cfg_high_water (part_high_water[2]),
    .st_idle        (raw_st_idle[2]),
    .st_ecc_corr    (raw_st_ecc_corr[2]),
    .st_ecc_uncorr  (raw_st_ecc_uncorr[2]),
    .st_poison      (raw_st_poison[2]),
    .st_poison_addr (raw_st_poison_addr[2]),
    .st_poison_src  (raw_st_poison_src[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (raw_scan_out[2]),
    .mbist_start    (part_start[2]),
    .mbist_done     (raw_mbist_done[2]),
    .mbist_fail     (raw_mbist_fail[2])
  );

  wcb_part u_part3 (
    .clk            (part_clk[3]),
    .rst_n          (part_reset_n[3]),
    .xb_valid       (xb3_valid),
    .xb_ready       (raw_xb_ready[3]),
    .xb_addr        (xb3_addr),
    .xb_data        (xb3_data),
    .xb_be          (xb3_be),
    .xb_poison      (xb3_poison),
    .xb_src         (xb3_src),
    .fq_cand        (raw_fq_cand[3]),
    .fq_first       (raw_fq_first[3]),
    .fq_nbeats      (raw_fq_nbeats[3]),
    .fq_occupancy   (raw_fq_occupancy[3]),
    .fg_grant       (fg_grant[3]),
    .fg_send        (fg_send[3]),
    .fg_drain       (fg_drain[3]),
    .fg_hold        (part_hold[3]),
    .fb_valid       (raw_fb_valid[3]),
    .fb_addr        (raw_fb_addr[3]),
    .fb_data        (raw_fb_data[3]),
    .fb_mask        (raw_fb_mask[3]),
    .fb_poison      (raw_fb_poison[3]),
    .fb_last        (raw_fb_last[3]),
    .fb_line_poison (raw_fb_line_poison[3]),
    .cfg_age_limit  (part_age_limit[3]),
    .cfg_high_water (part_high_water[3]),
    .st_idle        (raw_st_idle[3]),
    .st_ecc_corr    (raw_st_ecc_corr[3]),
    .st_ecc_uncorr  (raw_st_ecc_uncorr[3]),
    .st_poison      (raw_st_poison[3]),
    .st_poison_addr (raw_st_poison_addr[3]),
    .st_poison_src  (raw_st_poison_src[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (raw_scan_out[3]),
    .mbist_start    (part_start[3]),
    .mbist_done     (raw_mbist_done[3]),
    .mbist_fail     (raw_mbist_fail[3])
  );

  // ==========================================================================
  // Clamps
  // ==========================================================================
  for (genvar p = 0; p < 4; p++) begin : g_clamp
    wcb_clamp u_clamp (
      .iso               (clamp_iso[p]),
      .beat_iso          (clamp_beat_iso[p]),
      .ready_iso         (port_iso[p]),
      .xb_ready_in       (raw_xb_ready[p]),
      .fq_cand_in        (raw_fq_cand[p]),
      .fq_first_in       (raw_fq_first[p]),
      .fq_nbeats_in      (raw_fq_nbeats[p]),
      .fq_occupancy_in   (raw_fq_occupancy[p]),
      .fb_valid_in       (raw_fb_valid[p]),
      .fb_addr_in        (raw_fb_addr[p]),
      .fb_data_in        (raw_fb_data[p]),
      .fb_mask_in        (raw_fb_mask[p]),
      .fb_poison_in      (raw_fb_poison[p]),
      .fb_last_in        (raw_fb_last[p]),
      .fb_line_poison_in (raw_fb_line_poison[p]),
      .st_idle_in        (raw_st_idle[p]),
      .st_ecc_corr_in    (raw_st_ecc_corr[p]),
      .st_ecc_uncorr_in  (raw_st_ecc_uncorr[p]),
      .st_poison_in      (raw_st_poison[p]),
      .st_poison_addr_in (raw_st_poison_addr[p]),
      .st_poison_src_in  (raw_st_poison_src[p]),
      .scan_out_in       (raw_scan_out[p]),
      .mbist_done_in     (raw_mbist_done[p]),
      .mbist_fail_in     (raw_mbist_fail[p]),
      .xb_ready          (xb_ready[p]),
      .fq_cand           (fq_cand[p]),
      .fq_first          (fq_first[p]),
      .fq_nbeats         (fq_nbeats[p]),
      .fq_occupancy      (fq_occupancy[p]),
      .fb_valid          (fb_valid[p]),
      .fb_addr           (fb_addr[p]),
      .fb_data           (fb_data[p]),
      .fb_mask           (fb_mask[p]),
      .fb_poison         (fb_poison[p]),
      .fb_last           (fb_last[p]),
      .fb_line_poison    (fb_line_poison[p]),
      .st_idle           (st_idle[p]),
      .st_ecc_corr       (st_ecc_corr[p]),
      .st_ecc_uncorr     (st_ecc_uncorr[p]),
      .st_poison         (st_poison[p]),
      .st_poison_addr    (st_poison_addr[p]),
      .st_poison_src     (st_poison_src[p]),
      .scan_out          (part_scan_out[p]),
      .mbist_done        (part_mbist_done[p]),
      .mbist_fail        (part_mbist_fail[p])
    );
  end

  assign xb0_ready = xb_ready[0];
  assign xb1_ready = xb_ready[1];
  assign xb2_ready = xb_ready[2];
  assign xb3_ready = xb_ready[3];

  // Chains 32 to 35 are the top's own and are stitched after synthesis.
  assign scan_out = {{TOP_CHAINS{1'b0}}, part_scan_out};

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic              cmd_flush;
  logic              cmd_mbist;
  logic              cmd_err_clear;
  logic [6:0]        fifo_level;
  logic [2:0]        pwr_state;
  logic [31:0]       corr_count;
  logic [31:0]       uncorr_count;
  logic [31:0]       poison_count;
  logic              log_valid;
  logic [ADDR_W-1:0] log_addr;
  logic [SRC_W-1:0]  log_src;
  logic [1:0]        log_part;
  logic              bist_done;
  logic              bist_fail;
  logic              bist_busy;
  logic [3:0]        bist_part_fail;
  logic              bist_fifo_fail;
  logic              part_mbist_start;
  logic              drain_status;
  logic              awake_status;

  // The occupancy that the registers read is staged once at clk_core,
  // because the farthest partition's count has to cross about 700 um of the
  // die to the register block, further than one period reaches.
  logic [3:0][OCC_W-1:0] occupancy_stage;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      occupancy_stage <= '0;
    end else begin
      occupancy_stage <= fq_occupancy;
    end
  end

  wcb_axil_regs u_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .cfg_enable         (cfg_enable),
    .cfg_line_poison    (cfg_line_poison),
    .cfg_age_limit      (cfg_age_limit),
    .cfg_high_water     (cfg_high_water),
    .cfg_credit_init    (cfg_credit_init),
    .cmd_flush          (cmd_flush),
    .cmd_mbist          (cmd_mbist),
    .cmd_err_clear      (cmd_err_clear),
    .st_occupancy       (occupancy_stage),
    .st_fifo_level      (fifo_level),
    .st_pwr_state       (pwr_state),
    .st_drain           (drain_status),
    .st_awake           (awake_status),
    .st_ecc_corr        (corr_count),
    .st_ecc_uncorr      (uncorr_count),
    .st_poison_count    (poison_count),
    .st_err_valid       (log_valid),
    .st_err_addr        (log_addr),
    .st_err_src         (log_src),
    .st_err_part        (log_part),
    .st_mbist_done      (bist_done),
    .st_mbist_fail      (bist_fail),
    .st_mbist_busy      (bist_busy),
    .st_mbist_part_fail (bist_part_fail),
    .st_mbist_fifo_fail (bist_fifo_fail)
  );

  // ==========================================================================
  // Power controller
  // ==========================================================================
  logic iso;
  logic part_rst_n;
  logic pwr_hold;
  logic pwr_drain;
  logic fifo_empty;
  logic mbist_request;
  logic mbist_go;
  logic mbist_finish;

  wcb_pwr_ctrl u_pwr_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .pm_sleep_req (pm_sleep_req),
    .pm_rail_good (pm_rail_good),
    .pm_off_req   (pm_off_req),
    .pm_awake     (pm_awake),
    .part_idle    (st_idle),
    .fifo_empty   (fifo_empty),
    .mbist_req    (mbist_request),
    .mbist_finish (mbist_finish),
    .mbist_go     (mbist_go),
    .part_iso     (iso),
    .part_rst_n   (part_rst_n),
    .part_clk_en  (part_clk_en),
    .hold         (pwr_hold),
    .drain        (pwr_drain),
    .awake        (awake_status),
    .state        (pwr_state)
  );

  // ==========================================================================
  // Partition controls
  // ==========================================================================
  // Every control from the west column reaches the partitions through a
  // register per partition, which the placer puts near that partition, so no
  // single-cycle path crosses the die. Settings take a further stage in the
  // west column, where they also move from clk_axi to clk_core. The stages
  // fill within the eight-cycle minimum of a core reset and take no reset.
  logic [7:0]            age_limit_core;
  logic [OCC_W-1:0]      high_water_core;
  logic [3:0]            iso_stage;
  logic [3:0]            port_iso_stage;
  logic [3:0]            start_stage;
  logic [3:0]            part_drain;

  // The beat clamps of a partition take six equal copies of its isolation
  // stage, one for each FIFO bank's share of the beat, so that no copy drives
  // more than 64 clamps. Synthesis must not join them.
  (* keep *) logic [3:0][5:0] beat_iso_stage;

  always_ff @(posedge core_clk) begin
    age_limit_core  <= cfg_age_limit;
    high_water_core <= cfg_high_water;
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      iso_stage[p]       <= iso;
      beat_iso_stage[p]  <= {6{iso}};
      port_iso_stage[p]  <= iso;
      reset_stage[p]     <= part_rst_n;
      clk_en_stage[p]    <= part_clk_en;
      part_hold[p]       <= pwr_hold | ~cfg_enable;
      part_drain[p]      <= pwr_drain;
      start_stage[p]     <= part_mbist_start;
      part_age_limit[p]  <= age_limit_core;
      part_high_water[p] <= high_water_core;
    end
  end

  // Test-mode forcing follows the last stage, so whatever the chains shift
  // through the stages, the clamps stay open, no partition sequencer starts
  // and the partition reset follows the test reset alone (in the reset
  // controller). The ready clamp also closes with the reset synchronizer of
  // its port.
  assign part_gate_en   = clk_en_stage | {4{test_mode}};
  assign clamp_iso      = iso_stage & {4{~test_mode}};
  assign clamp_beat_iso = beat_iso_stage & {24{~test_mode}};
  assign port_iso       = (port_iso_stage | ~port_rst_n) & {4{~test_mode}};
  assign part_start     = start_stage & {4{~test_mode}};

  // ==========================================================================
  // Flush scheduler
  // ==========================================================================
  logic [6:0] fifo_count;
  logic       flush_active;
  logic       beat_valid;
  logic [3:0] beat_source;

  wcb_flush_sched u_sched (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .fq_cand      (fq_cand),
    .fq_first     (fq_first),
    .fq_nbeats    (fq_nbeats),
    .fq_occupancy (fq_occupancy),
    .fb_valid     (fb_valid),
    .fb_last      (fb_last),
    .cmd_flush    (cmd_flush),
    .power_drain  (part_drain),
    .fifo_count   (fifo_count),
    .fg_grant     (fg_grant),
    .fg_send      (fg_send),
    .fg_drain     (fg_drain),
    .flush_active (flush_active),
    .beat_valid   (beat_valid),
    .beat_source  (beat_source)
  );

  assign drain_status = flush_active | pwr_drain;

  // ==========================================================================
  // Beat selection
  // ==========================================================================
  // Beats are merged with AND-OR on the partition the scheduler last sent to,
  // a flop, so fb_valid is not on the path into the FIFO and the output
  // register. Partitions 0 and 1 are merged beside each other, and 2 and 3
  // likewise. The two kept pair words meet at the FIFO, so one beat bus
  // crosses each half of the north band.
  localparam int BEAT_W = BEAT_ADDR_W + DATA_W + 2 * BYTES + 2;

  logic [3:0][BEAT_W-1:0] part_beat;
  logic [3:0][BEAT_W-1:0] part_pick;
  (* keep *) logic [BEAT_W-1:0] west_beat;
  (* keep *) logic [BEAT_W-1:0] east_beat;
  logic [BEAT_W-1:0]      beat;
  logic [FIFO_W-1:0]      beat_word;

  for (genvar p = 0; p < 4; p++) begin : g_beat
    assign part_beat[p] = {fb_line_poison[p], fb_last[p], fb_addr[p], fb_poison[p], fb_mask[p], fb_data[p]};
    assign part_pick[p] = part_beat[p] & {BEAT_W{beat_source[p]}};
  end

  assign west_beat = part_pick[0] | part_pick[1];
  assign east_beat = part_pick[2] | part_pick[3];
  assign beat      = west_beat | east_beat;
  assign beat_word = {{(FIFO_W-BEAT_W){1'b0}}, beat};

  // ==========================================================================
  // Upward FIFO and port
  // ==========================================================================
  logic              head_valid;
  logic [FIFO_W-1:0] head_word;
  logic              head_pop;
  logic              bist_en;
  logic              bist_wen;
  logic [5:0]        bist_waddr;
  logic [63:0]       bist_wdata;
  logic              bist_ren;
  logic [5:0]        bist_raddr;
  logic [FIFO_W-1:0] bist_rdata;

  wcb_up_fifo u_fifo (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .in_valid   (beat_valid),
    .in_word    (beat_word),
    .head_valid (head_valid),
    .head_word  (head_word),
    .pop        (head_pop),
    .count      (fifo_count),
    .level      (fifo_level),
    .empty      (fifo_empty),
    .bist_en    (bist_en),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_rdata (bist_rdata)
  );

  wcb_up_port u_up_port (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .credit_init      (cfg_credit_init),
    .line_poison_mode (cfg_line_poison),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .pop              (head_pop),
    .up_valid         (up_valid),
    .up_addr          (up_addr),
    .up_data          (up_data),
    .up_mask          (up_mask),
    .up_poison        (up_poison),
    .up_last          (up_last),
    .up_credit        (up_credit)
  );

  // ==========================================================================
  // Error log
  // ==========================================================================
  wcb_err_log u_err_log (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .ecc_corr     (st_ecc_corr),
    .ecc_uncorr   (st_ecc_uncorr),
    .poison       (st_poison),
    .poison_addr  (st_poison_addr),
    .poison_src   (st_poison_src),
    .clear        (cmd_err_clear),
    .corr_count   (corr_count),
    .uncorr_count (uncorr_count),
    .poison_count (poison_count),
    .log_valid    (log_valid),
    .log_addr     (log_addr),
    .log_src      (log_src),
    .log_part     (log_part)
  );

  // ==========================================================================
  // Memory self-test
  // ==========================================================================
  wcb_mbist_ctrl u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cmd_start   (cmd_mbist),
    .mbist_start (mbist_start),
    .request     (mbist_request),
    .go          (mbist_go),
    .finish      (mbist_finish),
    .part_start  (part_mbist_start),
    .part_done   (part_mbist_done),
    .part_fail   (part_mbist_fail),
    .bist_en     (bist_en),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .bist_rdata  (bist_rdata),
    .done        (bist_done),
    .fail        (bist_fail),
    .busy        (bist_busy),
    .part_fail_seen (bist_part_fail),
    .fifo_fail   (bist_fifo_fail),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

endmodule
