// ============================================================================
// wcb_axil_regs.sv : AXI4-Lite slave and control registers
// ============================================================================
module wcb_axil_regs
  import wcb_pkg::*;
(
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  // AXI4-Lite slave
  input  logic                 axil_awvalid,
  output logic                 axil_awready,
  input  logic [11:0]          axil_awaddr,
  input  logic                 axil_wvalid,
  output logic                 axil_wready,
  input  logic [31:0]          axil_wdata,
  input  logic [3:0]           axil_wstrb,
  output logic                 axil_bvalid,
  input  logic                 axil_bready,
  output logic [1:0]           axil_bresp,
  input  logic                 axil_arvalid,
  output logic                 axil_arready,
  input  logic [11:0]          axil_araddr,
  output logic                 axil_rvalid,
  input  logic                 axil_rready,
  output logic [31:0]          axil_rdata,
  output logic [1:0]           axil_rresp,

  // Settings, clk_axi registers
  output logic                 cfg_enable,
  output logic                 cfg_line_poison,
  output logic [7:0]           cfg_age_limit,
  output logic [OCC_W-1:0]     cfg_high_water,
  output logic [7:0]           cfg_credit_init,

  // One-cycle commands on clk_core
  output logic                 cmd_flush,
  output logic                 cmd_mbist,
  output logic                 cmd_err_clear,

  // Status, clk_core registers
  input  logic [4*OCC_W-1:0]   st_occupancy,
  input  logic [6:0]           st_fifo_level,
  input  logic [2:0]           st_pwr_state,
  input  logic                 st_drain,
  input  logic                 st_awake,
  input  logic [31:0]          st_ecc_corr,
  input  logic [31:0]          st_ecc_uncorr,
  input  logic [31:0]          st_poison_count,
  input  logic                 st_err_valid,
  input  logic [ADDR_W-1:0]    st_err_addr,
  input  logic [SRC_W-1:0]     st_err_src,
  input  logic [1:0]           st_err_part,
  input  logic                 st_mbist_done,
  input  logic                 st_mbist_fail,
  input  logic                 st_mbist_busy,
  input  logic [3:0]           st_mbist_part_fail,
  input  logic                 st_mbist_fifo_fail
);

  // ==========================================================================
  // Write channel
  // ==========================================================================
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_held;
  logic [11:2] aw_addr_q;
  logic        w_held;
  logic [7:0]  w_data_q;
  logic        w_strb_q;

  logic        aw_take;
  logic        w_take;
  logic        aw_have;
  logic        w_have;
  logic        do_write;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic [9:0]  write_word;
  logic [7:0]  write_data;
  logic        write_strb;

  assign aw_take  = axil_awvalid & awready_q;
  assign w_take   = axil_wvalid & wready_q;
  assign aw_have  = aw_held | aw_take;
  assign w_have   = w_held | w_take;
  assign do_write = aw_have & w_have;

  assign aw_held_next = aw_have & ~do_write;
  assign w_held_next  = w_have & ~do_write;
  assign bvalid_next  = do_write | (bvalid_q & ~axil_bready);

  // The register is written at the edge that completes the later of the two
  // handshakes, which the flush latency depends on. Every writable field
  // sits in byte 0.
  assign write_word = aw_held ? aw_addr_q : axil_awaddr[11:2];
  assign write_data = w_held ? w_data_q : axil_wdata[7:0];
  assign write_strb = w_held ? w_strb_q : axil_wstrb[0];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q  <= ~w_held_next & ~bvalid_next;
      bvalid_q  <= bvalid_next;
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr_q <= axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= axil_wdata[7:0];
      w_strb_q <= axil_wstrb[0];
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================
  logic write_ctrl;
  logic write_clear;
  logic flush_axi;
  logic mbist_axi;
  logic clear_axi;

  assign write_ctrl  = do_write & (write_word == REG_CTRL[11:2]) & write_strb;
  assign write_clear = do_write & (write_word == REG_ERR_CLEAR[11:2]) & write_strb;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      cfg_enable      <= 1'b1;
      cfg_line_poison <= 1'b0;
      cfg_age_limit   <= AGE_LIMIT_RESET;
      cfg_high_water  <= HIGH_WATER_RESET;
      cfg_credit_init <= CREDIT_INIT_RESET;
      flush_axi       <= 1'b0;
      mbist_axi       <= 1'b0;
      clear_axi       <= 1'b0;
    end else begin
      if (write_ctrl) begin
        cfg_enable      <= write_data[0];
        cfg_line_poison <= write_data[1];
      end
      if (do_write & (write_word == REG_AGE_LIMIT[11:2]) & write_strb) begin
        cfg_age_limit <= write_data[7:0];
      end
      if (do_write & (write_word == REG_HIGH_WATER[11:2]) & write_strb) begin
        cfg_high_water <= write_data[OCC_W-1:0];
      end
      if (do_write & (write_word == REG_CREDIT_INIT[11:2]) & write_strb) begin
        cfg_credit_init <= write_data[7:0];
      end
      flush_axi <= write_ctrl & write_data[2];
      mbist_axi <= write_ctrl & write_data[3];
      clear_axi <= write_clear & write_data[0];
    end
  end

  // ==========================================================================
  // Commands into clk_core
  // ==========================================================================
  // A command flop stays high for one clk_axi cycle, which is two clk_core
  // cycles, so the core side acts on its rising edge only.
  logic flush_seen;
  logic mbist_seen;
  logic clear_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_seen <= 1'b0;
      mbist_seen <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      flush_seen <= flush_axi;
      mbist_seen <= mbist_axi;
      clear_seen <= clear_axi;
    end
  end

  assign cmd_flush     = flush_axi & ~flush_seen;
  assign cmd_mbist     = mbist_axi & ~mbist_seen;
  assign cmd_err_clear = clear_axi & ~clear_seen;

  // ==========================================================================
  // Read channel
  // ==========================================================================
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        ar_take;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign ar_take     = axil_arvalid & arready_q;
  assign rvalid_next = ar_take | (rvalid_q & ~axil_rready);

  // Core-domain values are sampled directly, because clk_axi is a divided
  // clock with rising edges aligned to clk_core.
  always_comb begin
    read_value = 32'd0;
    case (axil_araddr[11:2])
      REG_CTRL[11:2]: begin
        read_value[0] = cfg_enable;
        read_value[1] = cfg_line_poison;
      end
      REG_AGE_LIMIT[11:2]: begin
        read_value[7:0] = cfg_age_limit;
      end
      REG_HIGH_WATER[11:2]: begin
        read_value[OCC_W-1:0] = cfg_high_water;
      end
      REG_CREDIT_INIT[11:2]: begin
        read_value[7:0] = cfg_credit_init;
      end
      REG_OCCUPANCY[11:2]: begin
        read_value[6:0]   = st_occupancy[0*OCC_W +: OCC_W];
        read_value[14:8]  = st_occupancy[1*OCC_W +: OCC_W];
        read_value[22:16] = st_occupancy[2*OCC_W +: OCC_W];
        read_value[30:24] = st_occupancy[3*OCC_W +: OCC_W];
      end
      REG_STATUS[11:2]: begin
        read_value[6:0]  = st_fifo_level;
        read_value[10:8] = st_pwr_state;
        read_value[12]   = st_drain;
        read_value[13]   = st_awake;
      end
      REG_ECC_CORR[11:2]: begin
        read_value = st_ecc_corr;
      end
      REG_ECC_UNCORR[11:2]: begin
        read_value = st_ecc_uncorr;
      end
      REG_POISON_CNT[11:2]: begin
        read_value = st_poison_count;
      end
      REG_ERR_ADDR_LO[11:2]: begin
        read_value = st_err_addr[31:0];
      end
      REG_ERR_ADDR_HI[11:2]: begin
        read_value[7:0]   = st_err_addr[39:32];
        read_value[19:8]  = st_err_src;
        read_value[21:20] = st_err_part;
        read_value[31]    = st_err_valid;
      end
      REG_MBIST[11:2]: begin
        read_value[0]   = st_mbist_done;
        read_value[1]   = st_mbist_fail;
        read_value[2]   = st_mbist_busy;
        read_value[7:4] = st_mbist_part_fail;
        read_value[8]   = st_mbist_fifo_fail;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rdata_q   <= 32'd0;
    end else begin
      arready_q <= ~rvalid_next;
      rvalid_q  <= rvalid_next;
      if (ar_take) begin
        rdata_q <= read_value;
      end
    end
  end

  // ==========================================================================
  // Port outputs
  // ==========================================================================
  // Handshake outputs are gated with the synchronized reset so that no
  // transfer completes in the cycle the reset reaches the flops.
  assign axil_awready = awready_q & axi_rst_n;
  assign axil_wready  = wready_q & axi_rst_n;
  assign axil_bvalid  = bvalid_q & axi_rst_n;
  assign axil_arready = arready_q & axi_rst_n;
  assign axil_rvalid  = rvalid_q & axi_rst_n;
  assign axil_rdata   = rdata_q;
  assign axil_bresp   = 2'b00;
  assign axil_rresp   = 2'b00;

endmodule
