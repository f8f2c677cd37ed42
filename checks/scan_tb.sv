// ============================================================================
// scan_tb.sv : shift patterns through every stitched scan chain
// ============================================================================
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int MARGIN = 100;

  // ==========================================================================
  // Stimulus and design
  // ==========================================================================
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  always #5 scan_clk = ~scan_clk;

`ifdef SCAN_TOP
  logic         clk_core     = 1'b0;
  logic         clk_axi      = 1'b0;
  logic         rst_core_n   = 1'b1;
  logic         axil_aresetn = 1'b1;
  logic         xb0_valid    = 1'b0;
  logic         xb1_valid    = 1'b0;
  logic         xb2_valid    = 1'b0;
  logic         xb3_valid    = 1'b0;
  logic         xb0_ready;
  logic         xb1_ready;
  logic         xb2_ready;
  logic         xb3_ready;
  logic [39:0]  xb_addr      = '0;
  logic [255:0] xb_data      = '0;
  logic [31:0]  xb_bytes     = '0;
  logic [11:0]  xb_src       = '0;
  logic         up_valid;
  logic [34:0]  up_addr;
  logic [255:0] up_data;
  logic [31:0]  up_mask;
  logic [31:0]  up_poison;
  logic         up_last;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         pm_off_req;
  logic         pm_awake;
  logic         mbist_done;
  logic         mbist_fail;

  // Functional inputs rest, the rail is on and both resets are inactive.
  wcb_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_axi      (clk_axi),
    .axil_aresetn (axil_aresetn),
    .xb0_valid    (xb0_valid),
    .xb0_ready    (xb0_ready),
    .xb0_addr     (xb_addr),
    .xb0_data     (xb_data),
    .xb0_be       (xb_bytes),
    .xb0_poison   (xb_bytes),
    .xb0_src      (xb_src),
    .xb1_valid    (xb1_valid),
    .xb1_ready    (xb1_ready),
    .xb1_addr     (xb_addr),
    .xb1_data     (xb_data),
    .xb1_be       (xb_bytes),
    .xb1_poison   (xb_bytes),
    .xb1_src      (xb_src),
    .xb2_valid    (xb2_valid),
    .xb2_ready    (xb2_ready),
    .xb2_addr     (xb_addr),
    .xb2_data     (xb_data),
    .xb2_be       (xb_bytes),
    .xb2_poison   (xb_bytes),
    .xb2_src      (xb_src),
    .xb3_valid    (xb3_valid),
    .xb3_ready    (xb3_ready),
    .xb3_addr     (xb_addr),
    .xb3_data     (xb_data),
    .xb3_be       (xb_bytes),
    .xb3_poison   (xb_bytes),
    .xb3_src      (xb_src),
    .up_valid     (up_valid),
    .up_addr      (up_addr),
    .up_data      (up_data),
    .up_mask      (up_mask),
    .up_poison    (up_poison),
    .up_last      (up_last),
    .up_credit    (1'b0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .pm_sleep_req (1'b0),
    .pm_rail_good (1'b1),
    .pm_off_req   (pm_off_req),
    .pm_awake     (pm_awake),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start  (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  localparam int FIRST_TOP_CHAIN = 32;
`else
  logic         xb_ready;
  logic         fq_cand;
  logic         fq_first;
  logic [2:0]   fq_nbeats;
  logic [6:0]   fq_occupancy;
  logic         fb_valid;
  logic [34:0]  fb_addr;
  logic [255:0] fb_data;
  logic [31:0]  fb_mask;
  logic [31:0]  fb_poison;
  logic         fb_last;
  logic         fb_line_poison;
  logic         st_idle;
  logic [3:0]   st_ecc_corr;
  logic [3:0]   st_ecc_uncorr;
  logic         st_poison;
  logic [39:0]  st_poison_addr;
  logic [11:0]  st_poison_src;
  logic         mbist_done;
  logic         mbist_fail;

  // The partition's clock is the test clock itself, as after the top's mux.
  wcb_part dut (
    .clk            (scan_clk),
    .rst_n          (1'b1),
    .xb_valid       (1'b0),
    .xb_ready       (xb_ready),
    .xb_addr        (40'd0),
    .xb_data        (256'd0),
    .xb_be          (32'd0),
    .xb_poison      (32'd0),
    .xb_src         (12'd0),
    .fq_cand        (fq_cand),
    .fq_first       (fq_first),
    .fq_nbeats      (fq_nbeats),
    .fq_occupancy   (fq_occupancy),
    .fg_grant       (1'b0),
    .fg_send        (1'b0),
    .fg_drain       (1'b0),
    .fg_hold        (1'b0),
    .fb_valid       (fb_valid),
    .fb_addr        (fb_addr),
    .fb_data        (fb_data),
    .fb_mask        (fb_mask),
    .fb_poison      (fb_poison),
    .fb_last        (fb_last),
    .fb_line_poison (fb_line_poison),
    .cfg_age_limit  (8'd0),
    .cfg_high_water (7'd0),
    .st_idle        (st_idle),
    .st_ecc_corr    (st_ecc_corr),
    .st_ecc_uncorr  (st_ecc_uncorr),
    .st_poison      (st_poison),
    .st_poison_addr (st_poison_addr),
    .st_poison_src  (st_poison_src),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_start    (1'b0),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  localparam int FIRST_TOP_CHAIN = CHAINS;
`endif

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets a walking one, seven zeros, 32 alternating bits in its
  // own phase and then its own pseudo-random bits, so that a short, long,
  // crossed or stuck chain shows a mismatch.
  function automatic bit pattern_bit(int chain, int index, ref logic [15:0] lfsr);
    if (index == 0) begin
      lfsr = 16'hACE1 ^ 16'(chain * 40503);
      return 1'b1;
    end
    if (index < 8) begin
      return 1'b0;
    end
    if (index < 40) begin
      return 1'((index ^ chain) & 1);
    end
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  int max_part_length;
  int max_top_length;
  int part_cycles;
  int total_cycles;
  int start [CHAINS];
  bit stream [CHAINS][];

  initial begin
    logic [15:0] lfsr;
    max_part_length = 0;
    max_top_length  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain < FIRST_TOP_CHAIN) begin
        max_part_length = CHAIN_LENGTH[chain] > max_part_length ? CHAIN_LENGTH[chain] : max_part_length;
      end else begin
        max_top_length = CHAIN_LENGTH[chain] > max_top_length ? CHAIN_LENGTH[chain] : max_top_length;
      end
    end

    // At the top the top's own chains first hold a constant that loads the
    // isolation flop with 1 while the partition chains shift, and then shift
    // their own patterns.
    part_cycles  = max_part_length + MARGIN;
    total_cycles = part_cycles;
    if (FIRST_TOP_CHAIN < CHAINS) begin
      total_cycles = part_cycles + max_top_length + MARGIN;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      start[chain]  = chain < FIRST_TOP_CHAIN ? 0 : part_cycles;
      stream[chain] = new[total_cycles];
      for (int index = 0; index < total_cycles; index++) begin
`ifdef SCAN_TOP
        if (index < start[chain]) begin
          stream[chain][index] = CHAIN_FILL[chain];
          continue;
        end
`endif
        stream[chain][index] = pattern_bit(chain, index - start[chain], lfsr);
      end
    end
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // scan_in changes on the falling edge. After rising edge n+1 a chain of
  // length L shows at scan_out the bit driven before edge n+2-L, and the
  // unknown start state before that.
  int errors       = 0;
  int compared     = 0;
  int iso_cycles   = 0;
  int chain_errors [CHAINS];

  task automatic report_mismatch(int chain, int cycle, logic seen, logic expected);
    chain_errors[chain]++;
    errors++;
    if (chain_errors[chain] <= 3) begin
      $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
    end
  endtask

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_errors[chain] = 0;
      scan_in[chain]      = stream[chain][0];
    end

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   source;
        logic expected;
        source   = cycle + 1 - CHAIN_LENGTH[chain];
        expected = source < 0 ? 1'bx : stream[chain][source] ^ CHAIN_INVERT[chain];
        if (scan_out[chain] !== expected) begin
          report_mismatch(chain, cycle, scan_out[chain], expected);
        end
        compared++;
        if (cycle + 1 < total_cycles) begin
          scan_in[chain] = stream[chain][cycle + 1];
        end
      end

`ifdef SCAN_TOP
      // Isolation and off request held by their flops
      // After rising edge n+1 the flop at position p holds bit n-p.
      if (cycle >= ISO_POSITION && cycle < part_cycles) begin
        iso_cycles++;
        if (`ISO_FLOP_QN !== 1'b0) begin
          errors++;
          $display("MISMATCH isolation flop not loaded with 1 at cycle %0d", cycle);
        end
      end
      if (OFF_LOADED && cycle >= OFF_POSITION && cycle < part_cycles) begin
        if (`OFF_FLOP_QN !== 1'b0) begin
          errors++;
          $display("MISMATCH off request flop not loaded with 1 at cycle %0d", cycle);
        end
      end
      if (pm_off_req !== 1'b0) begin
        errors++;
        $display("MISMATCH pm_off_req is %b in shift at cycle %0d", pm_off_req, cycle);
      end
`endif
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  inverts %0d  errors %0d", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERT[chain], chain_errors[chain]);
    end
`ifdef SCAN_TOP
    $display("isolation flop held at 1 for %0d shift cycles of the partition chains", iso_cycles);
`endif
    if (errors != 0) begin
      $error("SCAN FAIL: %0d mismatches in %0d compares over %0d cycles", errors, compared, total_cycles);
    end else begin
      $display("SCAN PASS: %0d chains, %0d compares over %0d cycles", CHAINS, compared, total_cycles);
    end
    $finish;
  end

endmodule
