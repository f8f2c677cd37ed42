// ============================================================================
// wcb_flush_eng.sv : flush selection, sector reads and line buffer
// ============================================================================
module wcb_flush_eng
  import wcb_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,

  // Entry state
  input  logic [ENTRIES-1:0]                   eligible,
  input  logic [ENTRIES-1:0]                   line_full,
  input  logic [ENTRIES-1:0][7:0]              age,
  input  logic [OCC_W-1:0]                     occupancy,
  input  logic [7:0]                           cfg_age_limit,
  input  logic [OCC_W-1:0]                     cfg_high_water,

  // Scheduler
  output logic                                 fq_cand,
  output logic                                 fq_first,
  output logic [2:0]                           fq_nbeats,
  input  logic                                 fg_grant,
  input  logic                                 fg_send,
  input  logic                                 fg_drain,

  // Entry control
  output logic                                 flush_set,
  output logic [ENTRY_W-1:0]                   grant_entry,
  output logic [ENTRY_W-1:0]                   flush_entry,
  output logic                                 release_valid,
  input  logic [SECTORS-1:0]                   start_written,
  input  logic [TAG_W-1:0]                     rd_tag,
  input  logic                                 rd_settled,

  // Flush reads to the lanes
  output logic [LANES-1:0]                     read_valid,
  output logic [LANES-1:0][1:0]                read_sector,
  input  logic [LANES-1:0]                     read_taken,

  // Flush read results
  input  logic [LANES-1:0]                     fr_valid,
  input  logic [LANES-1:0][1:0]                fr_sector,
  input  logic [LANES-1:0][DATA_W-1:0]         fr_data,
  input  logic [LANES-1:0][BYTES-1:0]          fr_mask,
  input  logic [LANES-1:0][BYTES-1:0]          fr_poison,

  // Beats
  output logic                                 fb_valid,
  output logic [BEAT_ADDR_W-1:0]               fb_addr,
  output logic [DATA_W-1:0]                    fb_data,
  output logic [BYTES-1:0]                     fb_mask,
  output logic [BYTES-1:0]                     fb_poison,
  output logic                                 fb_last,
  output logic                                 fb_line_poison,

  output logic                                 idle
);

  localparam int NSEC = SECTORS / LANES;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_READ,
    FLUSH_READY,
    FLUSH_SEND,
    FLUSH_WAIT
  } flush_state_t;

  flush_state_t state;
  flush_state_t state_next;

  // --------------------------------------------------------------------------
  // Candidate selection
  // --------------------------------------------------------------------------
  logic               oldest_found;
  logic [ENTRY_W-1:0] oldest_index;
  logic [7:0]         oldest_age;
  logic               oldest_ok;
  logic               full_found;
  logic [ENTRY_W-1:0] full_index;
  logic               any_found;
  logic [ENTRY_W-1:0] any_index;
  logic               aged;
  logic               pressure;
  logic               cand_next;
  logic [ENTRY_W-1:0] cand_index_next;
  logic [ENTRY_W-1:0] cand_index;
  logic [ENTRY_W-1:0] offered_index;

  wcb_oldest_sel #(
    .N     (ENTRIES),
    .W     (ENTRY_W),
    .AGE_W (8)
  ) u_oldest (
    .clk        (clk),
    .rst_n      (rst_n),
    .candidate  (eligible),
    .age        (age),
    .found      (oldest_found),
    .index      (oldest_index),
    .oldest_age (oldest_age)
  );

  wcb_first_one #(
    .N (ENTRIES),
    .W (ENTRY_W)
  ) u_full_sel (
    .vector (eligible & line_full),
    .found  (full_found),
    .onehot (),
    .index  (full_index)
  );

  // The tournament result is three cycles old. A newly allocated entry is
  // missing from it for that long, so the lowest eligible index stands in.
  wcb_first_one #(
    .N (ENTRIES),
    .W (ENTRY_W)
  ) u_any_sel (
    .vector (eligible),
    .found  (any_found),
    .onehot (),
    .index  (any_index)
  );

  assign oldest_ok = oldest_found & eligible[oldest_index];
  assign aged      = oldest_ok & (cfg_age_limit != 8'd0) & (oldest_age >= cfg_age_limit);
  assign pressure  = occupancy >= cfg_high_water;

  always_comb begin
    cand_next       = 1'b0;
    cand_index_next = any_index;
    if (aged) begin
      cand_next       = 1'b1;
      cand_index_next = oldest_index;
    end else if (full_found) begin
      cand_next       = 1'b1;
      cand_index_next = full_index;
    end else if ((pressure | fg_drain) & any_found) begin
      cand_next       = 1'b1;
      cand_index_next = oldest_ok ? oldest_index : any_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_cand <= 1'b0;
    end else begin
      fq_cand <= cand_next & ~fg_grant & (state_next == FLUSH_IDLE);
    end
  end

  // A grant answers the candidate shown in the previous cycle.
  always_ff @(posedge clk) begin
    cand_index    <= cand_index_next;
    offered_index <= cand_index;
  end

  // --------------------------------------------------------------------------
  // Flush start
  // --------------------------------------------------------------------------
  logic start;

  assign flush_set   = fg_grant & (state == FLUSH_IDLE);
  assign grant_entry = offered_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= flush_set;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_set) begin
      flush_entry <= offered_index;
    end
  end

  // --------------------------------------------------------------------------
  // Read set and read issue
  // --------------------------------------------------------------------------
  // The read set is taken in the cycle after the grant, from sector bits that
  // already include a write matched in the grant cycle.
  logic [SECTORS-1:0] read_set;
  logic [SECTORS-1:0] to_issue;
  logic [SECTORS-1:0] issue_set;
  logic [SECTORS-1:0] issued;
  logic [SECTORS-1:0] got;
  logic [SECTORS-1:0] got_next;
  logic [TAG_W-1:0]   line_tag;

  assign issue_set = start ? start_written : to_issue;

  for (genvar l = 0; l < LANES; l++) begin : g_read
    logic [NSEC-1:0] lane_set;
    logic [1:0]      pick;

    for (genvar k = 0; k < NSEC; k++) begin : g_sector
      assign lane_set[k] = issue_set[l * NSEC + k];
    end

    always_comb begin
      pick = 2'(l * NSEC);
      for (int k = NSEC - 1; k >= 0; k--) begin
        if (lane_set[k]) begin
          pick = 2'(l * NSEC + k);
        end
      end
    end

    assign read_valid[l]  = |lane_set;
    assign read_sector[l] = pick;
  end

  always_comb begin
    issued = '0;
    for (int l = 0; l < LANES; l++) begin
      if (read_valid[l] & read_taken[l]) begin
        issued[read_sector[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      to_issue <= '0;
    end else begin
      to_issue <= issue_set & ~issued;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_set <= start_written;
      line_tag <= rd_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Line buffer
  // --------------------------------------------------------------------------
  logic [SECTORS-1:0][DATA_W-1:0] buffer_data;
  logic [SECTORS-1:0][BYTES-1:0]  buffer_mask;
  logic [SECTORS-1:0][BYTES-1:0]  buffer_poison;
  logic [SECTORS-1:0]             arrive;
  logic [SECTORS-1:0]             arrive_poisoned;
  logic                           line_poison;
  logic                           arrive_poison;

  for (genvar s = 0; s < SECTORS; s++) begin : g_buffer
    localparam int L = s / NSEC;

    assign arrive[s]          = fr_valid[L] & (fr_sector[L] == 2'(s));
    assign arrive_poisoned[s] = arrive[s] & (|fr_poison[L]);

    always_ff @(posedge clk) begin
      if (arrive[s]) begin
        buffer_data[s]   <= fr_data[L];
        buffer_mask[s]   <= fr_mask[L];
        buffer_poison[s] <= fr_poison[L];
      end
    end
  end

  assign arrive_poison = |arrive_poisoned;

  assign got_next = start ? arrive : (got | arrive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      got <= '0;
    end else begin
      got <= got_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_poison <= 1'b0;
    end else if (start) begin
      line_poison <= arrive_poison;
    end else begin
      line_poison <= line_poison | arrive_poison;
    end
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------
  logic reads_done;
  logic released;

  assign reads_done    = (state != FLUSH_IDLE) & ~start & (to_issue == '0) & (got == read_set);
  assign release_valid = reads_done & rd_settled & ~released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else if (flush_set) begin
      released <= 1'b0;
    end else if (release_valid) begin
      released <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat sequence
  // --------------------------------------------------------------------------
  logic [SECTORS-1:0] remaining;
  logic [SECTORS-1:0] send_set;
  logic [1:0]         send_sector;
  logic [SECTORS-1:0] send_left;
  logic               send_beat;
  logic               line_complete;

  assign line_complete = (state == FLUSH_READ) & ~start & (to_issue == '0) & (got_next == read_set);
  assign send_set      = (state == FLUSH_READY) ? read_set : remaining;
  assign send_beat     = ((state == FLUSH_READY) & fg_send) | (state == FLUSH_SEND);

  always_comb begin
    send_sector = 2'd0;
    for (int s = SECTORS - 1; s >= 0; s--) begin
      if (send_set[s]) begin
        send_sector = 2'(s);
      end
    end
  end

  always_comb begin
    send_left              = send_set;
    send_left[send_sector] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (send_beat) begin
      remaining <= send_left;
    end
  end

  // --------------------------------------------------------------------------
  // Flush state
  // --------------------------------------------------------------------------
  always_comb begin
    state_next = state;
    case (state)
      FLUSH_IDLE: begin
        if (flush_set) begin
          state_next = FLUSH_READ;
        end
      end
      FLUSH_READ: begin
        if (line_complete) begin
          state_next = FLUSH_READY;
        end
      end
      FLUSH_READY: begin
        if (fg_send) begin
          state_next = (send_left == '0) ? FLUSH_WAIT : FLUSH_SEND;
        end
      end
      FLUSH_SEND: begin
        if (send_left == '0) begin
          state_next = FLUSH_WAIT;
        end
      end
      FLUSH_WAIT: begin
        if (released | release_valid) begin
          state_next = FLUSH_IDLE;
        end
      end
      default: begin
        state_next = FLUSH_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FLUSH_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Scheduler outputs
  // --------------------------------------------------------------------------
  logic [2:0] beat_count;

  always_comb begin
    beat_count = 3'd0;
    for (int s = 0; s < SECTORS; s++) begin
      beat_count = beat_count + {2'd0, read_set[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_first <= 1'b0;
    end else begin
      fq_first <= state_next == FLUSH_READY;
    end
  end

  always_ff @(posedge clk) begin
    if (line_complete) begin
      fq_nbeats <= beat_count;
    end
  end

  // --------------------------------------------------------------------------
  // Beat output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_valid <= 1'b0;
    end else begin
      fb_valid <= send_beat;
    end
  end

  // The register loads in every READY and SEND cycle, so that fg_send, a
  // port, stays off the clock gate's enable. A READY cycle without fg_send
  // loads the beat that the send would load, while fb_valid stays low.
  logic beat_load;

  assign beat_load = (state == FLUSH_READY) | (state == FLUSH_SEND);

  always_ff @(posedge clk) begin
    if (beat_load) begin
      fb_addr        <= {line_tag, send_sector};
      fb_data        <= buffer_data[send_sector];
      fb_mask        <= buffer_mask[send_sector];
      fb_poison      <= buffer_poison[send_sector];
      fb_last        <= send_left == '0;
      fb_line_poison <= line_poison;
    end
  end

  assign idle = (state == FLUSH_IDLE) & ~fb_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Checks start once the reset has been low for eight cycles, because
  // a random or all-ones start state holds no meaning before it has acted.
  // A state shifted in under test_mode holds none either, so the checks stop
  // there and start again after the next such reset.
  logic [7:0] reset_history = '0;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode !== 1'b0) begin
      reset_history <= '0;
      reset_seen    <= 1'b0;
    end else begin
      reset_history <= {reset_history[6:0], ~rst_n};
      if (&reset_history) begin
        reset_seen <= 1'b1;
      end
    end
  end

  logic cand_shown;

  always_ff @(posedge clk) begin
    cand_shown <= fq_cand;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      grant_offered : assert (~fg_grant | (cand_shown & (state == FLUSH_IDLE)));
      send_ready : assert (~fg_send | (state == FLUSH_READY));
    end
  end

endmodule
