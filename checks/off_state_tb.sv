// ============================================================================
// off_state_tb.sv : partitions off behind the clamps, then a workload
// ============================================================================
module off_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wcb_pkg::*;

  `include "top_instance.svh"

  localparam int RESET_CYCLES = 16;
  localparam int OFF_CYCLES   = 200;
  localparam int TIMEOUT      = 20000;
  localparam int LINES        = 2;

  int errors      = 0;
  int unknowns    = 0;
  int beats_seen  = 0;
  bit isolated    = 1'b0;
  bit watching    = 1'b0;

  // ==========================================================================
  // Powered-off partitions
  // ==========================================================================
  // Every output of a partition goes unknown from the request to switch the
  // rail off until the partition reset after power-on has been released.
  `define PART_OUTPUTS(FORCE, PART) \
    FORCE PART.xb_ready       = 'x; \
    FORCE PART.fq_cand        = 'x; \
    FORCE PART.fq_first       = 'x; \
    FORCE PART.fq_nbeats      = 'x; \
    FORCE PART.fq_occupancy   = 'x; \
    FORCE PART.fb_valid       = 'x; \
    FORCE PART.fb_addr        = 'x; \
    FORCE PART.fb_data        = 'x; \
    FORCE PART.fb_mask        = 'x; \
    FORCE PART.fb_poison      = 'x; \
    FORCE PART.fb_last        = 'x; \
    FORCE PART.fb_line_poison = 'x; \
    FORCE PART.st_idle        = 'x; \
    FORCE PART.st_ecc_corr    = 'x; \
    FORCE PART.st_ecc_uncorr  = 'x; \
    FORCE PART.st_poison      = 'x; \
    FORCE PART.st_poison_addr = 'x; \
    FORCE PART.st_poison_src  = 'x; \
    FORCE PART.scan_out       = 'x; \
    FORCE PART.mbist_done     = 'x; \
    FORCE PART.mbist_fail     = 'x;

  `define RELEASE_OUTPUTS(PART) \
    release PART.xb_ready; \
    release PART.fq_cand; \
    release PART.fq_first; \
    release PART.fq_nbeats; \
    release PART.fq_occupancy; \
    release PART.fb_valid; \
    release PART.fb_addr; \
    release PART.fb_data; \
    release PART.fb_mask; \
    release PART.fb_poison; \
    release PART.fb_last; \
    release PART.fb_line_poison; \
    release PART.st_idle; \
    release PART.st_ecc_corr; \
    release PART.st_ecc_uncorr; \
    release PART.st_poison; \
    release PART.st_poison_addr; \
    release PART.st_poison_src; \
    release PART.scan_out; \
    release PART.mbist_done; \
    release PART.mbist_fail;

  task automatic power_off_partitions();
    `PART_OUTPUTS(force, dut.u_part0)
    `PART_OUTPUTS(force, dut.u_part1)
    `PART_OUTPUTS(force, dut.u_part2)
    `PART_OUTPUTS(force, dut.u_part3)
  endtask

  task automatic power_on_partitions();
    `RELEASE_OUTPUTS(dut.u_part0)
    `RELEASE_OUTPUTS(dut.u_part1)
    `RELEASE_OUTPUTS(dut.u_part2)
    `RELEASE_OUTPUTS(dut.u_part3)
  endtask

  // ==========================================================================
  // Unknown values past the clamps
  // ==========================================================================
  // Every clamp output, the outputs of every top unit that reads them, and
  // every output port.
  `define CLAMP_OUTPUTS(CLAMP) \
    {CLAMP.xb_ready, CLAMP.fq_cand, CLAMP.fq_first, CLAMP.fq_nbeats, CLAMP.fq_occupancy, \
     CLAMP.fb_valid, CLAMP.fb_addr, CLAMP.fb_data, CLAMP.fb_mask, CLAMP.fb_poison, CLAMP.fb_last, \
     CLAMP.fb_line_poison, CLAMP.st_idle, CLAMP.st_ecc_corr, CLAMP.st_ecc_uncorr, CLAMP.st_poison, \
     CLAMP.st_poison_addr, CLAMP.st_poison_src, CLAMP.scan_out, CLAMP.mbist_done, CLAMP.mbist_fail}

  function automatic string unknown_top();
    string result;
    result = "";
    // A powered partition's payload outputs have no reset and are unknown
    // until first used, so the clamp outputs are read only while it is off.
    if (isolated) begin
      if ($isunknown(`CLAMP_OUTPUTS(dut.g_clamp[0].u_clamp))) result = {result, " clamp0"};
      if ($isunknown(`CLAMP_OUTPUTS(dut.g_clamp[1].u_clamp))) result = {result, " clamp1"};
      if ($isunknown(`CLAMP_OUTPUTS(dut.g_clamp[2].u_clamp))) result = {result, " clamp2"};
      if ($isunknown(`CLAMP_OUTPUTS(dut.g_clamp[3].u_clamp))) result = {result, " clamp3"};
    end
    if ($isunknown({dut.u_sched.fg_grant, dut.u_sched.fg_send, dut.u_sched.fg_drain,
                    dut.u_sched.beat_valid, dut.u_sched.beat_source})) begin
      result = {result, " scheduler"};
    end
    if ($isunknown({dut.u_fifo.head_valid, dut.u_fifo.count, dut.u_fifo.level, dut.u_fifo.empty})) begin
      result = {result, " fifo"};
    end
    if ($isunknown({dut.u_pwr_ctrl.state, dut.u_pwr_ctrl.part_iso, dut.u_pwr_ctrl.part_rst_n,
                    dut.u_pwr_ctrl.hold, dut.u_pwr_ctrl.drain})) begin
      result = {result, " power"};
    end
    if ($isunknown({dut.u_err_log.corr_count, dut.u_err_log.uncorr_count, dut.u_err_log.poison_count,
                    dut.u_err_log.log_valid, dut.u_err_log.log_addr, dut.u_err_log.log_src,
                    dut.u_err_log.log_part})) begin
      result = {result, " error-log"};
    end
    if ($isunknown({dut.u_mbist.done, dut.u_mbist.fail, dut.u_mbist.busy})) begin
      result = {result, " mbist"};
    end
    if ($isunknown({up_addr, up_data, up_mask, up_poison, axil_bresp, axil_rresp})) begin
      result = {result, " payload-ports"};
    end
    if (unknown_controls() != "") begin
      result = {result, unknown_controls()};
    end
    return result;
  endfunction

  initial begin
    string unknown;
    forever begin
      @(negedge clk_core);
      if (watching) begin
        unknown = unknown_top();
        if (unknown != "") begin
          unknowns++;
          if (unknowns <= 5) begin
            $display("UNKNOWN at cycle %0d%s:%s", cycle, isolated ? " (partitions off)" : "", unknown);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Upward beats
  // ==========================================================================
  // Expected beats by address, with the bytes that must be valid. One credit
  // is returned in the cycle after each beat.
  logic [DATA_W-1:0] expected_data [logic [BEAT_ADDR_W-1:0]];
  logic [BYTES-1:0]  expected_mask [logic [BEAT_ADDR_W-1:0]];
  bit                expected_last [logic [BEAT_ADDR_W-1:0]];

  function automatic logic [DATA_W-1:0] mask_bytes(logic [DATA_W-1:0] data, logic [BYTES-1:0] mask);
    for (int index = 0; index < BYTES; index++) begin
      if (!mask[index]) begin
        data[8 * index +: 8] = 8'h00;
      end
    end
    return data;
  endfunction

  initial begin
    forever begin
      @(negedge clk_core);
      up_credit = 1'b0;
      if (up_valid === 1'b1) begin
        beats_seen++;
        up_credit = 1'b1;
        if (!expected_mask.exists(up_addr)) begin
          errors++;
          $display("BEAT unexpected at cycle %0d: address %h", cycle, up_addr);
        end else begin
          if (up_mask !== expected_mask[up_addr] || up_poison !== '0 || up_last !== expected_last[up_addr]
              || mask_bytes(up_data, up_mask) !== expected_data[up_addr]) begin
            errors++;
            $display("BEAT wrong at cycle %0d: address %h mask %h last %b poison %h", cycle, up_addr,
                     up_mask, up_last, up_poison);
          end
          expected_data.delete(up_addr);
          expected_mask.delete(up_addr);
          expected_last.delete(up_addr);
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic logic [DATA_W-1:0] sector_data(logic [ADDR_W-1:0] address);
    logic [DATA_W-1:0] data;
    for (int word = 0; word < DATA_W / 32; word++) begin
      data[32 * word +: 32] = address[31:0] ^ (32'h9E37_79B9 * (word + 1));
    end
    return data;
  endfunction

  // A write is offered from a falling edge and transfers at the next rising
  // edge at which ready is high.
  task automatic write(int port, logic [ADDR_W-1:0] address, logic [BYTES-1:0] enables);
    xb_valid[port]  = 1'b1;
    xb_addr[port]   = address;
    xb_data[port]   = sector_data(address);
    xb_be[port]     = enables;
    xb_poison[port] = '0;
    xb_src[port]    = SRC_W'(port);
    do begin
      @(negedge clk_core);
    end while (xb_ready[port] !== 1'b1);
    @(negedge clk_core);
    xb_valid[port] = 1'b0;
  endtask

  // Full lines flush on their own. A partial line waits for a flush command.
  task automatic port_lines(int port, int phase, bit partial);
    logic [ADDR_W-1:0] address;
    logic [BYTES-1:0]  enables;
    for (int line = 0; line < LINES + partial; line++) begin
      for (int sector = 0; sector < SECTORS; sector++) begin
        if (line == LINES && sector != 1) begin
          continue;
        end
        address = {8'h5A, 8'(phase), 8'(port), 9'(line), 2'(sector), 5'd0};
        enables = line == LINES ? 32'h0000_00FF : '1;
        expected_data[address[ADDR_W-1:5]] = mask_bytes(sector_data(address), enables);
        expected_mask[address[ADDR_W-1:5]] = enables;
        expected_last[address[ADDR_W-1:5]] = line == LINES || sector == SECTORS - 1;
        write(port, address, enables);
      end
    end
  endtask

  // AXI4-Lite inputs change 100 ps after a clk_axi edge, and readies are
  // read 500 ps after it, once the design has settled.
  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    @(posedge clk_axi);
    #100ps;
    axil_awvalid = 1'b1;
    axil_awaddr  = address;
    axil_wvalid  = 1'b1;
    axil_wdata   = data;
    axil_wstrb   = 4'hf;
    while (axil_awvalid || axil_wvalid) begin
      #400ps;
      address_done = axil_awvalid && axil_awready === 1'b1;
      data_done    = axil_wvalid && axil_wready === 1'b1;
      @(posedge clk_axi);
      #100ps;
      if (address_done) begin
        axil_awvalid = 1'b0;
      end
      if (data_done) begin
        axil_wvalid = 1'b0;
      end
    end
    #400ps;
    while (axil_bvalid !== 1'b1) begin
      @(posedge clk_axi);
      #500ps;
    end
    @(posedge clk_axi);
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data);
    bit address_done;
    @(posedge clk_axi);
    #100ps;
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    do begin
      #400ps;
      address_done = axil_arready === 1'b1;
      @(posedge clk_axi);
      #100ps;
    end while (!address_done);
    axil_arvalid = 1'b0;
    #400ps;
    while (axil_rvalid !== 1'b1) begin
      @(posedge clk_axi);
      #500ps;
    end
    data = axil_rdata;
    @(posedge clk_axi);
  endtask

  `define WAIT_FOR(WHAT, CONDITION) \
    begin \
      int waited; \
      waited = 0; \
      while (!(CONDITION)) begin \
        @(negedge clk_core); \
        waited++; \
        if (waited > TIMEOUT) begin \
          $error("OFF STATE FAIL: no %s within %0d cycles", WHAT, TIMEOUT); \
          $finish; \
        end \
      end \
    end

  task automatic drain(string what);
    int waited;
    waited = 0;
    while (expected_mask.size() != 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > TIMEOUT) begin
        errors++;
        $display("BEATS missing after %s: %0d never came", what, expected_mask.size());
        return;
      end
    end
  endtask

  task automatic workload(int phase, bit partial);
    fork
      port_lines(0, phase, partial);
      port_lines(1, phase, partial);
      port_lines(2, phase, partial);
      port_lines(3, phase, partial);
    join
    if (partial) begin
      axil_write(REG_CTRL, 32'h5);
    end
    drain($sformatf("workload %0d", phase));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // An unknown reset does not disable the design's assertions, so they wait
  // until the synchronized reset is low.
  initial begin
    $assertoff(0, dut);
    repeat (8) @(posedge clk_core);
    $asserton(0, dut);
  end

  initial begin
    logic [31:0] value;

    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n   = 1'b1;
    axil_aresetn = 1'b1;
    `WAIT_FOR("wake after reset", pm_awake === 1'b1)
    watching = 1'b1;

    workload(0, 1'b0);
    $display("workload before power-off: %0d beats", beats_seen);

    // Power-down through the handshake. The rail may fall as soon as
    // pm_off_req is high, so the partition outputs go unknown from then.
    @(negedge clk_core);
    pm_sleep_req = 1'b1;
    `WAIT_FOR("pm_off_req", pm_off_req === 1'b1)
    power_off_partitions();
    isolated = 1'b1;
    repeat (3) @(negedge clk_core);
    pm_rail_good = 1'b0;

    // The top keeps running with the rail off
    repeat (OFF_CYCLES / 2) @(negedge clk_core);
    for (int address = 0; address <= REG_MBIST; address += 4) begin
      axil_read(12'(address), value);
      if ($isunknown(value)) begin
        errors++;
        $display("REGISTER %h reads %h with the partitions off", address, value);
      end
    end
    axil_write(REG_CTRL, 32'h5);
    repeat (OFF_CYCLES / 2) @(negedge clk_core);
    if (dut.u_sched.fg_drain !== 1'b0) begin
      errors++;
      $display("DRAIN flag still set with the partitions off");
    end

    // Power-on, with the outputs known again once the partition reset ends
    pm_sleep_req = 1'b0;
    repeat (3) @(negedge clk_core);
    pm_rail_good = 1'b1;
    `WAIT_FOR("partition reset release", {dut.u_part0.rst_n, dut.u_part1.rst_n, dut.u_part2.rst_n,
                                          dut.u_part3.rst_n} === 4'hf)
    power_on_partitions();
    isolated = 1'b0;
    `WAIT_FOR("wake after power-on", pm_awake === 1'b1)

    workload(1, 1'b1);
    $display("workloads before and after the off-on cycle: %0d beats", beats_seen);

    if (errors != 0 || unknowns != 0) begin
      $error("OFF STATE FAIL: %0d beat or register errors, %0d cycles with unknown values", errors, unknowns);
    end else begin
      $display("OFF STATE PASS: %0d beats, nothing unknown past the clamps", beats_seen);
    end
    $finish;
  end

  initial begin
    repeat (10 * TIMEOUT) @(posedge clk_core);
    $error("OFF STATE FAIL: time-out");
    $finish;
  end

endmodule
