// ============================================================================
// wcb_tb.sv : self-checking testbench of the write-combining buffer
// ============================================================================
module wcb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import wcb_pkg::*;
  import wcb_ref_model::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    period_ns   = 0.6667;
  logic   clk_core    = 1'b0;
  logic   clk_axi     = 1'b0;
  longint cycle       = 0;
  bit     capture_run = 0;

  // clk_axi toggles on every clk_core rising edge, so its rising edges line
  // up with every other clk_core rising edge. Edge times are computed from
  // the start to avoid drift from rounding the half period. In a capture run
  // scan_clk follows clk_core edge for edge, so the cycle engine below also
  // serves the design on its test clock.
  initial begin
    real    half;
    longint edges;
    void'($value$plusargs("period_ns=%f", period_ns));
    half  = period_ns / 2.0;
    edges = 0;
    forever begin
      edges++;
      #(edges * half - $realtime);
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      if (capture_run)
        scan_clk = 1'b1;
      cycle++;
      edges++;
      #(edges * half - $realtime);
      clk_core = 1'b0;
      if (capture_run)
        scan_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic                   rst_core_n;
  logic                   axil_aresetn;

  logic [3:0]             xb_valid;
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
  logic                   up_credit;

  logic                   axil_awvalid;
  logic                   axil_awready;
  logic [11:0]            axil_awaddr;
  logic                   axil_wvalid;
  logic                   axil_wready;
  logic [31:0]            axil_wdata;
  logic [3:0]             axil_wstrb;
  logic                   axil_bvalid;
  logic                   axil_bready;
  logic [1:0]             axil_bresp;
  logic                   axil_arvalid;
  logic                   axil_arready;
  logic [11:0]            axil_araddr;
  logic                   axil_rvalid;
  logic                   axil_rready;
  logic [31:0]            axil_rdata;
  logic [1:0]             axil_rresp;

  logic                   pm_sleep_req;
  logic                   pm_rail_good;
  logic                   pm_off_req;
  logic                   pm_awake;

  logic                   test_mode;
  logic                   scan_en;
  logic                   scan_clk;
  logic [ALL_CHAINS-1:0]  scan_in;
  logic [ALL_CHAINS-1:0]  scan_out;
  logic                   mbist_start;
  logic                   mbist_done;
  logic                   mbist_fail;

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

  // ==========================================================================
  // Bench state
  // ==========================================================================
  wcb_scoreboard sb;

  typedef struct {
    bit [ADDR_W-1:0] addr;
    bit [DATA_W-1:0] data;
    bit [BYTES-1:0]  be;
    bit [BYTES-1:0]  poison;
    bit [SRC_W-1:0]  src;
  } xb_write_t;

  xb_write_t   xb_queue [4][$];
  xb_write_t   xb_current [4];
  bit          xb_busy [4];
  int unsigned xb_idle_pct [4];
  int unsigned xb_accepted [4];
  int unsigned write_id;

  // Ports that offer a new write in every cycle
  bit          xb_stream [4];
  int          stream_line [4];
  bit          transfers_barred;
  bit          flush_repeat;
  bit          flush_repeating;

  // Receiver credits
  typedef enum int {CREDIT_FREE, CREDIT_HOLD, CREDIT_TRICKLE} credit_mode_t;
  credit_mode_t credit_mode;
  longint       credit_due [$];
  int unsigned  credit_delay;
  int unsigned  credit_base;
  int unsigned  credit_returned;
  int unsigned  beats_since_reset;
  int unsigned  trickle_period;
  bit           credit_force;
  int unsigned  returned_hist [8];

  // Beat bookkeeping
  int unsigned  beats_total;
  bit           window_armed;
  longint       window_start;
  longint       window_end;
  int unsigned  window_writes [4];
  int unsigned  window_beats;
  bit           line_open_at_port;
  longint       first_beat_mark;
  bit           first_beat_armed;

  // Payload of the last beat
  bit                     beat_held;
  logic [BEAT_ADDR_W-1:0] held_addr;
  logic [DATA_W-1:0]      held_data;
  logic [BYTES-1:0]       held_mask;
  logic [BYTES-1:0]       held_poison;
  logic                   held_last;
  int unsigned            held_cycles;

  // Expected line order on the upward port
  bit           order_on;
  bit [32:0]    order_tag [4][$];
  longint       order_earliest [4][$];
  longint       order_latest [4][$];

  // Ports of the lines that end on the upward port, in order
  bit           line_log_on;
  int           line_log [$];

  // Expected error counts
  int unsigned  expected_corr;
  int unsigned  expected_uncorr;

  // Register shadows
  bit [7:0]     shadow_credit_init;
  bit           shadow_enable;
  bit           shadow_line_poison;

  // Reset and power tracking
  int unsigned  core_reset_cycles;
  int unsigned  core_release_cycles;
  bit           core_reset_seen;
  int unsigned  axi_reset_cycles;
  bit           checks_on;
  bit           switch_auto;
  int unsigned  switch_off_delay;
  int unsigned  switch_on_delay;
  int unsigned  switch_count;
  int unsigned  rail_low_cycles;
  bit           switch_off_pending;
  bit           off_req_seen;
  bit           rail_low_since_off_req;
  int unsigned  off_req_rises;

  // AXI4-Lite master
  bit           wr_request;
  bit [11:0]    wr_addr;
  bit [31:0]    wr_data;
  bit [3:0]     wr_strb;
  int           wr_aw_wait;
  int           wr_w_wait;
  bit           wr_aw_done;
  bit           wr_w_done;
  bit           wr_done;
  longint       wr_done_cycle;
  bit           rd_request;
  bit [11:0]    rd_addr;
  bit           rd_ar_done;
  bit           rd_done;
  bit [31:0]    rd_data;
  int unsigned  resp_delay_max;
  int           bready_wait;
  int           rready_wait;
  int unsigned  axi_reads_open;
  bit           axi_b_hold;
  bit [1:0]     axi_b_prev;
  bit           axi_r_hold;
  bit [31:0]    axi_r_prev;

  bit           scan_clock_run;
  bit           axi_phase_high;
  event         cycle_done;
  string        test_name;
  int unsigned  seed;
  longint       watchdog_cycles;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private generator keeps every simulator on the same stimulus for a
  // seed. The values on idle crossbar lines take a second one, so that they
  // leave the stimulus of each seed as it was.
  int unsigned rng_state  = 32'h2545_f491;
  int unsigned idle_state = 32'h6a09_e667;

  function automatic int unsigned xorshift32(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned rand32();
    return xorshift32(rng_state);
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    return rand32() % limit;
  endfunction

  function automatic bit [255:0] rand256();
    bit [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = rand32();
    return value;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  function automatic void fail(string text);
    sb.cycle = cycle;
    sb.fail(text);
  endfunction

  function automatic bit core_in_reset();
    return core_reset_cycles >= 4;
  endfunction

  function automatic bit axi_in_reset();
    return axi_reset_cycles >= 9;
  endfunction

  // Scan chains hold arbitrary values while they shift, so the port checks
  // rest then. Capture runs the design on scan_clk and is checked in full.
  function automatic bit scan_shifting();
    return test_mode && !capture_run;
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  function automatic bit [39:0] line_addr(int port, int line);
    bit [39:0] addr;
    addr        = '0;
    addr[39:32] = 8'h90 + 8'(port);
    addr[31:7]  = 25'(line);
    return addr;
  endfunction

  function automatic void push_write(int port, bit [39:0] addr, bit [31:0] be,
                                     bit [31:0] poison = '0);
    xb_write_t w;
    w.addr   = addr;
    w.data   = sb.make_data(addr);
    w.be     = be;
    w.poison = poison;
    w.src    = 12'(rand32());
    xb_queue[port].push_back(w);
  endfunction

  function automatic void push_write_data(int port, bit [39:0] addr, bit [255:0] data,
                                          bit [31:0] be, bit [31:0] poison = '0);
    xb_write_t w;
    w.addr   = addr;
    w.data   = data;
    w.be     = be;
    w.poison = poison;
    w.src    = 12'(rand32());
    xb_queue[port].push_back(w);
  endfunction

  // A streaming port writes random bytes over its own pool of 16 lines.
  function automatic void push_stream_write(int port);
    bit [31:0] be;
    int        line;
    int        sector;
    be     = rand_be();
    line   = stream_line[port] + int'(rand_below(16));
    sector = int'(rand_below(4));
    push_write(port, sector_addr(port, line, sector), be);
  endfunction

  function automatic void stream_on(int first_line);
    for (int p = 0; p < 4; p++) begin
      stream_line[p] = first_line;
      xb_idle_pct[p] = 0;
      xb_stream[p]   = 1;
    end
  endfunction

  // A write already offered stays valid until it is taken.
  function automatic void stream_off();
    for (int p = 0; p < 4; p++)
      xb_stream[p] = 0;
  endfunction

  function automatic bit ports_empty();
    for (int p = 0; p < 4; p++)
      if (xb_queue[p].size() != 0 || xb_busy[p])
        return 0;
    return 1;
  endfunction

  function automatic void clear_ports();
    for (int p = 0; p < 4; p++) begin
      xb_queue[p].delete();
      xb_busy[p] = 0;
    end
  endfunction

  // ==========================================================================
  // Cycle engine
  // ==========================================================================

  // Inputs change on the falling clk_core edge and outputs are sampled a
  // quarter period later, so a sample shows what the next rising edge takes.
  // AXI inputs change only in the first clk_core cycle of a clk_axi cycle,
  // except in capture, where both domains run on scan_clk.
  always @(negedge clk_core) begin
    real settle;
    settle = period_ns / 4.0;
    axi_phase_high = clk_axi;

    drive_ports();
    drive_credit();
    drive_switch();
    if (axi_phase_high || capture_run)
      drive_axi();

    #(settle);
    sb.cycle = cycle;
    count_resets();
    sample_ports();
    sample_beat();
    sample_credit();
    if (!axi_phase_high || capture_run)
      sample_axi();
    check_resets();
    check_power();
    check_unknown();
    -> cycle_done;
  end

  // ------------------------------------------------------------------------
  // Crossbar ports
  // ------------------------------------------------------------------------
  task automatic drive_ports();
    for (int p = 0; p < 4; p++) begin
      if (xb_stream[p] && !xb_busy[p] && xb_queue[p].size() == 0)
        push_stream_write(p);
      if (!xb_busy[p] && xb_queue[p].size() != 0 && rst_core_n && !scan_shifting()) begin
        if (xb_idle_pct[p] == 0 || rand_below(100) >= xb_idle_pct[p]) begin
          xb_current[p] = xb_queue[p].pop_front();
          xb_busy[p]    = 1;
        end
      end
      xb_valid[p] = xb_busy[p];
      if (xb_busy[p]) begin
        xb_addr[p]   = xb_current[p].addr;
        xb_data[p]   = xb_current[p].data;
        xb_be[p]     = xb_current[p].be;
        xb_poison[p] = xb_current[p].poison;
        xb_src[p]    = xb_current[p].src;
      end
      else begin
        drive_idle(p);
      end
    end
  endtask

  // The crossbar gives its data lines no meaning while valid is low, and
  // the input register loads them on ready alone. Random values there show
  // any state that an idle cycle reaches.
  function automatic void drive_idle(int port);
    for (int i = 0; i < 8; i++)
      xb_data[port][32*i +: 32] = xorshift32(idle_state);
    xb_addr[port]   = {8'(xorshift32(idle_state)), xorshift32(idle_state)};
    xb_be[port]     = xorshift32(idle_state);
    xb_poison[port] = xorshift32(idle_state);
    xb_src[port]    = 12'(xorshift32(idle_state));
  endfunction

  task automatic sample_ports();
    for (int p = 0; p < 4; p++) begin
      if (!checks_on || scan_shifting())
        continue;
      if (xb_valid[p] && xb_ready[p] === 1'b1) begin
        // No port takes a write from pm_off_req until pm_awake is back
        if (pm_off_req === 1'b1 || (transfers_barred && pm_awake !== 1'b1))
          fail($sformatf("port %0d transfer between pm_off_req and the next power-on", p));
        write_id++;
        sb.write(p, xb_current[p].addr, xb_current[p].data, xb_current[p].be,
                 xb_current[p].poison, write_id);
        xb_accepted[p]++;
        if (window_armed) begin
          window_armed = 0;
          window_start = cycle + 1000;
          window_end   = cycle + 9000;
        end
        if (cycle >= window_start && cycle < window_end)
          window_writes[p]++;
        xb_busy[p] = 0;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Upward port
  // ------------------------------------------------------------------------
  task automatic drive_credit();
    bit give;
    give = 0;
    if (rst_core_n && !scan_shifting() && credit_due.size() != 0 && credit_due[0] <= cycle) begin
      case (credit_mode)
        CREDIT_FREE:    give = 1;
        CREDIT_TRICKLE: give = (cycle % trickle_period) == 0;
        default:        give = 0;
      endcase
    end
    if (give)
      void'(credit_due.pop_front());
    if (credit_force) begin
      give = 1;
      credit_force = 0;
    end
    up_credit = give;
  endtask

  // Credits returned up to cycle c-1 may be spent on a beat seen in cycle c.
  // Beats of a line must follow back to back whenever a credit returned three
  // cycles earlier is still unspent.
  task automatic sample_beat();
    int unsigned early_credits;
    if (!checks_on || scan_shifting()) begin
      beat_held = 0;
      return;
    end
    check_held();
    early_credits = credit_base + returned_hist[(cycle - 3) % 8];
    if (line_open_at_port && up_valid !== 1'b1 && rst_core_n && early_credits > beats_since_reset)
      fail("beats of a line are not consecutive while credits are available");
    if (up_valid !== 1'b1)
      return;
    if (credit_base + credit_returned <= beats_since_reset)
      fail($sformatf("beat without a credit (base %0d, returned %0d, beats %0d)",
                     credit_base, credit_returned, beats_since_reset));
    beats_since_reset++;
    beats_total++;
    credit_due.push_back(cycle + credit_delay);
    if (cycle >= window_start && cycle < window_end)
      window_beats++;
    if (first_beat_armed) begin
      first_beat_armed = 0;
      first_beat_mark  = cycle;
    end
    sb.beat(up_addr, up_data, up_mask, up_poison, up_last);
    hold_beat();
    line_open_at_port = !up_last;
    if (line_log_on && up_last)
      line_log.push_back(int'(up_addr[34:27]) - 'h90);
    if (order_on && up_last)
      check_order(up_addr[34:2]);
  endtask

  // The payload outputs keep the last beat while up_valid is low. A core
  // reset sets them to zero, so the comparison restarts at the next beat.
  // A change is reported once and then becomes the value to hold.
  function automatic void check_held();
    logic [BYTES-1:0] bytes_changed;
    if (!rst_core_n)
      beat_held = 0;
    if (!beat_held || up_valid === 1'b1)
      return;
    held_cycles++;
    if (up_addr !== held_addr)
      fail($sformatf("up_addr changed from %h to %h while up_valid is low", held_addr, up_addr));
    for (int i = 0; i < BYTES; i++)
      bytes_changed[i] = up_data[8*i +: 8] !== held_data[8*i +: 8];
    if (bytes_changed != '0)
      fail($sformatf("up_data changed in bytes %h while up_valid is low", bytes_changed));
    if (up_mask !== held_mask)
      fail($sformatf("up_mask changed from %h to %h while up_valid is low", held_mask, up_mask));
    if (up_poison !== held_poison)
      fail($sformatf("up_poison changed from %h to %h while up_valid is low", held_poison,
                     up_poison));
    if (up_last !== held_last)
      fail($sformatf("up_last changed from %b to %b while up_valid is low", held_last, up_last));
    hold_beat();
  endfunction

  function automatic void hold_beat();
    beat_held   = 1;
    held_addr   = up_addr;
    held_data   = up_data;
    held_mask   = up_mask;
    held_poison = up_poison;
    held_last   = up_last;
  endfunction

  // Lines named in a port's order queue must leave in that order, each
  // within its own window of cycles. The port is read from address bits
  // [39:32], where line_addr puts it.
  function automatic void check_order(bit [32:0] tag);
    int port;
    port = int'(tag[32:25]) - 'h90;
    if (port < 0 || port > 3) begin
      fail($sformatf("line %h belongs to no port", tag));
      return;
    end
    if (order_tag[port].size() == 0) begin
      fail($sformatf("line %h left after the expected order was complete", tag));
      return;
    end
    if (tag != order_tag[port][0])
      fail($sformatf("line %h left where line %h was expected", tag, order_tag[port][0]));
    else if (cycle < order_earliest[port][0])
      fail($sformatf("line %h left in cycle %0d, expected from cycle %0d", tag, cycle,
                     order_earliest[port][0]));
    else if (cycle > order_latest[port][0])
      fail($sformatf("line %h left in cycle %0d, expected by cycle %0d", tag, cycle,
                     order_latest[port][0]));
    void'(order_tag[port].pop_front());
    void'(order_earliest[port].pop_front());
    void'(order_latest[port].pop_front());
  endfunction

  function automatic void expect_line(bit [39:0] addr, longint earliest = 0,
                                      longint latest = 64'h7fff_ffff_ffff_ffff);
    int port;
    port = int'(addr[39:32]) - 'h90;
    order_tag[port].push_back(addr[39:7]);
    order_earliest[port].push_back(earliest);
    order_latest[port].push_back(latest);
  endfunction

  function automatic int unsigned order_left();
    int unsigned count;
    count = 0;
    for (int p = 0; p < 4; p++)
      count += order_tag[p].size();
    return count;
  endfunction

  function automatic void clear_order();
    for (int p = 0; p < 4; p++) begin
      order_tag[p].delete();
      order_earliest[p].delete();
      order_latest[p].delete();
    end
  endfunction

  task automatic sample_credit();
    if (up_credit)
      credit_returned++;
    returned_hist[cycle % 8] = credit_returned;
  endtask

  // ------------------------------------------------------------------------
  // AXI4-Lite master
  // ------------------------------------------------------------------------
  task automatic drive_axi();
    // write address and data
    if (wr_request && !wr_aw_done) begin
      if (wr_aw_wait > 0) begin
        wr_aw_wait--;
        axil_awvalid = 1'b0;
      end
      else
        axil_awvalid = !axi_in_reset() && axil_aresetn;
    end
    else
      axil_awvalid = 1'b0;
    if (wr_request && !wr_w_done) begin
      if (wr_w_wait > 0) begin
        wr_w_wait--;
        axil_wvalid = 1'b0;
      end
      else
        axil_wvalid = !axi_in_reset() && axil_aresetn;
    end
    else
      axil_wvalid = 1'b0;
    axil_awaddr = wr_addr;
    axil_wdata  = wr_data;
    axil_wstrb  = wr_strb;

    // write response
    if (axil_bvalid === 1'b1 && bready_wait > 0)
      bready_wait--;
    axil_bready = axil_bvalid === 1'b1 && bready_wait == 0;

    // read address
    axil_arvalid = rd_request && !rd_ar_done && !axi_in_reset() && axil_aresetn;
    axil_araddr  = rd_addr;

    // read data
    if (axil_rvalid === 1'b1 && rready_wait > 0)
      rready_wait--;
    axil_rready = axil_rvalid === 1'b1 && rready_wait == 0;
  endtask

  task automatic sample_axi();
    if (!checks_on || scan_shifting())
      return;

    // channel handshakes
    if (axil_awvalid && axil_awready === 1'b1) begin
      wr_aw_done = 1;
      wr_done_cycle = cycle;
      if (axi_in_reset())
        fail("AXI write address accepted during reset");
    end
    if (axil_wvalid && axil_wready === 1'b1) begin
      wr_w_done  = 1;
      wr_done_cycle = cycle;
      if (axi_in_reset())
        fail("AXI write data accepted during reset");
    end
    if (axil_arvalid && axil_arready === 1'b1) begin
      rd_ar_done = 1;
      axi_reads_open++;
      if (axi_in_reset())
        fail("AXI read address accepted during reset");
    end

    // write response
    if (axil_bvalid === 1'b1) begin
      if (axi_b_hold && axil_bresp !== axi_b_prev)
        fail("bresp changed while bvalid waited for bready");
      if (!(wr_request && wr_aw_done && wr_w_done))
        fail("bvalid without an open write");
      if (axil_bresp !== 2'b00)
        fail($sformatf("bresp %0d for address %h", axil_bresp, wr_addr));
      axi_b_prev = axil_bresp;
      axi_b_hold = !axil_bready;
      if (axil_bready) begin
        wr_done    = 1;
        wr_request = 0;
      end
    end
    else begin
      if (axi_b_hold && !axi_in_reset())
        fail("bvalid fell before bready");
      axi_b_hold = 0;
    end

    // read data
    if (axil_rvalid === 1'b1) begin
      if (axi_r_hold && axil_rdata !== axi_r_prev)
        fail("rdata changed while rvalid waited for rready");
      if (axi_reads_open == 0)
        fail("rvalid without an open read");
      if (axil_rresp !== 2'b00)
        fail($sformatf("rresp %0d for address %h", axil_rresp, rd_addr));
      axi_r_prev = axil_rdata;
      axi_r_hold = !axil_rready;
      if (axil_rready) begin
        rd_data    = axil_rdata;
        rd_done    = 1;
        rd_request = 0;
        axi_reads_open--;
      end
    end
    else begin
      if (axi_r_hold && !axi_in_reset())
        fail("rvalid fell before rready");
      axi_r_hold = 0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Power switch of the chip
  // ------------------------------------------------------------------------

  // The switch completes every requested off, and turns the rail back on
  // once the sleep request has fallen.
  task automatic drive_switch();
    rail_low_cycles = pm_rail_good ? 0 : rail_low_cycles + 1;
    if (!switch_auto)
      return;
    if (!pm_rail_good)
      switch_off_pending = 0;
    if (pm_rail_good && switch_off_pending) begin
      if (switch_count >= switch_off_delay) begin
        pm_rail_good       = 1'b0;
        switch_off_pending = 0;
        switch_count       = 0;
      end
      else
        switch_count++;
    end
    else if (!pm_rail_good && !pm_sleep_req && !switch_off_pending) begin
      if (switch_count >= switch_on_delay && rail_low_cycles >= 4) begin
        pm_rail_good = 1'b1;
        switch_count = 0;
      end
      else
        switch_count++;
    end
    else
      switch_count = 0;
  endtask

  // ------------------------------------------------------------------------
  // Reset and off-state rules
  // ------------------------------------------------------------------------
  // Outputs reach their reset values within 4 cycles of the reset input
  // falling, 4 clk_axi cycles for the AXI domain.
  task automatic count_resets();
    if (!rst_core_n) begin
      core_reset_cycles++;
      core_release_cycles = 0;
    end
    else begin
      core_reset_cycles = 0;
      core_release_cycles++;
    end
    if (!axil_aresetn)
      axi_reset_cycles++;
    else
      axi_reset_cycles = 0;
  endtask

  task automatic check_resets();
    if (core_reset_cycles == 4)
      apply_core_reset();
    if (axi_reset_cycles == 9)
      apply_axi_reset();

    if (!checks_on || test_mode)
      return;
    if (core_in_reset() || (core_reset_seen && core_release_cycles <= 2)) begin
      if (xb_ready !== 4'b0000)
        fail($sformatf("xb_ready %b in core reset", xb_ready));
      if (up_valid !== 1'b0)
        fail("up_valid high in core reset");
      if (pm_awake !== 1'b0 || pm_off_req !== 1'b0)
        fail("pm_awake or pm_off_req high in core reset");
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail("MBIST status not cleared in core reset");
    end
    if (core_release_cycles > 2)
      core_reset_seen = 0;
    if (axi_in_reset()) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
        fail("AXI ready high during AXI reset");
      if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)
        fail("AXI response valid during AXI reset");
    end
    if (xb_ready !== 4'b0000 && pm_awake !== 1'b1)
      fail($sformatf("xb_ready %b while pm_awake is low", xb_ready));
  endtask

  function automatic void apply_core_reset();
    core_reset_seen = 1;
    sb.drop_all();
    line_open_at_port = 0;
    credit_base       = shadow_credit_init;
    credit_returned   = 0;
    beats_since_reset = 0;
    credit_due.delete();
    for (int i = 0; i < 8; i++)
      returned_hist[i] = 0;
    for (int p = 0; p < 4; p++)
      xb_busy[p] = 0;
    order_on = 0;
    clear_order();
  endfunction

  function automatic void apply_axi_reset();
    shadow_enable      = 1;
    shadow_line_poison = 0;
    shadow_credit_init = CREDIT_INIT_RESET;
    sb.line_poison_on  = 0;
    wr_request   = 0;
    rd_request   = 0;
    wr_aw_done   = 0;
    wr_w_done    = 0;
    rd_ar_done   = 0;
    axi_reads_open = 0;
    axi_b_hold   = 0;
    axi_r_hold   = 0;
  endfunction

  // A rail that is down must show only clamped values, and pm_off_req once
  // raised must stay up until the rail has been seen low.
  task automatic check_power();
    if (!checks_on)
      return;
    if (pm_off_req === 1'b1)
      transfers_barred = 1;
    else if (pm_awake === 1'b1)
      transfers_barred = 0;
    if (pm_off_req === 1'b1 && !off_req_seen) begin
      off_req_seen           = 1;
      rail_low_since_off_req = 0;
      switch_off_pending     = 1;
      off_req_rises++;
    end
    if (off_req_seen && !pm_rail_good)
      rail_low_since_off_req = 1;
    if (off_req_seen && pm_off_req !== 1'b1) begin
      if (!rail_low_since_off_req && core_release_cycles > 8)
        fail("pm_off_req fell before pm_rail_good was seen low");
      off_req_seen = 0;
    end
    if (test_mode && pm_off_req !== 1'b0)
      fail("pm_off_req high in test mode");
    if (test_mode)
      return;

    if (!pm_rail_good) begin
      if (xb_ready !== 4'b0000)
        fail($sformatf("xb_ready %b with the rail down", xb_ready));
      if (pm_awake !== 1'b0)
        fail("pm_awake high with the rail down");
      if (!test_mode && scan_out[31:0] !== '0)
        fail($sformatf("partition scan_out %h with the rail down", scan_out[31:0]));
      if ($isunknown({xb_ready, up_valid, up_addr, up_data, up_mask, up_poison, up_last,
                      scan_out, mbist_done, mbist_fail, pm_off_req, pm_awake}))
        fail("unknown value at a top output with the rail down");
      if (axi_reset_cycles == 0 &&
          $isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_bresp,
                      axil_rvalid, axil_rdata, axil_rresp}))
        fail("unknown value at an AXI output with the rail down");
    end
  endtask

  task automatic check_unknown();
    if (!checks_on || scan_shifting() || core_reset_cycles > 0 || axi_reset_cycles > 0)
      return;
    if ($isunknown({xb_ready, up_valid, pm_off_req, pm_awake, mbist_done, mbist_fail}))
      fail("unknown value at a control output");
    if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid}))
      fail("unknown value at an AXI control output");
    if (up_valid === 1'b1 && $isunknown({up_addr, up_mask, up_poison, up_last}))
      fail("unknown beat address, mask or poison");
  endtask

  // ==========================================================================
  // Test steps
  // ==========================================================================
  function automatic void phase(string text);
    $display("PHASE cycle %0d: %s", cycle, text);
  endfunction

  task automatic step(int n = 1);
    repeat (n) @(cycle_done);
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hf,
                           int aw_wait = 0, int w_wait = 0);
    longint start;
    wr_addr    = addr;
    wr_data    = data;
    wr_strb    = strb;
    wr_aw_wait = aw_wait;
    wr_w_wait  = w_wait;
    wr_aw_done = 0;
    wr_w_done  = 0;
    wr_done    = 0;
    bready_wait = resp_delay_max == 0 ? 0 : int'(rand_below(resp_delay_max + 1));
    wr_request = 1;
    start = cycle;
    while (!wr_done) begin
      step();
      if (cycle - start > 400) begin
        fail($sformatf("AXI write to %h never completed", addr));
        wr_request = 0;
        return;
      end
    end
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data);
    longint start;
    rd_addr     = addr;
    rd_ar_done  = 0;
    rd_done     = 0;
    rready_wait = resp_delay_max == 0 ? 0 : int'(rand_below(resp_delay_max + 1));
    rd_request  = 1;
    start = cycle;
    while (!rd_done) begin
      step();
      if (cycle - start > 400) begin
        fail($sformatf("AXI read of %h never completed", addr));
        rd_request = 0;
        data = '0;
        return;
      end
    end
    data = rd_data;
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] value;
    axi_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, value, expected, mask));
  endtask

  task automatic set_ctrl(bit enable, bit line_poison);
    shadow_enable      = enable;
    shadow_line_poison = line_poison;
    axi_write(REG_CTRL, {30'd0, line_poison, enable});
    sb.line_poison_on = line_poison;
  endtask

  task automatic flush_command();
    axi_write(REG_CTRL, {29'd0, 1'b1, shadow_line_poison, shadow_enable});
  endtask

  // Flush commands back to back until flush_repeat falls
  task automatic repeat_flush();
    flush_repeating = 1;
    while (flush_repeat)
      flush_command();
    flush_repeating = 0;
  endtask

  task automatic wait_ports(int limit = 4000);
    longint start;
    start = cycle;
    while (!ports_empty()) begin
      step();
      if (cycle - start > limit) begin
        fail("crossbar writes not accepted in time");
        clear_ports();
        return;
      end
    end
  endtask

  task automatic wait_out(int limit = 3000);
    longint start;
    start = cycle;
    while (sb.pending_total != 0 || line_open_at_port) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("%0d bytes still pending %0d cycles after the drain", sb.pending_total, limit));
        return;
      end
    end
  endtask

  // Every accepted write leaves after a register flush command.
  task automatic drain(int limit = 3000);
    wait_ports();
    step(4);
    flush_command();
    wait_out(limit);
    step(4);
  endtask

  task automatic wait_awake(int limit = 400);
    longint start;
    start = cycle;
    while (pm_awake !== 1'b1) begin
      step();
      if (cycle - start > limit) begin
        fail("pm_awake did not rise");
        return;
      end
    end
  endtask

  task automatic wait_off_req(int limit = 3000);
    longint start;
    start = cycle;
    while (pm_off_req !== 1'b1) begin
      step();
      if (cycle - start > limit) begin
        fail("pm_off_req did not rise");
        return;
      end
    end
  endtask

  task automatic wait_rail(bit level, int limit = 400);
    longint start;
    start = cycle;
    while (pm_rail_good !== level) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("rail did not reach %0d", level));
        return;
      end
    end
  endtask

  task automatic pulse_core_reset(int length = 8);
    rst_core_n = 1'b0;
    step(length);
    rst_core_n = 1'b1;
  endtask

  task automatic finish_run();
    drain();
    step(20);
    sb.cycle = cycle;
    if (held_cycles == 0)
      fail("no cycle with up_valid low followed a beat, so the payload hold was not checked");
    sb.final_check();
    $display("SUMMARY test %s cycles %0d writes %0d beats %0d lines %0d bytes in %0d out %0d errors %0d",
             test_name, cycle, sb.writes_seen, sb.beats_seen, sb.lines_seen, sb.bytes_in,
             sb.bytes_out, sb.errors);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  task automatic init_inputs();
    rst_core_n   = 1'b0;
    axil_aresetn = 1'b0;
    for (int p = 0; p < 4; p++) begin
      xb_valid[p]    = 1'b0;
      xb_busy[p]     = 0;
      drive_idle(p);
      xb_idle_pct[p] = 0;
      xb_accepted[p] = 0;
    end
    up_credit    = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr  = '0;
    axil_wvalid  = 1'b0;
    axil_wdata   = '0;
    axil_wstrb   = '0;
    axil_bready  = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr  = '0;
    axil_rready  = 1'b0;
    pm_sleep_req = 1'b0;
    pm_rail_good = 1'b1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_clk     = 1'b0;
    scan_in      = '0;
    mbist_start  = 1'b0;

    credit_mode        = CREDIT_FREE;
    trickle_period     = 4;
    credit_delay       = 4;
    shadow_credit_init = CREDIT_INIT_RESET;
    shadow_enable      = 1;
    shadow_line_poison = 0;
    switch_auto        = 1;
    switch_off_delay   = 4;
    switch_on_delay    = 4;
    resp_delay_max     = 0;

    // Gate-level runs fill unset bench variables at random
    credit_due.delete();
    credit_base         = CREDIT_INIT_RESET;
    credit_returned     = 0;
    beats_since_reset   = 0;
    credit_force        = 0;
    for (int i = 0; i < 8; i++)
      returned_hist[i]  = 0;
    beats_total         = 0;
    window_armed        = 0;
    window_start        = 0;
    window_end          = 0;
    window_beats        = 0;
    line_open_at_port   = 0;
    beat_held           = 0;
    held_cycles         = 0;
    first_beat_armed    = 0;
    first_beat_mark     = 0;
    write_id            = 0;
    core_reset_cycles   = 0;
    core_release_cycles = 0;
    core_reset_seen     = 0;
    axi_reset_cycles    = 0;
    checks_on           = 0;
    switch_count        = 0;
    rail_low_cycles     = 0;
    switch_off_pending  = 0;
    off_req_seen        = 0;
    off_req_rises       = 0;
    rail_low_since_off_req = 0;
    transfers_barred    = 0;
    flush_repeat        = 0;
    flush_repeating     = 0;
    for (int p = 0; p < 4; p++) begin
      xb_stream[p]   = 0;
      stream_line[p] = 0;
    end
    wr_request          = 0;
    wr_aw_done          = 0;
    wr_w_done           = 0;
    wr_done             = 0;
    wr_done_cycle       = 0;
    rd_request          = 0;
    rd_ar_done          = 0;
    rd_done             = 0;
    bready_wait         = 0;
    rready_wait         = 0;
    axi_reads_open      = 0;
    axi_b_hold          = 0;
    axi_r_hold          = 0;
    scan_clock_run      = 0;
    capture_run         = 0;
    order_on            = 0;
    clear_order();
    line_log_on         = 0;
    line_log.delete();
    expected_corr       = 0;
    expected_uncorr     = 0;
    wcb_tb_mem_pkg::flip_armed = 0;
    wcb_tb_mem_pkg::flip_count = 0;
  endtask

  // Both domains are reset from the start, so outputs are judged only once
  // the resets have been held for several cycles.
  task automatic power_up();
    step(18);
    checks_on = 1;
    apply_core_reset();
    apply_axi_reset();
    step(2);
    rst_core_n   = 1'b1;
    axil_aresetn = 1'b1;
    wait_awake();
    step(4);
    expect_reg(REG_CTRL, 32'h1, 32'hf);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // ------------------------------------------------------------------------
  // Shared traffic
  // ------------------------------------------------------------------------
  function automatic bit [39:0] sector_addr(int port, int line, int sector);
    bit [39:0] addr;
    addr      = line_addr(port, line);
    addr[6:5] = 2'(sector);
    return addr;
  endfunction

  function automatic bit [31:0] rand_be();
    bit [31:0] be;
    case (rand_below(4))
      0:       be = 32'hff << (8 * rand_below(4));
      1:       be = '1;
      default: be = rand32() & rand32();
    endcase
    if (be == 0)
      be = 32'h1 << rand_below(32);
    return be;
  endfunction

  // One write per cycle per port. Each write enables one quarter of a sector
  // and consecutive writes of a line go round robin over its sectors, so 16
  // writes fill a line.
  function automatic void push_workload(int lines, int first_line);
    for (int n = 0; n < lines; n++)
      for (int k = 0; k < 16; k++)
        for (int p = 0; p < 4; p++)
          push_write(p, sector_addr(p, first_line + n, k % 4), 32'hff << (8 * (k / 4)));
  endfunction

  task automatic run_workload(int lines, int first_line);
    push_workload(lines, first_line);
    wait_ports(20 * lines);
  endtask

  // Random writes over a small set of lines per port, so that writes often
  // meet in one entry.
  // Random values are drawn one statement at a time, because the order in
  // which a call's arguments are evaluated differs between simulators.
  function automatic void push_random(int count, int pool, int first_line, int poison_pct = 0);
    bit [31:0] be;
    bit [31:0] poison;
    int        line;
    int        sector;
    for (int i = 0; i < count; i++)
      for (int p = 0; p < 4; p++) begin
        be     = rand_be();
        poison = rand_below(100) < poison_pct ? (rand32() & be) : '0;
        line   = first_line + int'(rand_below(pool));
        sector = int'(rand_below(4));
        push_write(p, sector_addr(p, line, sector), be, poison);
      end
  endfunction

  task automatic wait_mbist_done(int limit = 30000);
    longint start;
    start = cycle;
    while (mbist_done !== 1'b1) begin
      step();
      if (cycle - start > limit) begin
        fail("MBIST did not finish");
        return;
      end
    end
  endtask

  task automatic run_mbist_command();
    bit     done_fell;
    longint start;
    axi_write(REG_CTRL, {28'd0, 1'b1, 1'b0, shadow_line_poison, shadow_enable});
    done_fell = 0;
    start     = cycle;
    while (!(done_fell && mbist_done === 1'b1) && cycle - start < 30000) begin
      if (mbist_done !== 1'b1)
        done_fell = 1;
      step();
    end
    if (!done_fell || mbist_done !== 1'b1)
      fail("MBIST from the register did not run to the end");
  endtask

  task automatic check_readies_low(int cycles, string why);
    for (int i = 0; i < cycles; i++) begin
      if (xb_ready !== 4'b0000)
        fail($sformatf("xb_ready %b while %s", xb_ready, why));
      step();
    end
  endtask

  // ------------------------------------------------------------------------
  // workload
  // ------------------------------------------------------------------------
  // The window runs from cycle 1,000 to cycle 8,999 after the first write
  // transfer, and the port queues hold writes well past its end.
  task automatic test_workload();
    int unsigned lowest;
    for (int p = 0; p < 4; p++)
      window_writes[p] = 0;
    window_beats = 0;
    window_armed = 1;
    push_workload(600, 0);
    while (window_armed || cycle < window_end) begin
      step();
      if (cycle > watchdog_cycles - 100)
        break;
    end
    lowest = '1;
    for (int p = 0; p < 4; p++) begin
      $display("workload: port %0d accepted %0d writes in the window", p, window_writes[p]);
      if (window_writes[p] < lowest)
        lowest = window_writes[p];
    end
    if (ports_empty())
      fail("workload ran out of writes before the end of the window");
    $display("FIGURE writes_per_kcycle %0d", lowest * 1000 / 8000);
    $display("FIGURE beats_per_kcycle %0d", window_beats * 1000 / 8000);
    wait_ports(4000);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ------------------------------------------------------------------------
  // latency
  // ------------------------------------------------------------------------
  task automatic test_latency();
    int     worst;
    int     latency;
    longint start;
    worst = 0;
    for (int option = 0; option < 2; option++) begin
      set_ctrl(1, option[0]);
      for (int shape = 0; shape < 3; shape++) begin
        case (shape)
          0: push_write(0, sector_addr(0, 10 + 3 * option, 1), 32'h00ff_0000);
          1: for (int s = 0; s < 4; s++)
               push_write(0, sector_addr(0, 11 + 3 * option, s), 32'h7fff_fffe);
          default: begin
            push_write(0, sector_addr(0, 12 + 3 * option, 0), 32'h0000_ff00);
            push_write(0, sector_addr(0, 12 + 3 * option, 3), 32'h0000_0f00, 32'h0000_0100);
          end
        endcase
        wait_ports();
        step(40);
        if (sb.pending_total == 0 || beats_total != beats_since_reset)
          fail("line left before the flush command");
        first_beat_armed = 1;
        flush_command();
        start = cycle;
        while (first_beat_armed && cycle - start < 200)
          step();
        if (first_beat_armed) begin
          fail("no beat after the flush command");
          first_beat_armed = 0;
        end
        latency = int'(first_beat_mark - wr_done_cycle);
        $display("flush latency, line poison %0d, line shape %0d: %0d cycles", option, shape, latency);
        if (latency > worst)
          worst = latency;
        wait_out(300);
        step(10);
      end
    end
    set_ctrl(1, 0);
    $display("FIGURE flush_latency_cycles %0d", worst);
  endtask

  // ------------------------------------------------------------------------
  // reset_core
  // ------------------------------------------------------------------------
  task automatic test_reset_core();
    bit [31:0] value;
    axi_write(REG_AGE_LIMIT, 32'h21);
    axi_write(REG_HIGH_WATER, 32'd40);
    axi_write(REG_CREDIT_INIT, 32'd12);
    shadow_credit_init = 8'd12;
    push_random(500, 24, 0);
    step(300);

    phase("Core reset alone in mid-traffic");
    rst_core_n = 1'b0;
    step(3);
    clear_ports();
    step(5);
    rst_core_n = 1'b1;

    phase("Every port in the first cycle after the reset");
    for (int p = 0; p < 4; p++)
      push_write(p, sector_addr(p, 100, p), rand_be());
    credit_force = 1;
    credit_mode  = CREDIT_HOLD;
    wait_awake(200);
    wait_ports();
    step(4);
    expect_reg(REG_OCCUPANCY, 32'h0101_0101);
    expect_reg(REG_STATUS, {18'd0, 1'b1, 1'b0, 1'b0, PWR_AWAKE, 1'b0, 7'd0}, 32'h0000_377f);
    expect_reg(REG_CTRL, 32'h1, 32'hf);
    expect_reg(REG_AGE_LIMIT, 32'h21);
    expect_reg(REG_HIGH_WATER, 32'd40);
    expect_reg(REG_CREDIT_INIT, 32'd12);

    phase("The credit counter restarts at CREDIT_INIT");
    for (int n = 0; n < 20; n++)
      push_write(1, sector_addr(1, 120 + n, 0), rand_be());
    wait_ports();
    flush_command();
    step(150);
    $display("reset_core: %0d beats on CREDIT_INIT %0d and one credit in the first cycle after reset",
             beats_since_reset, credit_base);
    if (beats_since_reset != credit_base && beats_since_reset != credit_base + 1)
      fail($sformatf("%0d beats after core reset with %0d credits", beats_since_reset, credit_base));
    credit_mode = CREDIT_FREE;
    wait_out();
    push_random(200, 24, 200);
    wait_ports();

    // A command completing within 4 cycles after rst_core_n rises may be
    // dropped, and from the fifth cycle on it must be taken. A taken
    // MBIST_START shows as MBIST.BUSY until its run ends. A FLUSH finds the
    // partitions isolated, so nothing at the ports shows whether it was
    // taken. Its drain flag is reported and must be gone once awake.
    phase("TR-6: FLUSH and MBIST_START in each of cycles 0 to 6 after a core reset");
    for (int command = 0; command < 2; command++)
      for (int offset = 0; offset <= 6; offset++) begin
        longint    rise;
        longint    handshake;
        bit [31:0] status;
        bit        taken;
        command_after_reset(command == 0 ? 32'h5 : 32'h9, offset, rise, handshake, status);
        if (command == 0) begin
          wait_awake(200);
          step(4);
          $display("reset_core: FLUSH %0d cycles after the rise, drain flag %0d two cycles later",
                   handshake - rise, status[12]);
          expect_reg(REG_STATUS, 32'h0, 32'h0000_1000);
          if (beats_since_reset != 0)
            fail("beats sent after a FLUSH written in a core reset");
        end
        else begin
          axi_read(REG_MBIST, value);
          taken = value[2];
          $display("reset_core: MBIST_START %0d cycles after the rise %0s", handshake - rise,
                   taken ? "taken" : "dropped");
          if (!taken && handshake - rise >= 5)
            fail($sformatf("MBIST_START completing %0d cycles after the core reset rose was dropped",
                           handshake - rise));
          if (offset == 6) begin
            wait_mbist_done(3000);
            expect_reg(REG_MBIST, 32'h1, 32'h1f7);
          end
        end
      end
    push_random(50, 24, 300);
    wait_ports();
    drain();

    test_capture();
    push_random(50, 24, 700);
    wait_ports();
  endtask

  // ------------------------------------------------------------------------
  // Capture mode
  // ------------------------------------------------------------------------
  // Test mode is entered and left with both resets held, because the clock
  // muxes can give clk_axi a short cycle as they switch.
  task automatic enter_capture();
    rst_core_n   = 1'b0;
    axil_aresetn = 1'b0;
    step(2);
    capture_run = 1;
    test_mode   = 1'b1;
    step(10);
    apply_axi_reset();
    apply_core_reset();
    rst_core_n   = 1'b1;
    axil_aresetn = 1'b1;
    wait_awake();
    step(4);
  endtask

  task automatic leave_capture();
    rst_core_n   = 1'b0;
    axil_aresetn = 1'b0;
    step(10);
    test_mode   = 1'b0;
    capture_run = 0;
    step(10);
    apply_axi_reset();
    apply_core_reset();
    rst_core_n   = 1'b1;
    axil_aresetn = 1'b1;
    wait_awake();
    step(4);
  endtask

  // In test mode the clk_axi registers run on the core's clock, so a
  // register command lasts one cycle instead of two, and the partition reset
  // follows rst_core_n with no synchronizer and no staging.
  task automatic test_capture();
    bit [39:0] poison_addr;

    phase("Capture mode: writes, a poisoned write and the error clear");
    enter_capture();
    axi_write(REG_AGE_LIMIT, 0);
    expect_reg(REG_POISON_CNT, 0);
    for (int p = 0; p < 4; p++)
      push_write(p, sector_addr(p, 500, p), rand_be());
    poison_addr = sector_addr(2, 501, 1);
    push_write(2, poison_addr, 32'h0000_ff00, 32'h0000_0100);
    wait_ports();
    step(10);
    expect_reg(REG_OCCUPANCY, 32'h0102_0101);
    expect_reg(REG_POISON_CNT, 1);
    expect_reg(REG_ERR_ADDR_LO, poison_addr[31:0]);
    expect_reg(REG_ERR_ADDR_HI, 32'h8020_0092, 32'h8030_00ff);
    axi_write(REG_ERR_CLEAR, 1);
    expect_reg(REG_POISON_CNT, 0);
    expect_reg(REG_ERR_ADDR_HI, 0, 32'h8000_0000);

    // Every partition must take a reset of a single scan_clk cycle, so the
    // lines written above are lost and a flush finds nothing.
    phase("Capture mode: a test reset of one cycle clears every partition");
    rst_core_n = 1'b0;
    step();
    rst_core_n = 1'b1;
    apply_core_reset();
    wait_awake();
    step(4);
    expect_reg(REG_OCCUPANCY, 32'h0);
    flush_command();
    step(40);
    if (beats_since_reset != 0)
      fail($sformatf("%0d beats sent after a one-cycle test reset", beats_since_reset));

    phase("Capture mode: traffic with poison and a flush command");
    push_random(60, 8, 520, 10);
    wait_ports();
    drain();
    expect_reg(REG_OCCUPANCY, 32'h0);
    leave_capture();
  endtask

  // rst_core_n rises in cycle rise and a write of value to CTRL completes its
  // W handshake in cycle rise + offset. Handshakes complete only in cycles in
  // which clk_axi is low (the even cycles), so the rise is placed to suit.
  // The STATUS read is taken two cycles after the handshake, where a FLUSH
  // that was taken has its drain flag up.
  task automatic command_after_reset(bit [31:0] value, int offset, output longint rise,
                                     output longint handshake, output bit [31:0] status);
    rst_core_n = 1'b0;
    step(10);
    rise = cycle + 3;
    if ((rise + offset) % 2 != 0)
      rise++;
    fork
      begin
        while (cycle < rise + offset - 2)
          step();
        axi_write(REG_CTRL, value);
      end
      begin
        while (cycle < rise + offset)
          step();
        axi_read(REG_STATUS, status);
      end
      begin
        while (cycle < rise)
          step();
        rst_core_n = 1'b1;
      end
    join
    handshake = wr_done_cycle;
    if (handshake != rise + offset)
      fail($sformatf("CTRL write completed %0d cycles after the reset rose, intended %0d",
                     handshake - rise, offset));
  endtask

  // ------------------------------------------------------------------------
  // reset_axi
  // ------------------------------------------------------------------------
  task automatic test_reset_axi();
    bit [31:0] value;
    int unsigned asleep;
    axi_write(REG_AGE_LIMIT, 32'h21);
    axi_write(REG_HIGH_WATER, 32'd40);
    axi_write(REG_CREDIT_INIT, 32'd12);
    for (int p = 0; p < 4; p++)
      xb_idle_pct[p] = 20;
    push_random(600, 24, 0);
    step(200);

    phase("AXI reset alone in mid-traffic");
    asleep = 0;
    axil_aresetn = 1'b0;
    for (int i = 0; i < 20; i++) begin
      if (pm_awake !== 1'b1)
        asleep++;
      step();
    end
    while (axi_phase_high)
      step();
    axil_aresetn = 1'b1;

    phase("A write and a read in the first AXI cycle after the reset");
    fork
      axi_write(REG_AGE_LIMIT, 32'h5);
      axi_read(REG_HIGH_WATER, value);
    join
    if (value !== 32'd48)
      fail($sformatf("HIGH_WATER reads %h right after AXI reset, expected default", value));
    expect_reg(REG_AGE_LIMIT, 32'h5);
    expect_reg(REG_CTRL, 32'h1, 32'hf);
    expect_reg(REG_CREDIT_INIT, 32'd16);
    expect_reg(REG_STATUS, {18'd0, 1'b1, 1'b0, 1'b0, PWR_AWAKE, 8'd0}, 32'h0000_3f00);
    while (!ports_empty()) begin
      if (pm_awake !== 1'b1)
        asleep++;
      step();
    end
    if (asleep != 0)
      fail($sformatf("pm_awake low for %0d cycles around an AXI reset", asleep));
    for (int p = 0; p < 4; p++)
      xb_idle_pct[p] = 0;
  endtask

  // ------------------------------------------------------------------------
  // ecc
  // ------------------------------------------------------------------------

  task automatic wait_injection(int port, int sector, int unsigned count);
    longint start;
    wait_ports();
    start = cycle;
    while (wcb_tb_mem_pkg::flip_count == count && cycle - start < 300)
      step();
    if (wcb_tb_mem_pkg::flip_count != count + 1) begin
      fail($sformatf("error injection on port %0d sector %0d found no matching write", port, sector));
      wcb_tb_mem_pkg::flip_armed = 0;
    end
    step(4);
  endtask

  // The first write to a sector stores its data unchanged when every byte is
  // enabled, so that word is the one the macro model is told to corrupt.
  // overwrite 1 makes the merge enable every byte of the faulty half, and
  // overwrite 2 every byte of the sector.
  task automatic ecc_case(int port, int sector, bit on_merge, bit double_error, int index,
                          int overwrite = 0);
    bit [39:0]   addr;
    bit [255:0]  data;
    bit [31:0]   be;
    int          half;
    int          first_bit;
    int          second_bit;
    int unsigned count;
    addr       = sector_addr(port, 200 + index, sector);
    data       = sb.make_data(addr);
    half       = int'(rand_below(2));
    first_bit  = 128 * half + int'(rand_below(128));
    second_bit = 128 * half + (first_bit + 1 + int'(rand_below(127))) % 128;
    wcb_tb_mem_pkg::flip_mask  = 256'd1 << first_bit;
    if (double_error)
      wcb_tb_mem_pkg::flip_mask |= 256'd1 << second_bit;
    wcb_tb_mem_pkg::flip_match = data;
    count = wcb_tb_mem_pkg::flip_count;
    wcb_tb_mem_pkg::flip_armed = 1;
    push_write_data(port, addr, data, '1);
    wait_injection(port, sector, count);

    if (on_merge) begin
      case (overwrite)
        1:       be = (32'hffff << (16 * half)) | (rand32() & ~(32'hffff << (16 * half)));
        2:       be = '1;
        default: begin
          be = rand32() & rand32() & ~(32'hffff << (16 * half));
          be |= 32'h1 << (16 * half + int'(rand_below(16)));
        end
      endcase
      if (double_error)
        sb.mark_ecc_poison(addr, half, be);
      push_write(port, addr, be);
      wait_ports();
      step(12);
    end
    else if (double_error)
      sb.mark_ecc_poison(addr, half, '0);

    drain(400);
    if (double_error)
      expected_uncorr++;
    else
      expected_corr++;
    expect_reg(REG_ECC_CORR, expected_corr);
    expect_reg(REG_ECC_UNCORR, expected_uncorr);
  endtask

  // Two merges back to back after a corrupted write. The first read counts.
  // The second either takes the first merge's forwarded result, whose read
  // counts nothing, or reads the rewritten word, so exactly one event counts.
  task automatic ecc_forwarded_case(int port, int sector, int index);
    bit [39:0]   addr;
    bit [255:0]  data;
    int unsigned count;
    addr = sector_addr(port, 200 + index, sector);
    data = sb.make_data(addr);
    wcb_tb_mem_pkg::flip_mask  = 256'd1 << rand_below(256);
    wcb_tb_mem_pkg::flip_match = data;
    count = wcb_tb_mem_pkg::flip_count;
    wcb_tb_mem_pkg::flip_armed = 1;
    push_write_data(port, addr, data, '1);
    wait_injection(port, sector, count);
    push_write(port, addr, 32'h0000_000f);
    push_write(port, addr, 32'h0000_00f0);
    wait_ports();
    step(12);
    drain(400);
    expected_corr += 1;
    expect_reg(REG_ECC_CORR, expected_corr);
    expect_reg(REG_ECC_UNCORR, expected_uncorr);
  endtask

  task automatic wait_check_injection(int unsigned count);
    longint start;
    wait_ports();
    start = cycle;
    while (wcb_tb_mem_pkg::check_flip_count == count && cycle - start < 300)
      step();
    if (wcb_tb_mem_pkg::check_flip_count != count + 1) begin
      fail("check-bit injection found no write");
      wcb_tb_mem_pkg::check_flip_armed = 0;
    end
    step(4);
  endtask

  task automatic test_ecc();
    bit [39:0]   addr;
    int unsigned count;
    axi_write(REG_AGE_LIMIT, 0);
    axi_write(REG_ERR_CLEAR, 1);
    expected_corr   = 0;
    expected_uncorr = 0;
    expect_reg(REG_ECC_CORR, 0);
    expect_reg(REG_ECC_UNCORR, 0);
    for (int s = 0; s < 4; s++)
      for (int kind = 0; kind < 4; kind++)
        ecc_case(0, s, kind[0], kind[1], 4 * s + kind);
    for (int p = 1; p < 4; p++)
      ecc_case(p, p, 1, 0, 16 + p);

    // A merge that overwrites the whole faulty half still reads the sector,
    // and the read counts once whatever its byte enables.
    phase("TR-7: merges enabling the whole faulty half or the whole sector");
    for (int s = 0; s < 4; s++)
      for (int kind = 0; kind < 4; kind++)
        ecc_case(0, s, 1, kind[0], 150 + 4 * s + kind, kind[1] ? 2 : 1);

    // Each decoder corrects a data bit only through that bit's own column
    // match, so every data bit is corrected once in both halves of every lane
    // of every partition. The line holds the corrected word and each flush
    // read counts one event.
    phase("A single-bit error on every data bit of every decoder");
    for (int p = 0; p < 4; p++)
      for (int b = 0; b < 128; b++)
        for (int s = 0; s < 4; s++) begin
          bit [255:0] data;
          longint     start;
          addr  = sector_addr(p, 400 + b, s);
          data  = sb.make_data(addr);
          count = wcb_tb_mem_pkg::flip_count;
          wcb_tb_mem_pkg::flip_mask  = (256'd1 << b) | (256'd1 << (128 + b));
          wcb_tb_mem_pkg::flip_match = data;
          wcb_tb_mem_pkg::flip_armed = 1;
          push_write_data(p, addr, data, '1);
          start = cycle;
          while (wcb_tb_mem_pkg::flip_count == count && cycle - start < 100)
            step();
          if (wcb_tb_mem_pkg::flip_count != count + 1) begin
            fail($sformatf("no write took the flip of bit %0d, port %0d sector %0d", b, p, s));
            wcb_tb_mem_pkg::flip_armed = 0;
          end
          else
            expected_corr++;
        end
    drain(2000);
    expect_reg(REG_ECC_CORR, expected_corr);
    expect_reg(REG_ECC_UNCORR, expected_uncorr);

    phase("Corrected read replaced by a forwarded result");
    ecc_forwarded_case(0, 0, 30);
    ecc_forwarded_case(0, 1, 31);
    axi_write(REG_ERR_CLEAR, 1);
    expected_corr   = 0;
    expected_uncorr = 0;

    phase("Whole-line poison from an uncorrectable half");
    set_ctrl(1, 1);
    push_write(0, sector_addr(0, 240, 0), rand_be());
    ecc_case(0, 2, 0, 1, 41);
    set_ctrl(1, 0);

    // Check bits 18 to 20 are written as zero and never read, so a flip
    // there counts nothing.
    phase("Single and double errors in the check bits");
    for (int b = 0; b < 21; b++) begin
      addr  = sector_addr(0, 260 + b, 0);
      count = wcb_tb_mem_pkg::check_flip_count;
      wcb_tb_mem_pkg::check_flip_mask  = 21'd1 << b;
      wcb_tb_mem_pkg::check_flip_armed = 1;
      push_write(0, addr, '1);
      wait_check_injection(count);
      if (b < 18)
        expected_corr++;
    end
    for (int h = 0; h < 2; h++) begin
      addr  = sector_addr(0, 290 + h, 0);
      count = wcb_tb_mem_pkg::check_flip_count;
      wcb_tb_mem_pkg::check_flip_mask  = (21'd1 << (9 * h + 2)) | (21'd1 << (9 * h + 7));
      wcb_tb_mem_pkg::check_flip_armed = 1;
      push_write(0, addr, '1);
      wait_check_injection(count);
      sb.mark_ecc_poison(addr, h, '0);
      expected_uncorr++;
    end
    drain(600);
    expect_reg(REG_ECC_CORR, expected_corr);
    expect_reg(REG_ECC_UNCORR, expected_uncorr);

    phase("Errors under traffic on the other ports");
    push_random(100, 8, 300);
    ecc_case(0, 1, 1, 0, 42);
    ecc_case(0, 3, 1, 1, 43);
    wait_ports();
  endtask

  // ------------------------------------------------------------------------
  // poison
  // ------------------------------------------------------------------------
  task automatic test_poison();
    bit [39:0] first_addr;
    bit [11:0] first_src;
    bit [39:0] addr;
    axi_write(REG_AGE_LIMIT, 0);
    axi_write(REG_ERR_CLEAR, 1);
    expect_reg(REG_POISON_CNT, 0);
    expect_reg(REG_ERR_ADDR_HI, 0, 32'h8000_0000);

    phase("Poisoned writes in both clk_core phases of clk_axi");
    while (axi_phase_high)
      step();
    first_addr = sector_addr(2, 30, 1) | 40'h13;
    push_write(2, first_addr, 32'h0000_0ff0, 32'h0000_00f0);
    first_src = xb_queue[2][0].src;
    step();
    while (!axi_phase_high)
      step();
    push_write(1, sector_addr(1, 31, 2), 32'hffff_0000, 32'h0001_0000);
    step();
    push_write(3, sector_addr(3, 32, 0), 32'h0000_00ff, 32'hffff_ff00);
    wait_ports();
    step(10);
    expect_reg(REG_POISON_CNT, 2);
    expect_reg(REG_ERR_ADDR_LO, first_addr[31:0]);
    expect_reg(REG_ERR_ADDR_HI, {1'b1, 9'd0, 2'd2, first_src, first_addr[39:32]}, 32'h803f_ffff);

    phase("Poison follows the last write of a byte");
    push_write(2, first_addr, 32'h0000_0030);
    push_write(2, first_addr, 32'h0000_0f00, 32'h0000_0800);
    push_write(1, sector_addr(1, 31, 2), 32'h0003_0000);
    wait_ports();
    drain();
    expect_reg(REG_POISON_CNT, 3);

    phase("Whole-line poison, poison in the last sector only");
    set_ctrl(1, 1);
    for (int s = 0; s < 3; s++)
      push_write(0, sector_addr(0, 40, s), rand_be());
    push_write(0, sector_addr(0, 40, 3), 32'h00f0_0000, 32'h0010_0000);
    push_write(1, sector_addr(1, 41, 0), rand_be());
    push_write(1, sector_addr(1, 41, 2), rand_be());
    push_write(2, sector_addr(2, 42, 0), 32'h0000_ffff, 32'h0000_8000);
    push_write(2, sector_addr(2, 42, 2), rand_be());
    for (int s = 0; s < 4; s++)
      push_write(3, sector_addr(3, 43, s), '1, s == 3 ? 32'h8000_0000 : 32'h0);
    drain();
    set_ctrl(1, 0);
    expect_reg(REG_POISON_CNT, 6);

    phase("Poisoned writes in one cycle on two ports log the lower partition");
    axi_write(REG_ERR_CLEAR, 1);
    expect_reg(REG_POISON_CNT, 0);
    push_write(3, sector_addr(3, 45, 1), 32'h0000_000f, 32'h0000_0001);
    push_write(1, sector_addr(1, 45, 2), 32'h0000_00f0, 32'h0000_0010);
    first_src = xb_queue[1][0].src;
    wait_ports();
    step(10);
    expect_reg(REG_POISON_CNT, 2);
    expect_reg(REG_ERR_ADDR_LO, sector_addr(1, 45, 2));
    expect_reg(REG_ERR_ADDR_HI, {1'b1, 9'd0, 2'd1, first_src, 8'h91}, 32'h803f_ffff);
    drain();

    phase("Writes with no byte enable are dropped");
    axi_write(REG_ERR_CLEAR, 1);
    expect_reg(REG_POISON_CNT, 0);
    expect_reg(REG_ERR_ADDR_HI, 0, 32'h8000_0000);
    push_write(3, sector_addr(3, 50, 1), '0, '1);
    push_write(3, sector_addr(3, 51, 0), '0, '1);
    push_write(2, sector_addr(2, 52, 0), rand_be());
    push_write(2, sector_addr(2, 52, 2), '0, '1);
    push_write(2, sector_addr(2, 52, 3), '0);
    wait_ports();
    step(10);
    expect_reg(REG_OCCUPANCY, 32'h0001_0000);
    expect_reg(REG_POISON_CNT, 0);
    drain();

    phase("Line poison option with zero-enable writes in the line");
    set_ctrl(1, 1);
    push_write(0, sector_addr(0, 53, 0), rand_be(), 32'h0);
    push_write(0, sector_addr(0, 53, 3), '0, '1);
    push_write(0, sector_addr(0, 54, 1), 32'h0000_0001, 32'h0000_0001);
    push_write(0, sector_addr(0, 54, 3), '0, '0);
    drain();
    set_ctrl(1, 0);
    expect_reg(REG_POISON_CNT, 1);

    phase("Random poison under traffic");
    push_random(300, 8, 60, 20);
    wait_ports();
  endtask

  // ------------------------------------------------------------------------
  // backpressure
  // ------------------------------------------------------------------------
  task automatic test_backpressure();
    int      stalled;
    longint  start;
    bit [31:0] value;
    axi_write(REG_AGE_LIMIT, 0);
    credit_mode = CREDIT_HOLD;
    for (int n = 0; n < 100; n++)
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 4; p++)
          push_write(p, sector_addr(p, n, s), 32'h1 << rand_below(32));

    phase("Credits held until every port stalls");
    stalled = 0;
    start   = cycle;
    while (stalled < 40 && cycle - start < 4000) begin
      step();
      if (xb_ready === 4'b0000 && !ports_empty())
        stalled++;
      else
        stalled = 0;
    end
    if (stalled < 40)
      fail("crossbar ports never stalled with credits held");
    if (beats_since_reset != credit_base)
      fail($sformatf("%0d beats sent on %0d credits", beats_since_reset, credit_base));
    expect_reg(REG_OCCUPANCY, 32'h4040_4040);
    axi_read(REG_STATUS, value);
    $display("backpressure: FIFO level %0d with credits held", value[6:0]);
    if (value[6:0] < 56)
      fail($sformatf("FIFO level %0d with credits held, expected near 64", value[6:0]));

    phase("FIFO kept near full with every partition granted");
    credit_mode    = CREDIT_TRICKLE;
    trickle_period = 3;
    step(600);
    credit_mode = CREDIT_FREE;
    wait_ports();

    phase("Input stall at 64 entries and resume");
    credit_mode = CREDIT_HOLD;
    for (int n = 0; n < 90; n++)
      push_write(0, sector_addr(0, 300 + n, n % 4), 32'h1 << rand_below(32));
    step(300);
    expect_reg(REG_OCCUPANCY, 32'h0000_0040, 32'h0000_007f);
    credit_mode = CREDIT_FREE;
    wait_ports();
    push_random(200, 16, 500);
    wait_ports();
    drain();
    test_grant_order();
  endtask

  // ------------------------------------------------------------------------
  // Grant order with the FIFO near full
  // ------------------------------------------------------------------------
  // Credits are held and lines of port 3 are flushed until STATUS.FIFO_LEVEL
  // reads the level asked for, so the last grant went to partition 3.
  task automatic fill_fifo(int level, int line);
    bit [31:0] value;
    int        beats;
    int        polls;
    credit_mode = CREDIT_HOLD;
    axi_read(REG_STATUS, value);
    for (int round = 0; round < 40 && int'(value[6:0]) < level; round++) begin
      beats = level - int'(value[6:0]);
      if (beats > 4)
        beats = 4;
      for (int s = 0; s < beats; s++)
        push_write(3, sector_addr(3, line + round, s), '1);
      wait_ports();
      step(4);
      flush_command();
      polls = 0;
      do begin
        axi_read(REG_STATUS, value);
        polls++;
      end while (value[12] && polls < 50);
    end
    if (int'(value[6:0]) != level)
      fail($sformatf("FIFO level %0d after the fill, expected %0d", value[6:0], level));
  endtask

  // Ports 0 and 2 hold a one-beat line each when a flush command starts, and
  // port 1 offers its line a given number of cycles later. The order in which
  // the three lines leave is returned as a string of port numbers.
  task automatic grant_order_case(int level, int offset, int line, output string order);
    // Last grant to partition 3
    if (level == 0) begin
      push_write(3, sector_addr(3, 1000 + 50 * line, 0), '1);
      wait_ports();
      step(4);
      flush_command();
      wait_out();
    end
    else
      fill_fifo(level, 1000 + 50 * line);
    push_write(0, sector_addr(0, line, 0), '1);
    push_write(2, sector_addr(2, line, 0), '1);
    wait_ports();

    // Every case starts in an even cycle, so that the clk_axi phase and the
    // lanes' read slots line up with the flush command in the same way.
    step(20);
    if (cycle % 2 != 0)
      step();

    // Flush command and the late write
    line_log.delete();
    line_log_on = 1;
    fork
      flush_command();
      begin
        step(offset);
        push_write(1, sector_addr(1, line, 0), '1);
      end
    join
    step(40);
    credit_mode = CREDIT_FREE;
    wait_out();
    line_log_on = 0;
    order = "";
    foreach (line_log[i])
      if (line_log[i] < 3)
        order = {order, $sformatf("%0d", line_log[i])};
  endtask

  // With an empty FIFO the sweep finds the first offset at which partition
  // 1 asks only after partition 2 has been granted, so line 1 leaves last.
  // A grant must not wait on the FIFO while four beats can be reserved, so
  // the order at that offset and the one before must repeat with 56 beats
  // held, where the first two grants still fit in the 64.
  task automatic test_grant_order();
    string low [8];
    string high;
    int    split;
    split = -1;
    for (int k = 0; k < 8 && split < 0; k++) begin
      grant_order_case(0, k, 700 + k, low[k]);
      if (k > 0 && low[k - 1] == "012" && low[k] == "021")
        split = k;
    end
    if (split < 0) begin
      fail("no offset of the sweep moved line 1 behind line 2");
      return;
    end
    for (int k = split - 1; k <= split; k++) begin
      grant_order_case(56, k, 710 + k, high);
      $display("backpressure: offset %0d, lines leave in port order %s with the FIFO empty, %s with 56 beats",
               k, low[k], high);
      if (high != low[k])
        fail($sformatf("lines leave in port order %s with 56 beats in the FIFO, %s with none",
                       high, low[k]));
    end
  endtask

  // ------------------------------------------------------------------------
  // power
  // ------------------------------------------------------------------------
  task automatic power_cycle(int off_delay, int on_delay, int off_hold = 30);
    switch_off_delay = off_delay;
    switch_on_delay  = on_delay;
    pm_sleep_req = 1'b1;
    step(5);
    while (pm_off_req !== 1'b1) begin
      if (xb_ready !== 4'b0000)
        fail($sformatf("xb_ready %b during the drain", xb_ready));
      step();
      if (cycle > watchdog_cycles - 10)
        return;
    end
    wait_rail(0, off_delay + 50);
    wait_out(200);
    step(off_hold);
    expect_reg(REG_OCCUPANCY, 32'h0);
    expect_reg(REG_STATUS, {18'd0, 1'b0, 1'b0, 1'b0, PWR_OFF, 8'd0}, 32'h0000_3700);
    pm_sleep_req = 1'b0;
    wait_rail(1, on_delay + 50);
    wait_awake(200);
    step(2);
    if (pm_off_req !== 1'b0)
      fail("pm_off_req still high after power-on");
  endtask


  initial begin
    forever begin
      wait (scan_clock_run);
      #5 scan_clk = ~scan_clk;
    end
  end

  // A write left in a partition when the rail goes off is lost. Whatever is
  // still pending once pm_off_req has risen must therefore come out of the
  // FIFO while the partitions are off.
  task automatic off_and_on(string name);
    longint start;
    wait_off_req(1000);
    wait_rail(0, 100);
    start = cycle;
    while ((sb.pending_total != 0 || line_open_at_port) && cycle - start < 200)
      step();
    // Lost bytes are forgotten once reported, so that every case is judged
    // on its own.
    if (sb.pending_total != 0) begin
      fail($sformatf("%s: %0d accepted bytes never went upward", name, sb.pending_total));
      sb.drop_all();
      line_open_at_port = 0;
    end
    step(6);
    pm_sleep_req = 1'b0;
    wait_rail(1, 100);
  endtask

  // pm_off_req falls in the first cycle of WAKE.
  task automatic wait_wake(output longint wake);
    longint start;
    start = cycle;
    while (pm_off_req === 1'b1 && cycle - start < 300)
      step();
    if (pm_off_req === 1'b1)
      fail("pm_off_req still high 300 cycles after the rail came back");
    wake = cycle;
  endtask

  // In every case below the hold at the partitions drops for a cycle or two
  // just before a drain, while the partitions still report the idle of the
  // earlier hold. A write taken in that gap must not be left behind.
  task automatic power_under_traffic();
    longint      wake;
    longint      start;
    longint      last_out;
    longint      drop;
    int unsigned in_drain;

    phase("TR-1: every port offers a write in every cycle");
    switch_off_delay = 2;
    switch_on_delay  = 3;
    stream_on(700);
    step(80);
    pm_sleep_req = 1'b1;
    off_and_on("off under traffic");

    phase("TR-1a: sleep request raised 1 to 5 cycles before WAKE ends");
    for (int k = 0; k < 5; k++) begin
      wait_wake(wake);
      while (cycle < wake + 19 - k)
        step();
      pm_sleep_req = 1'b1;
      while (cycle < wake + 19)
        step();
      if (pm_awake !== 1'b0)
        fail("pm_awake high before cycle 20 of WAKE");
      step();
      if (pm_awake !== 1'b1)
        fail("pm_awake not high in cycle 20 of WAKE");
      off_and_on($sformatf("TR-1a, request %0d cycles before AWAKE", k + 1));
    end
    wait_wake(wake);
    wait_awake();

    // The drain ends when the last accepted write has gone upward. The
    // request is dropped for one cycle from there on, while the controller
    // is still in DRAIN or has just isolated.
    phase("TR-1b: sleep request dropped for one cycle as the drain ends");
    in_drain = 0;
    for (int k = 0; k < 5; k++) begin
      step(60);
      pm_sleep_req = 1'b1;
      step(6);
      start = cycle;
      while ((sb.pending_total != 0 || line_open_at_port) && cycle - start < 600)
        step();
      last_out = cycle;
      while (cycle < last_out + k)
        step();
      drop = cycle;
      pm_sleep_req = 1'b0;
      step();
      pm_sleep_req = 1'b1;
      step();
      if (pm_awake === 1'b1)
        in_drain++;
      $display("power: TR-1b drop %0d cycles after the last beat, pm_awake %b after it",
               drop - last_out, pm_awake);
      off_and_on($sformatf("TR-1b, drop %0d cycles after the last beat", drop - last_out));
      wait_wake(wake);
      wait_awake();
    end
    $display("power: TR-1b %0d of 5 drops fell in DRAIN", in_drain);

    // Both outcomes must occur, or the sweep has missed the end of the drain.
    if (in_drain == 0 || in_drain == 5)
      fail($sformatf("TR-1b: %0d of 5 drops fell in DRAIN, expected some before and some after isolation",
                     in_drain));

    // A request in the handshake cycle starts the drain one cycle after the
    // ENABLE hold has left the partitions, which is the narrowest gap.
    phase("TR-1c: CTRL.ENABLE set, sleep request 0 to 4 cycles after its W handshake");
    for (int k = 0; k < 5; k++) begin
      step(60);
      set_ctrl(0, 0);
      flush_command();
      wait_out(600);
      step(10);
      fork
        set_ctrl(1, 0);
        begin
          do
            step();
          while (!(wr_aw_done && wr_w_done));
          step(k);
          pm_sleep_req = 1'b1;
        end
      join
      off_and_on($sformatf("TR-1c, request %0d cycles after ENABLE", k));
      wait_wake(wake);
      wait_awake();
    end
    stream_off();
    wait_ports();
  endtask

  task automatic test_power();
    int unsigned rises;
    int unsigned withdrawn;
    longint      start;

    phase("Off and on in mid-traffic, rail delays of 0 and many cycles");
    push_random(200, 16, 0);
    step(100);
    power_cycle(0, 40);
    wait_ports();
    run_workload(12, 100);
    push_random(100, 16, 200);
    step(50);
    power_cycle(60, 0);
    wait_ports();

    phase("Sleep request withdrawn during the drain");
    credit_mode = CREDIT_HOLD;
    for (int n = 0; n < 40; n++)
      for (int p = 0; p < 4; p++)
        push_write(p, sector_addr(p, 300 + n, n % 4), rand_be());
    wait_ports();
    rises = off_req_rises;
    pm_sleep_req = 1'b1;
    step(5);
    check_readies_low(60, "draining");
    pm_sleep_req = 1'b0;
    step(20);
    if (off_req_rises != rises)
      fail("pm_off_req rose although the drain could not finish");
    if (xb_ready !== 4'b1111)
      fail($sformatf("xb_ready %b after the sleep request was withdrawn", xb_ready));
    credit_mode = CREDIT_FREE;
    wait_out();

    phase("Sleep request withdrawn after pm_off_req");
    switch_off_delay = 30;
    switch_on_delay  = 5;
    pm_sleep_req = 1'b1;
    wait_off_req();
    step(2);
    pm_sleep_req = 1'b0;
    wait_rail(0, 100);
    wait_rail(1, 100);
    wait_awake();

    // pm_awake falls as the partitions are isolated. A withdrawal before
    // pm_off_req rises powers the partitions on again without an off.
    phase("Sleep request withdrawn after isolation, before pm_off_req");
    withdrawn = 0;
    for (int k = 0; k < 8; k++) begin
      switch_off_delay = 3;
      switch_on_delay  = 3;
      push_write(0, sector_addr(0, 380 + k, 2), rand_be());
      wait_ports();
      rises = off_req_rises;
      pm_sleep_req = 1'b1;
      start = cycle;
      while (pm_awake === 1'b1 && cycle - start < 400)
        step();
      step(k);
      pm_sleep_req = 1'b0;
      start = cycle;
      while (pm_awake !== 1'b1 && cycle - start < 200) begin
        if (off_req_rises == rises && pm_rail_good !== 1'b1)
          fail("rail went off although pm_off_req never rose");
        step();
      end
      if (pm_awake !== 1'b1)
        fail($sformatf("pm_awake not back after a withdrawal %0d cycles into isolation", k));
      else if (off_req_rises == rises) begin
        withdrawn++;
        if (cycle - start > 30)
          fail($sformatf("power-on took %0d cycles after a withdrawal before pm_off_req",
                         cycle - start));
      end
      wait_out(200);
      step(4);
    end
    $display("power: %0d of 8 withdrawals after isolation ended without an off", withdrawn);

    // After a core reset with the rail off and the request high, the
    // controller requests the off again. A withdrawal on the way must still
    // end in a power-on once the rail returns.
    phase("Sleep request withdrawn after a core reset with the rail off");
    for (int k = 0; k < 12; k++) begin
      switch_off_delay = 2;
      switch_on_delay  = 6;
      pm_sleep_req = 1'b1;
      wait_off_req();
      wait_rail(0, 50);
      step(6);
      pulse_core_reset(8);
      step(k);
      pm_sleep_req = 1'b0;
      wait_rail(1, 100);
      wait_awake(200);
      step(2);
      if (pm_off_req !== 1'b0)
        fail($sformatf("pm_off_req high after power-on, withdrawal %0d cycles after reset", k));
      push_write(1, sector_addr(1, 380 + k, 0), rand_be());
      wait_ports();
    end

    phase("Sleep request withdrawn at every point of a short drain");
    axi_write(REG_AGE_LIMIT, 0);
    for (int k = 0; k < 14; k++) begin
      switch_off_delay = k % 3;
      switch_on_delay  = 2;
      push_write(k % 4, sector_addr(k % 4, 360 + k, k % 4), rand_be());
      step(2);
      pm_sleep_req = 1'b1;
      step(k);
      pm_sleep_req = 1'b0;
      step(30);
      wait_awake(200);
      if (pm_rail_good !== 1'b1 || pm_off_req !== 1'b0)
        fail($sformatf("power handshake not back to on after a withdrawal at %0d cycles", k));
      wait_ports();
      step(4);
    end

    // With the age limit off, only the power drain can flush the write, so
    // pm_off_req must still rise within a few hundred cycles.
    phase("Sleep request in the cycle an empty partition accepts a write");
    for (int k = -2; k <= 2; k++) begin
      switch_off_delay = 2;
      switch_on_delay  = 2;
      for (int t = -3; t <= 3; t++) begin
        if (t == -1)
          push_write(0, sector_addr(0, 400 + k, 1), rand_be());
        if (t == k)
          pm_sleep_req = 1'b1;
        step();
      end
      wait_off_req(300);
      wait_rail(0, 50);
      wait_out(200);
      pm_sleep_req = 1'b0;
      wait_rail(1, 50);
      wait_awake();
      wait_ports();
      step(10);
    end
    axi_write(REG_AGE_LIMIT, 64);

    phase("Core reset while off");
    switch_off_delay = 3;
    switch_on_delay  = 10;
    pm_sleep_req = 1'b1;
    wait_off_req();
    wait_rail(0, 50);
    step(10);
    pulse_core_reset(8);
    wait_off_req(40);
    if (pm_awake !== 1'b0)
      fail("pm_awake high after a core reset while off");
    step(20);
    pm_sleep_req = 1'b0;
    wait_rail(1, 50);
    wait_awake();
    push_random(50, 8, 420);
    wait_ports();

    phase("Core reset during switch-off, sleep request held until the rail falls");
    switch_off_delay = 40;
    switch_on_delay  = 3;
    pm_sleep_req = 1'b1;
    wait_off_req();
    step(5);
    pulse_core_reset(8);
    wait_off_req(40);
    wait_rail(0, 100);
    step(5);
    pm_sleep_req = 1'b0;
    wait_rail(1, 50);
    wait_awake();

    phase("Shift mode never requests the rail off");
    pm_sleep_req   = 1'b1;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_clock_run = 1;
    for (int i = 0; i < 40; i++) begin
      scan_in[31:0]  = rand32();
      scan_in[35:32] = 4'(rand32());
      @(negedge scan_clk);
    end

    // Leave test mode through a reset taken on scan_clk, so that no state
    // shifted into the power controller reaches pm_off_req.
    scan_en      = 1'b0;
    scan_in      = '0;
    rst_core_n   = 1'b0;
    axil_aresetn = 1'b0;
    repeat (4) @(negedge scan_clk);
    scan_clock_run = 0;
    test_mode      = 1'b0;
    pm_sleep_req   = 1'b0;
    step(20);
    rst_core_n   = 1'b1;
    axil_aresetn = 1'b1;
    wait_awake();
    step(4);

    power_under_traffic();

    phase("Workload after an off-on cycle");
    power_cycle(5, 5);
    run_workload(16, 600);
  endtask

  // ------------------------------------------------------------------------
  // mbist
  // ------------------------------------------------------------------------
  // The run starts in a cycle of the given parity, which is also the phase
  // of clk_axi.
  task automatic pin_mbist_run(int parity);
    bit     done_fell;
    longint start;
    while (cycle % 2 != parity)
      step();
    mbist_start = 1'b1;
    step();
    mbist_start = 1'b0;
    done_fell = 0;
    start     = cycle;
    while (!(done_fell && mbist_done === 1'b1 && xb_ready === 4'b1111) && cycle - start < 30000) begin
      if (mbist_done !== 1'b1)
        done_fell = 1;
      step();
    end
    if (!done_fell || mbist_done !== 1'b1 || xb_ready !== 4'b1111)
      fail("MBIST from the pin did not run to the end");
  endtask

  // Flush latency of a line of one write, measured as in the latency run
  task automatic one_write_latency(bit [39:0] addr, bit [31:0] be, output int latency);
    longint start;
    push_write(0, addr, be);
    wait_ports();
    step(40);
    first_beat_armed = 1;
    flush_command();
    start = cycle;
    while (first_beat_armed && cycle - start < 200)
      step();
    if (first_beat_armed) begin
      fail("no beat after the flush command");
      first_beat_armed = 0;
    end
    latency = int'(first_beat_mark - wr_done_cycle);
    wait_out(300);
  endtask

  task automatic test_mbist();
    bit [31:0]   value;
    bit          done_fell;
    longint      start;
    int unsigned count;
    int          latency_after_run [2];

    phase("From the register while idle");
    axi_write(REG_CTRL, {28'd0, 1'b1, 1'b0, shadow_line_poison, shadow_enable});
    step(4);
    wait_mbist_done();
    expect_reg(REG_MBIST, 32'h1, 32'h1f7);
    if (mbist_fail !== 1'b0)
      fail("mbist_fail high after a clean self-test");

    // A run from the pin that starts one cycle later ends one cycle later,
    // and so does the partition reset that closes it. Lane phases restart
    // from that reset, and flush commands complete only in even cycles, so a
    // one-sector line in lane 0 flushes one cycle sooner or later after the
    // second run than after the first.
    phase("Lane phase set by the partition reset at the end of a run");
    for (int start_parity = 0; start_parity < 2; start_parity++) begin
      pin_mbist_run(start_parity);
      one_write_latency(sector_addr(0, 60 + start_parity, 0), 32'h0000_00ff,
                        latency_after_run[start_parity]);
      $display("mbist: run started in a cycle of parity %0d, lane 0 flush latency %0d after it",
               start_parity, latency_after_run[start_parity]);
    end
    if (latency_after_run[0] - latency_after_run[1] != 1 &&
        latency_after_run[1] - latency_after_run[0] != 1)
      fail($sformatf("flush latencies %0d and %0d after runs started one cycle apart",
                     latency_after_run[0], latency_after_run[1]));

    // The first March element writes zeros, so one of those writes stores a
    // flipped bit that the next element reads back.
    phase("A flipped bit in a data macro fails the self-test");
    count = wcb_tb_mem_pkg::flip_count;
    wcb_tb_mem_pkg::flip_match = '0;
    wcb_tb_mem_pkg::flip_mask  = 256'd1 << 77;
    wcb_tb_mem_pkg::flip_armed = 1;
    axi_write(REG_CTRL, {28'd0, 1'b1, 1'b0, shadow_line_poison, shadow_enable});
    done_fell = 0;
    start     = cycle;
    while (!(done_fell && mbist_done === 1'b1) && cycle - start < 30000) begin
      if (mbist_done !== 1'b1)
        done_fell = 1;
      step();
    end
    if (wcb_tb_mem_pkg::flip_count != count + 1) begin
      fail("no self-test write matched the planted fault");
      wcb_tb_mem_pkg::flip_armed = 0;
    end
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1)
      fail("self-test with a flipped data bit did not report a fail");
    axi_read(REG_MBIST, value);
    $display("mbist: status %h after a planted fault", value);
    if (value[2:0] !== 3'b011 || value[8] !== 1'b0 || $countones(value[7:4]) != 1)
      fail($sformatf("MBIST register %h after one planted fault in one partition", value));

    // The FIFO sequencer starts ahead of the partitions, so the first
    // register-file write of zeros is one of the FIFO's.
    phase("A flipped bit in a FIFO register file fails the self-test");
    count = wcb_tb_mem_pkg::rf_flip_count;
    wcb_tb_mem_pkg::rf_flip_match = '0;
    wcb_tb_mem_pkg::rf_flip_mask  = 64'd1 << 21;
    wcb_tb_mem_pkg::rf_flip_armed = 1;
    run_mbist_command();
    if (wcb_tb_mem_pkg::rf_flip_count != count + 1) begin
      fail("no register-file write matched the planted fault");
      wcb_tb_mem_pkg::rf_flip_armed = 0;
    end
    axi_read(REG_MBIST, value);
    $display("mbist: status %h after a planted register-file fault", value);
    if (mbist_fail !== 1'b1 || value[2:0] !== 3'b011 || value[8] + $countones(value[7:4]) != 1)
      fail($sformatf("MBIST register %h after one planted register-file fault", value));

    phase("A flipped check bit fails the self-test");
    count = wcb_tb_mem_pkg::check_flip_count;
    wcb_tb_mem_pkg::check_flip_mask  = 21'd1 << 4;
    wcb_tb_mem_pkg::check_flip_armed = 1;
    run_mbist_command();
    if (wcb_tb_mem_pkg::check_flip_count != count + 1) begin
      fail("no check-macro write took the planted fault");
      wcb_tb_mem_pkg::check_flip_armed = 0;
    end
    axi_read(REG_MBIST, value);
    $display("mbist: status %h after a planted check-bit fault", value);
    if (mbist_fail !== 1'b1 || value[2:0] !== 3'b011 || value[8] !== 1'b0 ||
        $countones(value[7:4]) != 1)
      fail($sformatf("MBIST register %h after one planted check-bit fault", value));

    // Address 63 of every macro holds line data before the run, so a
    // sequencer that skips addresses reads data it never wrote.
    phase("Every entry of every partition written before a run");
    axi_write(REG_AGE_LIMIT, 0);
    axi_write(REG_HIGH_WATER, 127);
    for (int e = 0; e < 64; e++)
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 4; p++)
          push_write(p, sector_addr(p, 900 + e, s), 32'hffff_fffe);
    wait_ports();
    step(10);
    expect_reg(REG_OCCUPANCY, 32'h4040_4040);
    drain();
    axi_write(REG_AGE_LIMIT, 64);
    axi_write(REG_HIGH_WATER, 48);
    run_mbist_command();
    axi_read(REG_MBIST, value);
    if (mbist_fail !== 1'b0 || value[2:0] !== 3'b001 || value[8:4] !== 5'd0)
      fail($sformatf("MBIST register %h after a clean run over written macros", value));

    phase("From the pin in mid-traffic");
    push_random(300, 16, 0);
    step(100);
    mbist_start = 1'b1;
    step();
    mbist_start = 1'b0;
    done_fell = 0;
    start     = cycle;
    while (!(done_fell && mbist_done === 1'b1) && cycle - start < 30000) begin
      if (mbist_done !== 1'b1)
        done_fell = 1;
      step();
    end
    if (!done_fell || mbist_done !== 1'b1)
      fail("MBIST from the pin did not run to the end");
    expect_reg(REG_MBIST, 32'h1, 32'h1f7);
    wait_ports();
    drain();

    phase("Workload on entries left with March patterns");
    run_workload(16, 100);
    drain();

    phase("Requested while off, runs once awake");
    switch_off_delay = 2;
    switch_on_delay  = 2;
    pm_sleep_req = 1'b1;
    wait_off_req();
    wait_rail(0, 50);
    axi_write(REG_CTRL, {28'd0, 1'b1, 1'b0, shadow_line_poison, shadow_enable});
    step(100);
    if (pm_rail_good !== 1'b0)
      fail("rail came up for a self-test request");
    expect_reg(REG_MBIST, 32'h4, 32'h4);
    pm_sleep_req = 1'b0;
    done_fell = 0;
    start     = cycle;
    while (!(done_fell && mbist_done === 1'b1 && pm_awake === 1'b1) && cycle - start < 30000) begin
      if (mbist_done !== 1'b1)
        done_fell = 1;
      step();
    end
    if (!done_fell || mbist_done !== 1'b1)
      fail("MBIST requested while off did not run after power-on");
    expect_reg(REG_MBIST, 32'h1, 32'h1f7);
    run_workload(8, 200);
  endtask

  // ------------------------------------------------------------------------
  // hazards
  // ------------------------------------------------------------------------
  task automatic test_hazards();
    int        line;
    int        in_flush;
    int        in_new;
    bit [39:0] x_addr;
    bit [39:0] y_addr;
    bit [31:0] be;
    longint    start;
    int        lines;
    axi_write(REG_AGE_LIMIT, 0);

    // The second pass writes the same sector twice, so a late write that
    // misses the flush opens a second entry of the line, which must leave
    // after the first.
    for (int same = 0; same < 2; same++) begin
      if (same == 0)
        phase("Write to an unwritten sector around the flush grant");
      else
        phase("Write to the same sector around the flush grant");
      for (int s = 0; s < 4; s++) begin
        in_flush = 0;
        in_new   = 0;
        for (int offset = 0; offset < 14; offset++) begin
          line = 64 * same + 16 * s + offset;
          be   = rand_be();
          push_write(0, sector_addr(0, line, same ? s : (s + 1) % 4), be);
          wait_ports();
          step(6);
          fork
            flush_command();
            begin
              step(offset);
              push_write(0, sector_addr(0, line, s), same ? (be | rand_be()) : rand_be());
            end
          join
          step(24);
          if (sb.pending_in_line(line_addr(0, line) >> 7) == 0)
            in_flush++;
          else
            in_new++;
        end
        $display("hazards: pass %0d sector %0d, %0d late writes sent in the flush and %0d in a new entry",
                 same, s, in_flush, in_new);

        // Both outcomes must occur, or the sweep has missed the flush start.
        if (in_flush == 0 || in_new == 0)
          fail($sformatf("sweep around the flush start of sector %0d saw one outcome only", s));
      end
      drain();
    end

    phase("X, gap, X and X, Y, X with gaps in every lane");
    for (int s = 0; s < 4; s++)
      for (int gap = 0; gap < 6; gap++) begin
        x_addr = sector_addr(0, 140 + 8 * s + gap, s);
        y_addr = sector_addr(0, 139 + 8 * s, s);
        push_write(0, x_addr, rand_be());
        wait_ports();
        step(gap);
        if (gap % 2 == 1) begin
          push_write(0, y_addr, rand_be());
          wait_ports();
          step(gap);
        end
        push_write(0, x_addr, rand_be());
        wait_ports();
        step(gap);
        push_write(0, x_addr, rand_be());
        wait_ports();
      end
    drain();

    phase("X, Y, X and X, X, X in every lane");
    for (int s = 0; s < 4; s++) begin
      x_addr = sector_addr(0, 100 + 4 * s, s);
      y_addr = sector_addr(0, 101 + 4 * s, s);
      be     = rand_be();
      push_write(0, x_addr, be);
      push_write(0, y_addr, rand_be());
      push_write(0, x_addr, be | rand_be());
      push_write(0, y_addr, rand_be());
      push_write(0, x_addr, rand_be());
      x_addr = sector_addr(0, 102 + 4 * s, s);
      push_write(0, x_addr, rand_be());
      push_write(0, x_addr, rand_be());
      push_write(0, x_addr, '1);
      push_write(0, x_addr, rand_be());
    end
    wait_ports();
    for (int s = 0; s < 4; s++) begin
      x_addr = sector_addr(0, 100 + 4 * s, s);
      y_addr = sector_addr(0, 101 + 4 * s, s);
      push_write(0, x_addr, rand_be());
      push_write(0, y_addr, rand_be());
      push_write(0, x_addr, rand_be());
      push_write(0, x_addr, rand_be());
      push_write(0, x_addr, rand_be());
    end
    for (int i = 0; i < 200; i++)
      for (int p = 1; p < 4; p++) begin
        line = 100 + int'(rand_below(3));
        push_write(p, sector_addr(p, line, p), rand_be());
      end
    drain();

    // A lane merges one write every two cycles, so a burst to one sector
    // leaves several merges of one entry and sector pending at once. Every
    // entry and sector gets a burst, no sector fills, and the flushed
    // entries must all be released.
    phase("Bursts of five writes to every sector of every entry, every partition");
    axi_write(REG_HIGH_WATER, 127);
    for (int e = 0; e < 64; e++)
      for (int s = 0; s < 4; s++)
        for (int n = 0; n < 5; n++)
          for (int p = 0; p < 4; p++) begin
            be = rand_be() & 32'h7fff_fffe;
            push_write(p, sector_addr(p, 1700 + e, s), be == 0 ? 32'h2 : be);
          end
    wait_ports();
    step(10);
    expect_reg(REG_OCCUPANCY, 32'h4040_4040);
    drain();
    expect_reg(REG_OCCUPANCY, 32'h0);
    expect_reg(REG_STATUS, 32'h0, 32'h0000_1000);
    axi_write(REG_HIGH_WATER, 48);

    phase("Four full-sector writes flush without age or high water");
    for (int s = 0; s < 4; s++) begin
      push_write(0, sector_addr(0, 200, s), '1);
      push_write(3, sector_addr(3, 200, 3 - s), '1);
    end
    wait_ports();
    start = cycle;
    while ((sb.pending_in_line(line_addr(0, 200) >> 7) != 0 ||
            sb.pending_in_line(line_addr(3, 200) >> 7) != 0) && cycle - start < 80)
      step();
    if (cycle - start >= 80)
      fail("full lines not flushed without age or high water");

    phase("Later sectors delayed by queued merges");
    for (int s = 0; s < 3; s++)
      push_write(2, sector_addr(2, 220, s), '1);
    for (int n = 0; n < 6; n++)
      push_write(2, sector_addr(2, 230 + n, 3), rand_be());
    push_write(2, sector_addr(2, 220, 3), '1);
    for (int n = 0; n < 6; n++)
      push_write(2, sector_addr(2, 240 + n, 3), rand_be());
    wait_ports();
    start = cycle;
    while (sb.pending_in_line(line_addr(2, 220) >> 7) != 0 && cycle - start < 100)
      step();
    if (cycle - start >= 100)
      fail("full line behind queued merges not flushed");
    drain();

    phase("Aged partial line while full lines stream");
    axi_write(REG_AGE_LIMIT, 4);
    push_write(1, sector_addr(1, 300, 2), rand_be());
    for (int n = 0; n < 100; n++)
      for (int s = 0; s < 4; s++) begin
        push_write(1, sector_addr(1, 310 + n, s), '1);
        push_write(0, sector_addr(0, 310 + n, s), '1);
      end
    step(250);
    if (sb.pending_in_line(line_addr(1, 300) >> 7) != 0)
      fail("aged partial line not flushed while full lines stream");
    if (ports_empty())
      fail("full-line stream ended before the aged line was checked");
    wait_ports();
    axi_write(REG_AGE_LIMIT, 0);
    drain();

    // Entries are allocated lowest free first, so with every entry held, the
    // line that replaces a flushed one takes its index. Entries are visited
    // in a scrambled order, so that age and index do not rise together.
    phase("Every entry index: deep merges in one sector, then a full line");
    axi_write(REG_HIGH_WATER, 127);
    for (int e = 0; e < 64; e++)
      push_write(0, sector_addr(0, 500 + e, e % 4), 32'h0000_0ff0);
    wait_ports();
    step(10);
    expect_reg(REG_OCCUPANCY, 32'd64, 32'h7f);
    for (int visit = 0; visit < 64; visit++) begin
      int e;
      e     = (37 * visit + 11) % 64;
      lines = sb.lines_seen;
      for (int n = 0; n < 12; n++)
        push_write(0, sector_addr(0, 500 + e, e % 4), rand_be() & 32'h7fff_fffe);
      for (int k = 0; k < 4; k++)
        push_write(0, sector_addr(0, 500 + e, (e + k) % 4), '1);
      wait_ports();
      start = cycle;
      while (sb.pending_in_line(line_addr(0, 500 + e) >> 7) != 0 && cycle - start < 60)
        step();
      if (sb.pending_in_line(line_addr(0, 500 + e) >> 7) != 0)
        fail($sformatf("full line in entry %0d not flushed without age or high water", e));
      if (sb.lines_seen != lines + 1)
        fail($sformatf("%0d lines left while entry %0d filled", sb.lines_seen - lines, e));
      push_write(0, sector_addr(0, 600 + e, (e + 1) % 4), 32'h00ff_0000);
      wait_ports();
    end

    phase("Drain of 64 entries of different ages, oldest first");
    order_on = 1;
    for (int visit = 0; visit < 64; visit++)
      expect_line(line_addr(0, 600 + (37 * visit + 11) % 64));
    flush_command();
    wait_out();
    order_on = 0;
    if (order_left() != 0)
      fail($sformatf("%0d lines of the drain order never left", order_left()));
    clear_order();

    // Every entry holds a line with one partial sector, which is a different
    // sector in each pass, so no line may be offered.
    phase("Three full sectors never make a full line, in every entry");
    for (int pass = 0; pass < 4; pass++) begin
      lines = sb.lines_seen;
      for (int e = 0; e < 64; e++)
        for (int k = 0; k < 4; k++)
          push_write(0, sector_addr(0, 800 + 64 * pass + e, k),
                     k == (e + pass) % 4 ? 32'hfffe_ffff : '1);
      wait_ports();
      step(40);
      if (sb.lines_seen != lines)
        fail($sformatf("%0d lines with a partial sector left in pass %0d", sb.lines_seen - lines,
                       pass));
      drain();
    end

    // Each group of four entries is refilled on consecutive visits 24 cycles
    // apart, so the nodes of the age tournament compare ages one or two
    // ticks apart. Passes 0 and 1 refill a group so that the upper pair holds the
    // older entry and passes 2 and 3 so that the lower pair does, and within
    // each pair the other way round. Odd passes start the drain two ticks
    // later, which moves every age at a comparison by two.
    phase("Drain order of entries refilled 24 cycles apart, every partition");
    for (int pass = 0; pass < 4; pass++) begin
      int        base;
      int        entry;
      int        inner [4];
      base  = 1300 + 128 * pass;
      inner = pass < 2 ? '{2, 0, 3, 1} : '{1, 3, 0, 2};
      for (int e = 0; e < 64; e++)
        for (int k = 0; k < 4; k++)
          for (int p = 0; p < 4; p++)
            push_write(p, sector_addr(p, base + e, k), k == e % 4 ? 32'h0000_0ff0 : '1);
      wait_ports();
      step(10);
      expect_reg(REG_OCCUPANCY, 32'h4040_4040);
      // The refill write waits at the input until the flushed entry is
      // released, so it takes that entry.
      for (int visit = 0; visit < 64; visit++) begin
        entry = 4 * ((5 * (visit / 4) + 3) % 16) + inner[visit % 4];
        for (int p = 0; p < 4; p++) begin
          push_write(p, sector_addr(p, base + entry, entry % 4), '1);
          push_write(p, sector_addr(p, base + 64 + entry, (entry + 1) % 4), 32'h00ff_0000);
          expect_line(line_addr(p, base + 64 + entry));
        end
        step(24);
      end
      wait_ports();
      step(60);
      for (int e = 0; e < 64; e++)
        for (int p = 0; p < 4; p++)
          if (sb.pending_in_line(line_addr(p, base + e) >> 7) != 0)
            fail($sformatf("full line in entry %0d of port %0d not flushed", e, p));
      step(32 * (pass % 2));
      order_on = 1;
      flush_command();
      wait_out();
      order_on = 0;
      if (order_left() != 0)
        fail($sformatf("%0d lines of the drain order never left", order_left()));
      clear_order();
    end

    // The flush read of a line whose first write is still in its lane must
    // wait for that write, or it reads the word that the entry's previous
    // line left in the macro. Back-to-back flush commands bring the grant
    // within a few cycles of the allocation. Each write is placed in every
    // cycle of the command period, which gives both lane parities, and a
    // second write follows 1 to 4 cycles later in the same or the next sector.
    phase("TR-2: first write into an empty partition under repeated flush commands");
    flush_repeat = 1;
    fork
      repeat_flush();
    join_none
    line = 1100;
    for (int s = 0; s < 4; s++)
      for (int extra = 0; extra < 9; extra++)
        for (int offset = 0; offset < 4; offset++) begin
          x_addr = sector_addr(0, line, s);
          y_addr = sector_addr(0, line, extra > 4 ? (s + 1) % 4 : s);
          start  = cycle;
          while (cycle - wr_done_cycle != offset && cycle - start < 20)
            step();
          if (cycle - wr_done_cycle != offset)
            fail($sformatf("TR-2: no flush command %0d cycles back", offset));
          push_write(0, x_addr, rand_be());
          if (extra > 0) begin
            step(1 + (extra - 1) % 4);
            push_write(0, y_addr, rand_be());
          end
          wait_ports();
          start = cycle;
          while (sb.pending_in_line(x_addr[39:7]) != 0 && cycle - start < 100)
            step();
          if (sb.pending_in_line(x_addr[39:7]) != 0)
            fail($sformatf("TR-2: line in sector %0d, offset %0d, second write %0d not sent",
                           s, offset, extra));
          line++;
        end
    flush_repeat = 0;
    while (flush_repeating)
      step();
    axi_write(REG_HIGH_WATER, 48);
  endtask

  // ------------------------------------------------------------------------
  // regs
  // ------------------------------------------------------------------------
  task automatic test_regs();
    bit [31:0] value;
    longint    start;

    phase("Reset values");
    expect_reg(REG_CTRL, 32'h1);
    expect_reg(REG_AGE_LIMIT, 32'd64);
    expect_reg(REG_HIGH_WATER, 32'd48);
    expect_reg(REG_CREDIT_INIT, 32'd16);
    expect_reg(REG_OCCUPANCY, 32'h0);
    expect_reg(REG_STATUS, {18'd0, 1'b1, 1'b0, 1'b0, PWR_AWAKE, 1'b0, 7'd0}, 32'h0000_377f);
    expect_reg(REG_ECC_CORR, 0);
    expect_reg(REG_ECC_UNCORR, 0);
    expect_reg(REG_POISON_CNT, 0);
    expect_reg(REG_ERR_ADDR_HI, 0, 32'h8000_0000);
    expect_reg(REG_ERR_CLEAR, 0);
    expect_reg(REG_MBIST, 0, 32'h0000_01f7);

    phase("Field widths and byte strobes");
    axi_write(REG_AGE_LIMIT, 32'hffff_ffff);
    expect_reg(REG_AGE_LIMIT, 32'h0000_00ff);
    axi_write(REG_AGE_LIMIT, 32'h0000_0012, 4'b0000);
    expect_reg(REG_AGE_LIMIT, 32'h0000_00ff);
    axi_write(REG_AGE_LIMIT, 32'h0000_3412, 4'b0010);
    expect_reg(REG_AGE_LIMIT, 32'h0000_00ff);
    axi_write(REG_AGE_LIMIT, 32'h0000_0033, 4'b0001);
    expect_reg(REG_AGE_LIMIT, 32'h0000_0033);
    axi_write(REG_HIGH_WATER, 32'hffff_ffff);
    expect_reg(REG_HIGH_WATER, 32'h0000_007f);
    axi_write(REG_CREDIT_INIT, 32'h0000_00ab);
    expect_reg(REG_CREDIT_INIT, 32'h0000_00ab);
    axi_write(REG_CTRL, 32'h0000_0003);
    expect_reg(REG_CTRL, 32'h0000_0003);
    axi_write(REG_CTRL, 32'h0000_0001);
    expect_reg(REG_CTRL, 32'h0000_0001);

    phase("Read-only and unmapped addresses");
    for (int a = 0; a < 7; a++)
      axi_write(REG_OCCUPANCY + 12'(4 * a), 32'hffff_ffff);
    axi_write(REG_MBIST, 32'hffff_ffff);
    axi_write(12'h034, 32'hffff_ffff);
    axi_write(12'hffc, 32'hffff_ffff);
    expect_reg(REG_OCCUPANCY, 32'h0);
    expect_reg(REG_ECC_CORR, 0);
    expect_reg(REG_ECC_UNCORR, 0);
    expect_reg(REG_POISON_CNT, 0);
    expect_reg(REG_ERR_CLEAR, 0);
    expect_reg(REG_MBIST, 0, 32'h0000_01f7);
    expect_reg(12'h034, 0);
    expect_reg(12'h100, 0);
    expect_reg(12'hffc, 0);

    phase("Channel order and response delays");
    axi_write(REG_HIGH_WATER, 32'd30, 4'hf, 0, 3);
    expect_reg(REG_HIGH_WATER, 32'd30);
    axi_write(REG_HIGH_WATER, 32'd31, 4'hf, 3, 0);
    expect_reg(REG_HIGH_WATER, 32'd31);
    resp_delay_max = 3;
    for (int i = 0; i < 6; i++) begin
      axi_write(REG_HIGH_WATER, 32'(40 + i));
      expect_reg(REG_HIGH_WATER, 32'(40 + i));
    end
    resp_delay_max = 0;
    axi_write(REG_HIGH_WATER, 32'd48);

    phase("Occupancy per partition");
    axi_write(REG_AGE_LIMIT, 0);
    for (int p = 0; p < 4; p++)
      for (int n = 0; n <= p; n++)
        push_write(p, sector_addr(p, n, n % 4), rand_be());
    wait_ports();
    step(10);
    expect_reg(REG_OCCUPANCY, 32'h0403_0201);
    drain();
    expect_reg(REG_OCCUPANCY, 32'h0);

    phase("ENABLE holds every crossbar ready low");
    set_ctrl(0, 0);
    step(6);
    start = sb.writes_seen;
    for (int p = 0; p < 4; p++)
      push_write(p, sector_addr(p, 20, 0), rand_be());
    check_readies_low(30, "CTRL.ENABLE is 0");
    if (sb.writes_seen != start)
      fail("write accepted while CTRL.ENABLE is 0");
    set_ctrl(1, 0);
    wait_ports(100);
    drain();

    phase("Age limit flushes a partial line by itself");
    axi_write(REG_AGE_LIMIT, 2);
    push_write(1, sector_addr(1, 30, 2), rand_be());
    wait_ports();
    start = cycle;
    while (sb.pending_total != 0 && cycle - start < 200)
      step();
    if (sb.pending_total != 0)
      fail("line not flushed at the age limit");
    else if (cycle - start < 16)
      fail($sformatf("line flushed %0d cycles after its write with an age limit of 32 cycles",
                     cycle - start));
    axi_write(REG_AGE_LIMIT, 0);

    phase("High-water mark flushes the oldest entries");
    axi_write(REG_HIGH_WATER, 4);
    for (int n = 0; n < 8; n++)
      push_write(0, sector_addr(0, 40 + n, 0), rand_be());
    wait_ports();
    step(100);
    expect_reg(REG_OCCUPANCY, 32'd3, 32'h7f);
    for (int n = 0; n < 5; n++)
      if (sb.pending_in_line(line_addr(0, 40 + n) >> 7) != 0)
        fail($sformatf("line %0d of 8 not flushed at the high-water mark", n));
    axi_write(REG_HIGH_WATER, 48);
    drain();

    // An entry reaches age 4 no sooner than 48 cycles after its allocation,
    // and flushes are served one at a time, oldest first.
    phase("Age limit over every entry, oldest first");
    axi_write(REG_HIGH_WATER, 127);
    axi_write(REG_AGE_LIMIT, 4);
    order_on = 1;
    start = cycle;
    for (int n = 0; n < 64; n++) begin
      push_write(0, sector_addr(0, 700 + n, n % 4), 32'h1 << (n % 32));
      expect_line(sector_addr(0, 700 + n, 0), start + n + 48, start + n + 80 + 16 * (n + 1));
    end
    wait_ports();
    wait_out();
    order_on = 0;
    if (order_left() != 0)
      fail($sformatf("%0d aged lines never left", order_left()));
    clear_order();
    axi_write(REG_AGE_LIMIT, 0);

    // Entries fill from index 0 and the drain takes the oldest first, so the
    // youngest line is left alone in the highest entry. With no age limit and
    // the high-water mark out of reach, only the drain can flush it. Every
    // aligned group of entries starts at an even index, so even ones suffice.
    phase("FLUSH with the last line alone in each even entry");
    axi_write(REG_HIGH_WATER, 127);
    for (int last = 0; last < 64; last += 2) begin
      for (int n = 0; n <= last; n++)
        push_write(0, sector_addr(0, 2000 + 64 * last + n, n % 4), 32'h0000_0ff0);
      wait_ports();
      step(4);
      flush_command();
      start = cycle;
      while (sb.pending_total != 0 && cycle - start < 20 * last + 100)
        step();
      if (sb.pending_total != 0)
        fail($sformatf("drain stopped with its last line alone in entry %0d", last));
      wait_out();
    end
    axi_write(REG_HIGH_WATER, 48);

    phase("CREDIT_INIT is loaded at core reset");
    axi_write(REG_CREDIT_INIT, 4);
    shadow_credit_init = 8'd4;
    pulse_core_reset(8);
    wait_awake();
    credit_mode = CREDIT_HOLD;
    for (int n = 0; n < 10; n++)
      push_write(2, sector_addr(2, 60 + n, 1), rand_be());
    wait_ports();
    flush_command();
    step(100);
    if (beats_since_reset != 4)
      fail($sformatf("%0d beats sent with CREDIT_INIT of 4", beats_since_reset));
    axi_read(REG_STATUS, value);
    $display("regs: FIFO level %0d with 6 beats waiting for credits", value[6:0]);
    if (value[6:0] < 5 || value[6:0] > 6)
      fail($sformatf("FIFO level %0d with 6 beats waiting", value[6:0]));
    credit_mode = CREDIT_FREE;
    wait_out();
    axi_write(REG_CREDIT_INIT, 16);
    shadow_credit_init = 8'd16;
  endtask

  // ------------------------------------------------------------------------
  // random
  // ------------------------------------------------------------------------
  task automatic test_random();
    resp_delay_max = 2;
    for (int round = 0; round < 30; round++) begin
      for (int p = 0; p < 4; p++)
        xb_idle_pct[p] = rand_below(60);
      push_random(40 + rand_below(80), 6, 8 * (round % 4), 10);
      case (rand_below(8))
        0:       flush_command();
        1:       axi_write(REG_AGE_LIMIT, rand_below(6));
        2:       axi_write(REG_HIGH_WATER, 2 + rand_below(40));
        3:       credit_mode = CREDIT_HOLD;
        4: begin
          credit_mode    = CREDIT_TRICKLE;
          trickle_period = 2 + rand_below(4);
        end
        5: begin
          set_ctrl(0, shadow_line_poison);
          step(rand_below(30));
          set_ctrl(1, shadow_line_poison);
        end
        default: credit_mode = CREDIT_FREE;
      endcase
      step(60 + rand_below(60));
      if (round % 10 == 9) begin
        credit_mode = CREDIT_FREE;
        drain();
        set_ctrl(1, rand_below(2) == 0);
      end
    end
    credit_mode = CREDIT_FREE;
    for (int p = 0; p < 4; p++)
      xb_idle_pct[p] = 0;
    wait_ports();
    set_ctrl(1, 0);
  endtask

  initial begin
    sb = new();
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rng_state == 0)
      rng_state = 1;
    sb.rng_state = rand32();
    idle_state = 32'h6a09_e667 ^ (seed * 32'h85eb_ca6b);
    if (idle_state == 0)
      idle_state = 1;
    init_inputs();
    power_up();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "ecc":          test_ecc();
      "poison":       test_poison();
      "backpressure": test_backpressure();
      "power":        test_power();
      "mbist":        test_mbist();
      "hazards":      test_hazards();
      "regs":         test_regs();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Every run ends here if a wait hangs.
  initial begin
    watchdog_cycles = 40000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
