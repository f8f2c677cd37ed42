// ============================================================================
// wcb_xb_in.sv : crossbar input register and skid buffer
// ============================================================================
module wcb_xb_in
  import wcb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               xb_valid,
  output logic               xb_ready,
  input  logic [ADDR_W-1:0]  xb_addr,
  input  logic [DATA_W-1:0]  xb_data,
  input  logic [BYTES-1:0]   xb_be,
  input  logic [BYTES-1:0]   xb_poison,
  input  logic [SRC_W-1:0]   xb_src,

  input  logic               hold,

  output logic               wr_valid,
  input  logic               wr_ready,
  output logic [TAG_W-1:0]   wr_tag,
  output logic [1:0]         wr_sector,
  output logic [DATA_W-1:0]  wr_data,
  output logic [BYTES-1:0]   wr_be,
  output logic [BYTES-1:0]   wr_poison,

  output logic               poison_event,
  output logic [ADDR_W-1:0]  poison_addr,
  output logic [SRC_W-1:0]   poison_src,

  output logic               empty
);

  localparam int ITEM_W = TAG_W + 2 + DATA_W + 2 * BYTES;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic              in_valid;
  logic [ADDR_W-1:0] in_addr;
  logic [DATA_W-1:0] in_data;
  logic [BYTES-1:0]  in_be;
  logic [BYTES-1:0]  in_poison;
  logic [SRC_W-1:0]  in_src;

  logic accept;
  logic in_keep;
  logic in_push;
  logic in_leaves;

  assign accept  = xb_valid & xb_ready;
  assign in_keep = in_valid & (|in_be);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (accept) begin
      in_valid <= 1'b1;
    end else if (in_leaves) begin
      in_valid <= 1'b0;
    end
  end

  // The data loads on the registered ready alone, so no crossbar pin reaches
  // the clock gate's enable. While ready is high the register is empty or its
  // write leaves in the same cycle, so a cycle without a write loses nothing.
  always_ff @(posedge clk) begin
    if (xb_ready) begin
      in_addr   <= xb_addr;
      in_data   <= xb_data;
      in_be     <= xb_be;
      in_poison <= xb_poison;
      in_src    <= xb_src;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  // Entry 0 drives the match stage straight from its flops. The input register
  // moves in only when a slot is free after this cycle's pop, and holds its
  // write otherwise, so three writes can be in flight behind a registered ready.
  logic [ITEM_W-1:0] skid [2];
  logic [1:0]        skid_count;
  logic [ITEM_W-1:0] in_item;
  logic              pop;
  logic [1:0]        count_after_pop;
  logic [1:0]        skid_count_next;
  logic              in_valid_next;
  logic [1:0]        in_flight_next;

  assign in_item = {in_addr[ADDR_W-1:7], in_addr[6:5], in_data, in_be, in_poison};

  assign pop             = (skid_count != 2'd0) & wr_ready;
  assign count_after_pop = skid_count - {1'b0, pop};
  assign in_push         = in_keep & (count_after_pop != 2'd2);
  assign in_leaves       = in_push | (in_valid & ~in_keep);
  assign skid_count_next = count_after_pop + {1'b0, in_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (skid_count == 2'd2) begin
        skid[0] <= skid[1];
      end else begin
        skid[0] <= in_item;
      end
    end else if (skid_count == 2'd0) begin
      skid[0] <= in_item;
    end
    if (in_push & (count_after_pop == 2'd1)) begin
      skid[1] <= in_item;
    end
  end

  assign wr_valid = skid_count != 2'd0;
  assign {wr_tag, wr_sector, wr_data, wr_be, wr_poison} = skid[0];

  // --------------------------------------------------------------------------
  // Registered ready
  // --------------------------------------------------------------------------
  assign in_valid_next  = accept | (in_valid & ~in_leaves);
  assign in_flight_next = skid_count_next + {1'b0, in_valid_next};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_ready <= 1'b0;
    end else begin
      xb_ready <= (in_flight_next <= 2'd2) & ~hold;
    end
  end

  // --------------------------------------------------------------------------
  // Poison event
  // --------------------------------------------------------------------------
  // The input register holds a write for one cycle at least, so testing the
  // first cycle after acceptance reports each write once.
  logic in_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fresh <= 1'b0;
    end else begin
      in_fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_event <= 1'b0;
    end else begin
      poison_event <= in_fresh & (|(in_poison & in_be));
    end
  end

  always_ff @(posedge clk) begin
    if (in_fresh) begin
      poison_addr <= in_addr;
      poison_src  <= in_src;
    end
  end

  assign empty = ~in_valid & (skid_count == 2'd0);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Checks start once the reset has been low for eight cycles, and stop
  // while test_mode is high, as in the other units.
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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      ready_frees_input : assert (~(xb_ready & in_valid & ~in_leaves));
    end
  end

endmodule
