// ============================================================================
// wcb_flush_sched.sv : flush grants, FIFO reservation and send order
// ============================================================================
module wcb_flush_sched
  import wcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Partition status, after the clamps
  input  logic [3:0]         fq_cand,
  input  logic [3:0]         fq_first,
  input  logic [11:0]        fq_nbeats,
  input  logic [4*OCC_W-1:0] fq_occupancy,
  input  logic [3:0]         fb_valid,
  input  logic [3:0]         fb_last,

  // Drain sources, the power term already staged per partition
  input  logic               cmd_flush,
  input  logic [3:0]         power_drain,

  // FIFO beats held in the register files
  input  logic [6:0]         fifo_count,

  // Partition commands
  output logic [3:0]         fg_grant,
  output logic [3:0]         fg_send,
  output logic [3:0]         fg_drain,
  output logic               flush_active,

  // Beat expected on fb_* in this cycle, and its partition
  output logic               beat_valid,
  output logic [3:0]         beat_source
);

  // A grant needs four free beats in the register files.
  localparam logic [7:0] GRANT_LIMIT = 8'(FIFO_DEPTH - 4);

  // Partition inputs feed only the grant and send flops and the arrival
  // registers below. Every count is kept from grant_q and send_q, which are
  // flops, so it lags the decision by a cycle and the decision adds back what
  // the lag leaves out.
  logic [3:0] grant_q;
  logic [3:0] send_q;
  logic       granting;
  logic       sending;
  logic [1:0] grant_part;

  assign granting = |grant_q;
  assign sending  = |send_q;

  always_comb begin
    grant_part = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (grant_q[p]) begin
        grant_part = 2'(p);
      end
    end
  end

  // ==========================================================================
  // Expected beats
  // ==========================================================================
  // By the send rule a line of n beats sent in cycle s is on fb_* in cycles
  // s+1 to s+n, so the beat cycles are counted here from fg_send instead of
  // being read from fb_valid, which arrives late from the partition row.
  logic [2:0] send_nbeats;
  logic [2:0] line_nbeats;
  logic [2:0] beats_left;
  logic       beat_last;

  assign beat_valid = beats_left != 3'd0;
  assign beat_last  = beats_left == 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_source <= 4'b0000;
      beats_left  <= 3'd0;
      line_nbeats <= 3'd0;
    end else if (sending) begin
      beat_source <= send_q;
      beats_left  <= send_nbeats;
      line_nbeats <= send_nbeats;
    end else if (beat_valid) begin
      beats_left  <= beats_left - 3'd1;
    end
  end

  // ==========================================================================
  // Beat accounting
  // ==========================================================================
  // The last beat also returns the reservation the line did not use.
  logic [4:0] reserved;
  logic [2:0] release_count;
  logic [7:0] held_beats;
  logic       space_ok;

  assign release_count = beat_last ? 3'd5 - line_nbeats : {2'b00, beat_valid};
  assign held_beats    = {1'b0, fifo_count} + {3'b000, reserved} + (granting ? 8'd4 : 8'd0);
  assign space_ok      = held_beats <= GRANT_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved + (granting ? 5'd4 : 5'd0) - {2'b00, release_count};
    end
  end

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================
  // ahead[p][q] is set when q comes before p in the order that starts after
  // the last partition granted.
  logic [3:0]      granted;
  logic [1:0]      last_grant;
  logic [1:0]      order_base;
  logic [3:0]      open;
  logic [3:0]      eligible;
  logic [3:0][3:0] ahead;
  logic [3:0]      winner_onehot;

  assign order_base = granting ? grant_part : last_grant;
  assign open       = ~granted & ~grant_q & {4{space_ok}};

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        ahead[p][q] = 2'(2'(q) - order_base - 2'd1) < 2'(2'(p) - order_base - 2'd1);
      end
    end
  end

  assign eligible = fq_cand & open;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      winner_onehot[p] = eligible[p] & ~(|(eligible & ahead[p]));
    end
  end

  // A grant is outstanding until its line's last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q    <= 4'b0000;
      granted    <= 4'b0000;
      last_grant <= 2'd3;
    end else begin
      grant_q    <= winner_onehot;
      granted    <= (granted | grant_q) & ~(beat_source & {4{beat_last}});
      last_grant <= order_base;
    end
  end

  // ==========================================================================
  // Grant queue and send
  // ==========================================================================
  // A line of n beats sent in cycle s ends in s+n, so the next send may be
  // high in s+n and lines follow with no idle cycle. The queue and the busy
  // count are brought forward here by the send of this cycle.
  logic [1:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [1:0] busy_count;
  logic [1:0] next_head;
  logic [2:0] next_count;
  logic [1:0] next_busy;
  logic [1:0] next_part;
  logic [3:0] send_open;
  logic [3:0] send_now;

  assign next_head  = queue_head + {1'b0, sending};
  assign next_count = queue_count - {2'b00, sending};
  assign next_busy  = sending ? 2'(send_nbeats - 3'd1) : busy_count;
  assign next_part  = queue[next_head];
  assign send_open  = (next_count != 3'd0) && (next_busy == 2'd0) ? (4'b0001 << next_part) : 4'b0000;
  assign send_now   = fq_first & send_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_q      <= 4'b0000;
      send_nbeats <= 3'd0;
      queue       <= '{default: 2'd0};
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
      busy_count  <= 2'd0;
    end else begin
      send_q <= send_now;
      if (|send_open) begin
        send_nbeats <= fq_nbeats[3*next_part +: 3];
      end

      if (granting) begin
        queue[queue_tail] <= grant_part;
        queue_tail        <= queue_tail + 2'd1;
      end
      queue_head  <= next_head;
      queue_count <= next_count + {2'b00, granting};
      busy_count  <= (next_busy != 2'd0) ? next_busy - 2'd1 : 2'd0;
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  // Occupancies are registered where they arrive, so the flag clears one cycle
  // after every partition has reported none.
  logic [3:0] occupancy_zero;
  logic       all_empty;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      occupancy_zero[p] <= fq_occupancy[OCC_W*p +: OCC_W] == '0;
    end
  end

  assign all_empty = (&occupancy_zero) & (granted == 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
    end else begin
      flush_active <= cmd_flush | (flush_active & ~all_empty);
    end
  end

  // ==========================================================================
  // Partition command flops
  // ==========================================================================
  // fg_grant, fg_send and the flush flag are on the flush latency chain and
  // cannot take a stage. Each partition gets its own copy of these flops with
  // no load but its pins, so the copy can sit next to that partition's north
  // edge. The keep attribute stops synthesis from merging the copies back.
  (* keep *) logic [3:0] grant_pin;
  (* keep *) logic [3:0] send_pin;
  (* keep *) logic [3:0] flush_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pin <= 4'b0000;
      send_pin  <= 4'b0000;
      flush_pin <= 4'b0000;
    end else begin
      grant_pin <= winner_onehot;
      send_pin  <= send_now;
      for (int p = 0; p < 4; p++) begin
        flush_pin[p] <= cmd_flush | (flush_pin[p] & ~all_empty);
      end
    end
  end

  // The power term arrives from its own per-partition register, so the OR is
  // the only gate between the flops and the pin.
  assign fg_grant = grant_pin;
  assign fg_send  = send_pin;
  assign fg_drain = flush_pin | power_drain;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // The counts above rest on the expected beats, so every beat on fb_* must
  // come from the partition sent to and in the expected cycle, and the
  // reservations must keep the register files from overflowing.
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

  // The beat and reservation checks hold in functional mode only. In test
  // mode the clamps are open and the partitions' flops shift scan data,
  // which reaches the grants and the beat counts.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || test_mode !== 1'b0) fb_valid == (beat_source & {4{beat_valid}}));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || test_mode !== 1'b0) (fb_valid & fb_last) == (beat_source & {4{beat_last}}));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || test_mode !== 1'b0) reserved <= 5'd16);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || test_mode !== 1'b0) {1'b0, fifo_count} + {3'b000, reserved} <= 8'(FIFO_DEPTH));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(grant_q) && $onehot0(send_q));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) grant_pin == grant_q && send_pin == send_q);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) flush_pin == {4{flush_active}});

endmodule
