// ============================================================================
// wcb_line_cam.sv : line tags, entry state and one-cycle match
// ============================================================================
module wcb_line_cam
  import wcb_pkg::*;
#(
  parameter int PEND_W = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // Match and allocation
  input  logic                         req_valid,
  input  logic                         req_lane_ready,
  input  logic [TAG_W-1:0]             req_tag,
  input  logic [1:0]                   req_sector,
  output logic                         req_go,
  output logic [ENTRY_W-1:0]           req_entry,
  output logic                         req_first,

  // Lane events by sector
  input  logic [SECTORS-1:0]           done_valid,
  input  logic [SECTORS-1:0][ENTRY_W-1:0] done_entry,
  input  logic [SECTORS-1:0]           full_valid,
  input  logic [SECTORS-1:0][ENTRY_W-1:0] full_entry,

  // Flush start and release
  input  logic                         flush_set,
  input  logic [ENTRY_W-1:0]           flush_set_entry,
  output logic [SECTORS-1:0]           start_written,
  input  logic                         release_valid,
  input  logic [ENTRY_W-1:0]           release_entry,

  // Entry read port
  input  logic [ENTRY_W-1:0]           rd_entry,
  output logic [TAG_W-1:0]             rd_tag,
  output logic                         rd_settled,

  // State for candidate selection
  output logic [ENTRIES-1:0]           eligible,
  output logic [ENTRIES-1:0]           line_full,
  output logic [ENTRIES-1:0][7:0]      age,
  output logic [OCC_W-1:0]             occupancy
);

  // --------------------------------------------------------------------------
  // Entry state
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][TAG_W-1:0]                tag;
  logic [ENTRIES-1:0]                           valid;
  logic [ENTRIES-1:0]                           flushing;
  logic [ENTRIES-1:0][SECTORS-1:0]              written;
  logic [ENTRIES-1:0][SECTORS-1:0]              sector_full;
  logic [ENTRIES-1:0][SECTORS-1:0][PEND_W-1:0]  pending;

  // --------------------------------------------------------------------------
  // Match
  // --------------------------------------------------------------------------
  // The compare stays flat (one equality per entry) and the free entry comes
  // from last cycle's valid bits, so the match and the free search run side
  // by side.
  logic [ENTRIES-1:0] hit;
  logic               hit_any;
  logic [ENTRY_W-1:0] hit_index;
  logic               free_any;
  logic [ENTRY_W-1:0] free_index;
  logic [ENTRIES-1:0] hit_sector_written;
  logic [ENTRIES-1:0] free_onehot;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign hit[i]                = valid[i] & ~flushing[i] & (tag[i] == req_tag);
    assign hit_sector_written[i] = hit[i] & written[i][req_sector];
  end

  assign hit_any = |hit;

  always_comb begin
    hit_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_index = hit_index | (hit[i] ? ENTRY_W'(i) : '0);
    end
  end

  wcb_first_one #(
    .N (ENTRIES),
    .W (ENTRY_W)
  ) u_free_sel (
    .vector (~valid),
    .found  (free_any),
    .onehot (free_onehot),
    .index  (free_index)
  );

  assign req_go    = req_valid & req_lane_ready & (hit_any | free_any);
  assign req_entry = hit_any ? hit_index : free_index;
  assign req_first = ~(|hit_sector_written);

  // --------------------------------------------------------------------------
  // Update enables
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] issue_entry;
  logic [SECTORS-1:0] issue_sector;
  logic               age_tick;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_enable
    assign allocate[i]    = req_go & ~hit_any & free_onehot[i];
    assign issue_entry[i] = req_go & (hit[i] | (~hit_any & free_onehot[i]));
  end

  for (genvar s = 0; s < SECTORS; s++) begin : g_issue_sector
    assign issue_sector[s] = req_sector == 2'(s);
  end

  // --------------------------------------------------------------------------
  // Age prescaler
  // --------------------------------------------------------------------------
  logic [3:0] prescale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= 4'd0;
    end else begin
      prescale <= prescale + 4'd1;
    end
  end

  assign age_tick = prescale == 4'd15;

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

  // --------------------------------------------------------------------------
  // Per-entry registers
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic release_here;
    logic flush_here;

    assign release_here = release_valid & (release_entry == ENTRY_W'(i));
    assign flush_here   = flush_set & (flush_set_entry == ENTRY_W'(i));

    // A free entry takes the tag whenever it is the allocation target, so the
    // tag write does not wait for the match result.
    always_ff @(posedge clk) begin
      if (free_onehot[i] & req_valid) begin
        tag[i] <= req_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i]    <= 1'b0;
        flushing[i] <= 1'b0;
      end else if (allocate[i]) begin
        valid[i]    <= 1'b1;
        flushing[i] <= 1'b0;
      end else if (release_here) begin
        valid[i]    <= 1'b0;
        flushing[i] <= 1'b0;
      end else if (flush_here) begin
        flushing[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age[i] <= 8'd0;
      end else if (allocate[i]) begin
        age[i] <= 8'd0;
      end else if (age_tick & (age[i] != 8'hff)) begin
        age[i] <= age[i] + 8'd1;
      end
    end

    for (genvar s = 0; s < SECTORS; s++) begin : g_sector
      logic issue_here;
      logic done_here;
      logic full_here;

      assign issue_here = issue_entry[i] & issue_sector[s];
      assign done_here  = done_valid[s] & (done_entry[s] == ENTRY_W'(i));
      assign full_here  = full_valid[s] & (full_entry[s] == ENTRY_W'(i));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          written[i][s] <= 1'b0;
        end else if (allocate[i]) begin
          written[i][s] <= issue_sector[s];
        end else if (issue_here) begin
          written[i][s] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sector_full[i][s] <= 1'b0;
        end else if (allocate[i]) begin
          sector_full[i][s] <= 1'b0;
        end else if (full_here) begin
          sector_full[i][s] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pending[i][s] <= '0;
        end else if (issue_here & ~done_here) begin
          pending[i][s] <= pending[i][s] + PEND_W'(1);
        end else if (done_here & ~issue_here) begin
          pending[i][s] <= pending[i][s] - PEND_W'(1);
        end
      end

      // Pending counts
      always_ff @(posedge clk) begin
        if (reset_seen && rst_n) begin
          no_underflow : assert (~(done_here & ~issue_here) | (pending[i][s] != '0));
          no_overflow : assert (~(issue_here & ~done_here) | (pending[i][s] != '1));
        end
      end
    end

    assign eligible[i]  = valid[i] & ~flushing[i];
    assign line_full[i] = &sector_full[i];
  end

  // --------------------------------------------------------------------------
  // Read set of a starting flush
  // --------------------------------------------------------------------------
  // The sector bits of the granted entry are registered with the write matched
  // in the grant cycle already in. The flush reads of the next cycle then start
  // from flops, because they reach the macro pins through the lane bypass.
  logic grant_hit;

  assign grant_hit = req_go & hit[flush_set_entry];

  always_ff @(posedge clk) begin
    start_written <= written[flush_set_entry] | ({SECTORS{grant_hit}} & issue_sector);
  end

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  logic allocating;

  assign allocating = req_go & ~hit_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (allocating & ~release_valid) begin
      occupancy <= occupancy + OCC_W'(1);
    end else if (release_valid & ~allocating) begin
      occupancy <= occupancy - OCC_W'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0] entry_settled;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_settled
    logic [SECTORS-1:0] sector_idle;
    for (genvar s = 0; s < SECTORS; s++) begin : g_sector
      assign sector_idle[s] = pending[i][s] == '0;
    end
    assign entry_settled[i] = &sector_idle;
  end

  assign rd_tag     = tag[rd_entry];
  assign rd_settled = entry_settled[rd_entry];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      one_hit : assert ((hit & (hit - ENTRIES'(1))) == '0);
      alloc_free : assert (~(req_go & ~hit_any) | ~valid[free_index]);
      release_flushing : assert (~release_valid | (valid[release_entry] & flushing[release_entry] & entry_settled[release_entry]));
      flush_eligible : assert (~flush_set | eligible[flush_set_entry]);
    end
  end

  start_set: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !$past(flush_set) || start_written == written[rd_entry]);

endmodule
