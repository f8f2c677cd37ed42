// ============================================================================
// wcb_clamp.sv : isolation clamp on partition outputs
// ============================================================================
module wcb_clamp
  import wcb_pkg::*;
(
  // All arrive already released in test mode. The ready clamp has its own
  // copy at the crossbar port, which also closes in a core reset. The beat
  // takes six copies, one for each FIFO bank's share of its fields.
  input  logic                   iso,
  input  logic [5:0]             beat_iso,
  input  logic                   ready_iso,

  // From the partition
  input  logic                   xb_ready_in,
  input  logic                   fq_cand_in,
  input  logic                   fq_first_in,
  input  logic [2:0]             fq_nbeats_in,
  input  logic [OCC_W-1:0]       fq_occupancy_in,
  input  logic                   fb_valid_in,
  input  logic [BEAT_ADDR_W-1:0] fb_addr_in,
  input  logic [DATA_W-1:0]      fb_data_in,
  input  logic [BYTES-1:0]       fb_mask_in,
  input  logic [BYTES-1:0]       fb_poison_in,
  input  logic                   fb_last_in,
  input  logic                   fb_line_poison_in,
  input  logic                   st_idle_in,
  input  logic [SECTORS-1:0]     st_ecc_corr_in,
  input  logic [SECTORS-1:0]     st_ecc_uncorr_in,
  input  logic                   st_poison_in,
  input  logic [ADDR_W-1:0]      st_poison_addr_in,
  input  logic [SRC_W-1:0]       st_poison_src_in,
  input  logic [PART_CHAINS-1:0] scan_out_in,
  input  logic                   mbist_done_in,
  input  logic                   mbist_fail_in,

  // To the top
  output logic                   xb_ready,
  output logic                   fq_cand,
  output logic                   fq_first,
  output logic [2:0]             fq_nbeats,
  output logic [OCC_W-1:0]       fq_occupancy,
  output logic                   fb_valid,
  output logic [BEAT_ADDR_W-1:0] fb_addr,
  output logic [DATA_W-1:0]      fb_data,
  output logic [BYTES-1:0]       fb_mask,
  output logic [BYTES-1:0]       fb_poison,
  output logic                   fb_last,
  output logic                   fb_line_poison,
  output logic                   st_idle,
  output logic [SECTORS-1:0]     st_ecc_corr,
  output logic [SECTORS-1:0]     st_ecc_uncorr,
  output logic                   st_poison,
  output logic [ADDR_W-1:0]      st_poison_addr,
  output logic [SRC_W-1:0]       st_poison_src,
  output logic [PART_CHAINS-1:0] scan_out,
  output logic                   mbist_done,
  output logic                   mbist_fail
);

  logic       pass;
  logic [5:0] beat_pass;

  assign pass      = ~iso;
  assign beat_pass = ~beat_iso;

  // Handshake and status
  assign xb_ready       = xb_ready_in & ~ready_iso;
  assign fq_cand        = fq_cand_in & pass;
  assign fq_first       = fq_first_in & pass;
  assign fq_nbeats      = fq_nbeats_in & {3{pass}};
  assign fq_occupancy   = fq_occupancy_in & {OCC_W{pass}};
  assign st_idle        = st_idle_in & pass;
  assign mbist_done     = mbist_done_in & pass;
  assign mbist_fail     = mbist_fail_in & pass;

  // Flush beat, by FIFO bank
  assign fb_data        = fb_data_in & {{64{beat_pass[3]}}, {64{beat_pass[2]}}, {64{beat_pass[1]}}, {64{beat_pass[0]}}};
  assign fb_mask        = fb_mask_in & {BYTES{beat_pass[4]}};
  assign fb_poison      = fb_poison_in & {BYTES{beat_pass[4]}};
  assign fb_addr        = fb_addr_in & {BEAT_ADDR_W{beat_pass[5]}};
  assign fb_last        = fb_last_in & beat_pass[5];
  assign fb_line_poison = fb_line_poison_in & beat_pass[5];
  assign fb_valid       = fb_valid_in & pass;

  // Error events
  assign st_ecc_corr    = st_ecc_corr_in & {SECTORS{pass}};
  assign st_ecc_uncorr  = st_ecc_uncorr_in & {SECTORS{pass}};
  assign st_poison      = st_poison_in & pass;
  assign st_poison_addr = st_poison_addr_in & {ADDR_W{pass}};
  assign st_poison_src  = st_poison_src_in & {SRC_W{pass}};

  // Scan
  assign scan_out       = scan_out_in & {PART_CHAINS{pass}};

endmodule
