// ============================================================================
// wcb_pkg.sv : shared widths and register map
// ============================================================================
package wcb_pkg;

  // Crossbar write
  localparam int ADDR_W     = 40;
  localparam int DATA_W     = 256;
  localparam int BYTES      = 32;
  localparam int SRC_W      = 12;

  // Lines and entries
  localparam int ENTRIES    = 64;
  localparam int ENTRY_W    = 6;
  localparam int SECTORS    = 4;
  localparam int TAG_W      = 33;     // address bits [39:7]
  localparam int OCC_W      = 7;      // 0 to 64

  // Upward beat
  localparam int BEAT_ADDR_W = 35;    // address bits [39:5]
  localparam int FIFO_DEPTH  = 64;
  localparam int FIFO_W      = 384;   // six 64x64 register files

  // SEC-DED, two (137,128) halves per sector
  localparam int CHECK_W    = 9;
  localparam int SECT_CHECK = 18;
  localparam int CHECK_MACRO_W = 21;

  // Scan
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS  = 4;
  localparam int ALL_CHAINS  = 36;

  // Register map, byte addresses on the 12-bit AXI4-Lite port
  localparam logic [11:0] REG_CTRL        = 12'h000;
  localparam logic [11:0] REG_AGE_LIMIT   = 12'h004;
  localparam logic [11:0] REG_HIGH_WATER  = 12'h008;
  localparam logic [11:0] REG_CREDIT_INIT = 12'h00C;
  localparam logic [11:0] REG_OCCUPANCY   = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_ECC_CORR    = 12'h018;
  localparam logic [11:0] REG_ECC_UNCORR  = 12'h01C;
  localparam logic [11:0] REG_POISON_CNT  = 12'h020;
  localparam logic [11:0] REG_ERR_ADDR_LO = 12'h024;
  localparam logic [11:0] REG_ERR_ADDR_HI = 12'h028;
  localparam logic [11:0] REG_ERR_CLEAR   = 12'h02C;
  localparam logic [11:0] REG_MBIST       = 12'h030;

  // Register defaults
  localparam logic [7:0]  AGE_LIMIT_RESET   = 8'd64;
  localparam logic [6:0]  HIGH_WATER_RESET  = 7'd48;
  localparam logic [7:0]  CREDIT_INIT_RESET = 8'd16;

  // Power controller states, as read in STATUS
  localparam logic [2:0] PWR_AWAKE    = 3'd0;
  localparam logic [2:0] PWR_DRAIN    = 3'd1;
  localparam logic [2:0] PWR_OFF_REQ  = 3'd2;
  localparam logic [2:0] PWR_OFF      = 3'd3;
  localparam logic [2:0] PWR_WAKE     = 3'd4;
  localparam logic [2:0] PWR_MBIST    = 3'd5;

endpackage
