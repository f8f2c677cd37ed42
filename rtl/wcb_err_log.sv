// ============================================================================
// wcb_err_log.sv : error counters and first poisoned-write log
// ============================================================================
module wcb_err_log
  import wcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Partition events, after the clamps
  input  logic [4*SECTORS-1:0]   ecc_corr,
  input  logic [4*SECTORS-1:0]   ecc_uncorr,
  input  logic [3:0]             poison,
  input  logic [4*ADDR_W-1:0]    poison_addr,
  input  logic [4*SRC_W-1:0]     poison_src,

  input  logic                   clear,

  // Register values
  output logic [31:0]            corr_count,
  output logic [31:0]            uncorr_count,
  output logic [31:0]            poison_count,
  output logic                   log_valid,
  output logic [ADDR_W-1:0]      log_addr,
  output logic [SRC_W-1:0]       log_src,
  output logic [1:0]             log_part
);

  // ==========================================================================
  // Arrival register
  // ==========================================================================
  // Events are registered where they arrive from the partition row and are
  // counted one cycle later.
  logic [4*SECTORS-1:0] corr_arrived;
  logic [4*SECTORS-1:0] uncorr_arrived;
  logic [3:0]           poison_arrived;
  logic [4*ADDR_W-1:0]  addr_arrived;
  logic [4*SRC_W-1:0]   src_arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_arrived   <= '0;
      uncorr_arrived <= '0;
      poison_arrived <= 4'b0000;
    end else begin
      corr_arrived   <= ecc_corr;
      uncorr_arrived <= ecc_uncorr;
      poison_arrived <= poison;
    end
  end

  always_ff @(posedge clk) begin
    addr_arrived <= poison_addr;
    src_arrived  <= poison_src;
  end

  // ==========================================================================
  // Event register
  // ==========================================================================
  // Every pulse of a cycle is counted, so the pulses are summed first and
  // the sums registered ahead of the 32-bit adders.
  logic [4:0]        corr_sum;
  logic [4:0]        uncorr_sum;
  logic [2:0]        poison_sum;
  logic              first_valid;
  logic [1:0]        first_part;
  logic [4:0]        corr_step;
  logic [4:0]        uncorr_step;
  logic [2:0]        poison_step;
  logic              event_valid;
  logic [1:0]        event_part;
  logic [ADDR_W-1:0] event_addr;
  logic [SRC_W-1:0]  event_src;

  always_comb begin
    corr_sum   = 5'd0;
    uncorr_sum = 5'd0;
    poison_sum = 3'd0;
    for (int i = 0; i < 4*SECTORS; i++) begin
      corr_sum   = corr_sum + {4'd0, corr_arrived[i]};
      uncorr_sum = uncorr_sum + {4'd0, uncorr_arrived[i]};
    end
    for (int p = 0; p < 4; p++) begin
      poison_sum = poison_sum + {2'd0, poison_arrived[p]};
    end
  end

  // Lowest partition first when several log in one cycle
  always_comb begin
    first_valid = |poison_arrived;
    first_part  = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (poison_arrived[p]) begin
        first_part = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_step   <= 5'd0;
      uncorr_step <= 5'd0;
      poison_step <= 3'd0;
      event_valid <= 1'b0;
      event_part  <= 2'd0;
      event_addr  <= '0;
      event_src   <= '0;
    end else begin
      corr_step   <= corr_sum;
      uncorr_step <= uncorr_sum;
      poison_step <= poison_sum;
      event_valid <= first_valid;
      event_part  <= first_part;
      event_addr  <= addr_arrived[ADDR_W*first_part +: ADDR_W];
      event_src   <= src_arrived[SRC_W*first_part +: SRC_W];
    end
  end

  // ==========================================================================
  // Counters and log
  // ==========================================================================
  // A clear wins over events of the same cycle.
  logic [32:0] corr_next;
  logic [32:0] uncorr_next;
  logic [32:0] poison_next;

  assign corr_next   = {1'b0, corr_count} + {28'd0, corr_step};
  assign uncorr_next = {1'b0, uncorr_count} + {28'd0, uncorr_step};
  assign poison_next = {1'b0, poison_count} + {30'd0, poison_step};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      corr_count   <= 32'd0;
      uncorr_count <= 32'd0;
      poison_count <= 32'd0;
      log_valid    <= 1'b0;
      log_addr     <= '0;
      log_src      <= '0;
      log_part     <= 2'd0;
    end else begin
      corr_count   <= corr_next[32] ? 32'hffff_ffff : corr_next[31:0];
      uncorr_count <= uncorr_next[32] ? 32'hffff_ffff : uncorr_next[31:0];
      poison_count <= poison_next[32] ? 32'hffff_ffff : poison_next[31:0];
      if (event_valid && !log_valid) begin
        log_valid <= 1'b1;
        log_addr  <= event_addr;
        log_src   <= event_src;
        log_part  <= event_part;
      end
    end
  end

endmodule
