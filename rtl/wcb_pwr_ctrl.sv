// ============================================================================
// wcb_pwr_ctrl.sv : partition power sequencing and MBIST slot
// ============================================================================
module wcb_pwr_ctrl
  import wcb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // Switch controller handshake
  input  logic       pm_sleep_req,
  input  logic       pm_rail_good,
  output logic       pm_off_req,
  output logic       pm_awake,

  // Partition state, after the clamps
  input  logic [3:0] part_idle,
  input  logic       fifo_empty,

  // Self-test slot
  input  logic       mbist_req,
  input  logic       mbist_finish,
  output logic       mbist_go,

  // Partition controls
  output logic       part_iso,
  output logic       part_rst_n,
  output logic       part_clk_en,
  output logic       hold,
  output logic       drain,
  output logic       awake,
  output logic [2:0] state
);

  // Steps counted from state entry. Partition reset, isolation and the clock
  // enable reach the partitions through one register stage, so on power-on
  // reset and isolation change here one step early and the partitions see
  // them in w+16 and w+20. The clock enable falls in step 3 and the gates
  // close in step 5, ahead of pm_off_req.
  localparam logic [4:0] WAKE_RESET_LAST = 5'd14;
  localparam logic [4:0] WAKE_ISO_LAST   = 5'd18;
  localparam logic [4:0] BIST_RESET_LAST = 5'd15;
  localparam logic [4:0] RELEASE_LAST    = 5'd19;
  localparam logic [4:0] OFF_RESET       = 5'd0;
  localparam logic [4:0] OFF_CLOCK       = 5'd3;
  localparam logic [4:0] OFF_REQUEST     = 5'd5;

  // Idle is trusted from this step of a drain. Hold may have dropped for one
  // cycle before step 0 (a sleep request served straight after WAKE or after
  // a withdrawn drain, or CTRL.ENABLE set just before), so a write can still
  // be accepted in step 1. It holds st_idle low at the pin from step 3, which
  // the two return stages deliver at step 5. Step 6 leaves one cycle spare.
  localparam logic [4:0] IDLE_SETTLED = 5'd6;

  // MBIST phases
  localparam logic [1:0] BIST_DRAIN = 2'd0;
  localparam logic [1:0] BIST_RUN   = 2'd1;
  localparam logic [1:0] BIST_RESET = 2'd2;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  // sleep_req is sampled through reset, so its first value after reset is
  // already the pin's.
  logic sleep_q;
  logic rail_q;

  always_ff @(posedge clk) begin
    sleep_q <= pm_sleep_req;
  end

  wcb_sync #(
    .WIDTH (1)
  ) u_rail_sync (
    .clk (clk),
    .d   (pm_rail_good),
    .q   (rail_q)
  );

  // Idle crosses the die from the partition row in two stages, and the FIFO
  // state from the north band in one.
  logic [3:0] idle_arrived;
  logic       all_idle;
  logic       fifo_empty_q;

  always_ff @(posedge clk) begin
    idle_arrived <= part_idle;
    all_idle     <= &idle_arrived;
    fifo_empty_q <= fifo_empty;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [4:0] step;
  logic [1:0] bist_phase;
  logic       iso_q;
  logic       reset_q;
  logic       clk_en_q;
  logic       off_req_q;
  logic       awake_q;
  logic       hold_q;
  logic       drain_q;
  logic       go_q;
  logic       settled;
  logic       idle_settled;

  // pm_off_req and pm_awake have half a period outside the block, so each
  // comes from its own flop with the port as its only load.
  (* keep *) logic off_req_pin;
  (* keep *) logic awake_pin;

  assign settled      = step >= 5'd2;
  assign idle_settled = step >= IDLE_SETTLED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= PWR_OFF;
      step        <= 5'd0;
      bist_phase  <= BIST_DRAIN;
      iso_q       <= 1'b1;
      reset_q     <= 1'b1;
      clk_en_q    <= 1'b0;
      off_req_q   <= 1'b0;
      off_req_pin <= 1'b0;
      awake_q     <= 1'b0;
      awake_pin   <= 1'b0;
      hold_q      <= 1'b1;
      drain_q     <= 1'b0;
      go_q        <= 1'b0;
    end else begin
      go_q <= 1'b0;
      if (step != 5'h1f) begin
        step <= step + 5'd1;
      end

      case (state)
        PWR_AWAKE: begin
          if (sleep_q) begin
            state   <= PWR_DRAIN;
            step    <= 5'd0;
            hold_q  <= 1'b1;
            drain_q <= 1'b1;
          end else if (mbist_req) begin
            state      <= PWR_MBIST;
            step       <= 5'd0;
            bist_phase <= BIST_DRAIN;
            hold_q     <= 1'b1;
            drain_q    <= 1'b1;
          end
        end

        // Idle is read here only, where the partitions are not isolated.
        PWR_DRAIN: begin
          if (!sleep_q) begin
            state   <= PWR_AWAKE;
            hold_q  <= 1'b0;
            drain_q <= 1'b0;
          end else if (idle_settled && all_idle) begin
            state   <= PWR_OFF_REQ;
            step    <= 5'd0;
            iso_q     <= 1'b1;
            awake_q   <= 1'b0;
            awake_pin <= 1'b0;
            drain_q   <= 1'b0;
          end
        end

        // Isolate, reset, stop the clocks, then request the rail off. Once
        // requested, the switch completes the off, so a withdrawal is only
        // honoured before pm_off_req rises.
        PWR_OFF_REQ: begin
          if (off_req_q) begin
            if (!rail_q) begin
              state <= PWR_OFF;
              step  <= 5'd0;
            end
          end else if (!sleep_q && rail_q) begin
            state    <= PWR_WAKE;
            step     <= 5'd0;
            reset_q  <= 1'b1;
            clk_en_q <= 1'b1;
          end else if (!sleep_q) begin
            state    <= PWR_OFF;
            step     <= 5'd0;
            reset_q  <= 1'b1;
            clk_en_q <= 1'b0;
          end else begin
            if (step == OFF_RESET) begin
              reset_q <= 1'b1;
            end
            if (step == OFF_CLOCK) begin
              clk_en_q <= 1'b0;
            end
            if (step == OFF_REQUEST) begin
              off_req_q   <= 1'b1;
              off_req_pin <= 1'b1;
            end
          end
        end

        // Also the state after a core reset, with pm_off_req low. The wait
        // lets the rail synchronizer fill after a short reset.
        PWR_OFF: begin
          if (settled && !sleep_q && rail_q) begin
            state       <= PWR_WAKE;
            step        <= 5'd0;
            off_req_q   <= 1'b0;
            off_req_pin <= 1'b0;
            clk_en_q    <= 1'b1;
            reset_q   <= 1'b1;
            iso_q     <= 1'b1;
          end else if (settled && sleep_q && !off_req_q) begin
            state <= PWR_OFF_REQ;
            step  <= 5'd0;
          end
        end

        // Clocks run with reset held for 16 cycles, then 4 more before the
        // clamps open.
        PWR_WAKE: begin
          if (step == WAKE_RESET_LAST) begin
            reset_q <= 1'b0;
          end
          if (step == WAKE_ISO_LAST) begin
            iso_q <= 1'b0;
          end
          if (step == RELEASE_LAST) begin
            state     <= PWR_AWAKE;
            awake_q   <= 1'b1;
            awake_pin <= 1'b1;
            hold_q    <= 1'b0;
          end
        end

        PWR_MBIST: begin
          case (bist_phase)
            BIST_DRAIN: begin
              if (idle_settled && all_idle && fifo_empty_q) begin
                bist_phase <= BIST_RUN;
                go_q       <= 1'b1;
                drain_q    <= 1'b0;
              end
            end
            BIST_RUN: begin
              if (mbist_finish) begin
                bist_phase <= BIST_RESET;
                step       <= 5'd0;
                reset_q    <= 1'b1;
              end
            end
            default: begin
              if (step == BIST_RESET_LAST) begin
                reset_q <= 1'b0;
              end
              if (step == RELEASE_LAST) begin
                state      <= PWR_AWAKE;
                bist_phase <= BIST_DRAIN;
                hold_q     <= 1'b0;
              end
            end
          endcase
        end

        default: begin
          state <= PWR_OFF;
          step  <= 5'd0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // Test mode overrides follow the flops, so scan shift and capture always
  // see running partition clocks and no off request. Isolation and partition
  // reset are staged on their way to the partitions and forced after the
  // last stage instead.
  assign part_iso    = iso_q;
  assign part_rst_n  = ~reset_q;
  assign part_clk_en = clk_en_q | test_mode;
  assign pm_off_req  = off_req_pin & ~test_mode;
  assign pm_awake    = awake_pin;
  assign awake       = awake_q;
  assign hold        = hold_q;
  assign drain       = drain_q;
  assign mbist_go    = go_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Checks start once the reset has been low for eight cycles, because
  // a random or all-ones start state holds no meaning before it has acted.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], ~rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) off_req_pin == off_req_q && awake_pin == awake_q);

endmodule
