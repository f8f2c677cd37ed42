// ============================================================================
// wcb_flush_sched.sv : flush grants, FIFO reservation and send order
// ============================================================================
module wcb_flush_sched
  import wcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Partition status, after the clamps
  input  logic [3:0]         fq_cand,
  input  logic [3:0]         fq_first,
  input  logic [11:0]        fq_nbeats,
  input  logic [4*OCC_W-1:0] fq_occupancy,
  input  logic [3:0]         fb_valid,
  input  logic [3:0]         fb_last,

  // Drain sources
  input  logic               cmd_flush,
  input  logic               pwr_drain,

  // FIFO beats held in the register files
  input  logic [6:0]         fifo_count,

  // Partition commands
  output logic [3:0]         fg_grant,
  output logic [3:0]         fg_send,
  output logic               fg_drain
);

  // A grant needs four free beats in the register files.
  localparam logic [7:0] GRANT_LIMIT = 8'(FIFO_DEPTH - 4);

  // ==========================================================================
  // Beat accounting
  // ==========================================================================
  logic       beat;
  logic       line_end;
  logic [1:0] beats_seen;
  logic [4:0] reserved;
  logic [2:0] release_count;
  logic       space_ok;

  assign beat     = |fb_valid;
  assign line_end = |(fb_valid & fb_last);

  // The last beat also returns the reservation the line did not use.
  assign release_count = line_end ? 3'd4 - {1'b0, beats_seen} : {2'b00, beat};
  assign space_ok      = ({1'b0, fifo_count} + {3'b000, reserved}) <= GRANT_LIMIT;

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================
  logic [3:0] granted;
  logic [3:0] eligible;
  logic [1:0] last_grant;
  logic       grant_ok;
  logic [1:0] winner;
  logic [3:0] winner_onehot;

  assign eligible = fq_cand & ~granted;
  assign grant_ok = (|eligible) & space_ok;

  always_comb begin
    winner = last_grant;
    for (int k = 4; k >= 1; k--) begin
      if (eligible[2'(last_grant + 2'(k))]) begin
        winner = 2'(last_grant + 2'(k));
      end
    end
  end

  assign winner_onehot = grant_ok ? (4'b0001 << winner) : 4'b0000;

  // ==========================================================================
  // Grant queue and send
  // ==========================================================================
  logic [1:0] queue [4];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [1:0] head_part;
  logic [2:0] head_nbeats;
  logic [1:0] busy_count;
  logic       send_ok;
  logic [1:0] send_wait;

  assign head_part   = queue[queue_head];
  assign head_nbeats = fq_nbeats[3*head_part +: 3];
  assign send_ok     = (queue_count != 3'd0) & (busy_count == 2'd0) & fq_first[head_part];

  // A line of n beats sent in cycle s ends in s+n, so the next send may be
  // high in s+n and lines follow with no idle cycle.
  assign send_wait = 2'(head_nbeats - 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted     <= 4'b0000;
      last_grant  <= 2'd3;
      fg_grant    <= 4'b0000;
      fg_send     <= 4'b0000;
      queue       <= '{default: 2'd0};
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
      busy_count  <= 2'd0;
      beats_seen  <= 2'd0;
      reserved    <= 5'd0;
    end else begin
      fg_grant <= winner_onehot;
      fg_send  <= send_ok ? (4'b0001 << head_part) : 4'b0000;
      granted  <= (granted | winner_onehot) & ~(fb_valid & fb_last);

      if (grant_ok) begin
        last_grant        <= winner;
        queue[queue_tail] <= winner;
        queue_tail        <= queue_tail + 2'd1;
      end
      if (send_ok) begin
        queue_head <= queue_head + 2'd1;
        busy_count <= send_wait;
      end else if (busy_count != 2'd0) begin
        busy_count <= busy_count - 2'd1;
      end
      queue_count <= queue_count + {2'b00, grant_ok} - {2'b00, send_ok};

      if (line_end) begin
        beats_seen <= 2'd0;
      end else if (beat) begin
        beats_seen <= beats_seen + 2'd1;
      end
      reserved <= reserved + (grant_ok ? 5'd4 : 5'd0) - {2'b00, release_count};
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================
  logic flush_drain;
  logic all_empty;

  assign all_empty = (fq_occupancy == '0) & (granted == 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_drain <= 1'b0;
    end else begin
      flush_drain <= cmd_flush | (flush_drain & ~all_empty);
    end
  end

  assign fg_drain = flush_drain | pwr_drain;

  // ==========================================================================
  // Checks
  // ==========================================================================
  assert property (@(posedge clk) disable iff (!rst_n) (fb_valid & (fb_valid - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) reserved <= 5'd16);

endmodule
