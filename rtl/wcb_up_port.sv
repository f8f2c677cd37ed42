// ============================================================================
// wcb_up_port.sv : credit-based upward beat output
// ============================================================================
module wcb_up_port
  import wcb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Settings
  input  logic [7:0]             credit_init,
  input  logic                   line_poison_mode,

  // FIFO head
  input  logic                   head_valid,
  input  logic [FIFO_W-1:0]      head_word,
  output logic                   pop,

  // Upward port
  output logic                   up_valid,
  output logic [BEAT_ADDR_W-1:0] up_addr,
  output logic [DATA_W-1:0]      up_data,
  output logic [BYTES-1:0]       up_mask,
  output logic [BYTES-1:0]       up_poison,
  output logic                   up_last,
  input  logic                   up_credit
);

  // ==========================================================================
  // Beat fields
  // ==========================================================================
  logic [DATA_W-1:0]      beat_data;
  logic [BYTES-1:0]       beat_mask;
  logic [BYTES-1:0]       beat_poison;
  logic [BEAT_ADDR_W-1:0] beat_addr;
  logic                   beat_last;
  logic                   beat_line_poison;
  logic [BYTES-1:0]       send_poison;

  assign beat_data        = head_word[0 +: DATA_W];
  assign beat_mask        = head_word[DATA_W +: BYTES];
  assign beat_poison      = head_word[DATA_W+BYTES +: BYTES];
  assign beat_addr        = head_word[DATA_W+2*BYTES +: BEAT_ADDR_W];
  assign beat_last        = head_word[DATA_W+2*BYTES+BEAT_ADDR_W];
  assign beat_line_poison = head_word[DATA_W+2*BYTES+BEAT_ADDR_W+1];

  // The option is a clk_axi register in the west column and is taken into
  // clk_core here first.
  logic line_poison_on;

  always_ff @(posedge clk) begin
    line_poison_on <= line_poison_mode;
  end

  assign send_poison = (line_poison_on & beat_line_poison) ? beat_mask : beat_poison;

  // ==========================================================================
  // Credits
  // ==========================================================================
  // Credits returned in one cycle are usable from the cycle after next,
  // because up_credit is registered at the port.
  logic       credit_in;
  logic [8:0] credits;

  // A credit registered in this cycle is spent at once, so a beat that
  // waited in the FIFO leaves within the specified three cycles.
  assign pop = head_valid & ((credits != 9'd0) | credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= {1'b0, credit_init};
    end else begin
      credit_in <= up_credit;
      credits   <= credits + {8'd0, credit_in} - {8'd0, pop};
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      up_addr   <= '0;
      up_data   <= '0;
      up_mask   <= '0;
      up_poison <= '0;
      up_last   <= 1'b0;
    end else begin
      valid_q <= pop;
      if (pop) begin
        up_addr   <= beat_addr;
        up_data   <= beat_data;
        up_mask   <= beat_mask;
        up_poison <= send_poison;
        up_last   <= beat_last;
      end
    end
  end

  // The gate keeps up_valid low from the first cycle of a core reset.
  assign up_valid = valid_q & rst_n;

endmodule
