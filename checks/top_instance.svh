// ============================================================================
// top_instance.svh : clocks, port signals and wcb_top for the RTL checks
// ============================================================================

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------
// clk_axi toggles on every rising edge of clk_core, so its rising edges fall
// on every other clk_core rising edge as the block expects.
logic   clk_core = 1'b0;
logic   clk_axi  = 1'b0;
logic   scan_clk = 1'b0;
longint cycle    = 0;

always #333ps clk_core = ~clk_core;
always #5ns   scan_clk = ~scan_clk;

always @(posedge clk_core) begin
  clk_axi <= ~clk_axi;
  cycle   <= cycle + 1;
end

// ----------------------------------------------------------------------------
// Ports
// ----------------------------------------------------------------------------
logic                   rst_core_n   = 1'b0;
logic                   axil_aresetn = 1'b0;

logic [3:0]             xb_valid     = '0;
logic [3:0]             xb_ready;
logic [ADDR_W-1:0]      xb_addr   [4];
logic [DATA_W-1:0]      xb_data   [4];
logic [BYTES-1:0]       xb_be     [4];
logic [BYTES-1:0]       xb_poison [4];
logic [SRC_W-1:0]       xb_src    [4];

logic                   up_valid;
logic [BEAT_ADDR_W-1:0] up_addr;
logic [DATA_W-1:0]      up_data;
logic [BYTES-1:0]       up_mask;
logic [BYTES-1:0]       up_poison;
logic                   up_last;
logic                   up_credit    = 1'b0;

logic                   axil_awvalid = 1'b0;
logic                   axil_awready;
logic [11:0]            axil_awaddr  = '0;
logic                   axil_wvalid  = 1'b0;
logic                   axil_wready;
logic [31:0]            axil_wdata   = '0;
logic [3:0]             axil_wstrb   = '0;
logic                   axil_bvalid;
logic                   axil_bready  = 1'b1;
logic [1:0]             axil_bresp;
logic                   axil_arvalid = 1'b0;
logic                   axil_arready;
logic [11:0]            axil_araddr  = '0;
logic                   axil_rvalid;
logic                   axil_rready  = 1'b1;
logic [31:0]            axil_rdata;
logic [1:0]             axil_rresp;

logic                   pm_sleep_req = 1'b0;
logic                   pm_rail_good = 1'b1;
logic                   pm_off_req;
logic                   pm_awake;

logic                   test_mode    = 1'b0;
logic                   scan_en      = 1'b0;
logic [ALL_CHAINS-1:0]  scan_in      = '0;
logic [ALL_CHAINS-1:0]  scan_out;
logic                   mbist_start  = 1'b0;
logic                   mbist_done;
logic                   mbist_fail;

initial begin
  for (int port = 0; port < 4; port++) begin
    xb_addr[port]   = '0;
    xb_data[port]   = '0;
    xb_be[port]     = '0;
    xb_poison[port] = '0;
    xb_src[port]    = '0;
  end
end

// ----------------------------------------------------------------------------
// Design
// ----------------------------------------------------------------------------
wcb_top dut (
  .clk_core     (clk_core),
  .rst_core_n   (rst_core_n),
  .clk_axi      (clk_axi),
  .axil_aresetn (axil_aresetn),
  .xb0_valid    (xb_valid[0]),
  .xb0_ready    (xb_ready[0]),
  .xb0_addr     (xb_addr[0]),
  .xb0_data     (xb_data[0]),
  .xb0_be       (xb_be[0]),
  .xb0_poison   (xb_poison[0]),
  .xb0_src      (xb_src[0]),
  .xb1_valid    (xb_valid[1]),
  .xb1_ready    (xb_ready[1]),
  .xb1_addr     (xb_addr[1]),
  .xb1_data     (xb_data[1]),
  .xb1_be       (xb_be[1]),
  .xb1_poison   (xb_poison[1]),
  .xb1_src      (xb_src[1]),
  .xb2_valid    (xb_valid[2]),
  .xb2_ready    (xb_ready[2]),
  .xb2_addr     (xb_addr[2]),
  .xb2_data     (xb_data[2]),
  .xb2_be       (xb_be[2]),
  .xb2_poison   (xb_poison[2]),
  .xb2_src      (xb_src[2]),
  .xb3_valid    (xb_valid[3]),
  .xb3_ready    (xb_ready[3]),
  .xb3_addr     (xb_addr[3]),
  .xb3_data     (xb_data[3]),
  .xb3_be       (xb_be[3]),
  .xb3_poison   (xb_poison[3]),
  .xb3_src      (xb_src[3]),
  .up_valid     (up_valid),
  .up_addr      (up_addr),
  .up_data      (up_data),
  .up_mask      (up_mask),
  .up_poison    (up_poison),
  .up_last      (up_last),
  .up_credit    (up_credit),
  .axil_awvalid (axil_awvalid),
  .axil_awready (axil_awready),
  .axil_awaddr  (axil_awaddr),
  .axil_wvalid  (axil_wvalid),
  .axil_wready  (axil_wready),
  .axil_wdata   (axil_wdata),
  .axil_wstrb   (axil_wstrb),
  .axil_bvalid  (axil_bvalid),
  .axil_bready  (axil_bready),
  .axil_bresp   (axil_bresp),
  .axil_arvalid (axil_arvalid),
  .axil_arready (axil_arready),
  .axil_araddr  (axil_araddr),
  .axil_rvalid  (axil_rvalid),
  .axil_rready  (axil_rready),
  .axil_rdata   (axil_rdata),
  .axil_rresp   (axil_rresp),
  .pm_sleep_req (pm_sleep_req),
  .pm_rail_good (pm_rail_good),
  .pm_off_req   (pm_off_req),
  .pm_awake     (pm_awake),
  .test_mode    (test_mode),
  .scan_en      (scan_en),
  .scan_clk     (scan_clk),
  .scan_in      (scan_in),
  .scan_out     (scan_out),
  .mbist_start  (mbist_start),
  .mbist_done   (mbist_done),
  .mbist_fail   (mbist_fail)
);

// ----------------------------------------------------------------------------
// Control outputs
// ----------------------------------------------------------------------------
// Every valid and ready of the top, the power and self-test outputs and the
// scan outputs, which the RTL drives in functional mode too.
logic [ALL_CHAINS+15:0] control_outputs;

assign control_outputs = {xb_ready, up_valid, up_last, pm_off_req, pm_awake, mbist_done, mbist_fail,
                          axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, scan_out};

function automatic string unknown_controls();
  string names [16] = '{"xb3_ready", "xb2_ready", "xb1_ready", "xb0_ready", "up_valid", "up_last",
                        "pm_off_req", "pm_awake", "mbist_done", "mbist_fail", "axil_awready",
                        "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid", "scan_out"};
  logic [15:0] flags;
  string       result;
  flags  = {$isunknown(xb_ready[3]), $isunknown(xb_ready[2]), $isunknown(xb_ready[1]),
            $isunknown(xb_ready[0]), $isunknown(up_valid), $isunknown(up_last),
            $isunknown(pm_off_req), $isunknown(pm_awake), $isunknown(mbist_done),
            $isunknown(mbist_fail), $isunknown(axil_awready), $isunknown(axil_wready),
            $isunknown(axil_bvalid), $isunknown(axil_arready), $isunknown(axil_rvalid),
            $isunknown(scan_out)};
  result = "";
  for (int index = 0; index < 16; index++) begin
    if (flags[15 - index]) begin
      result = {result, " ", names[index]};
    end
  end
  return result;
endfunction
