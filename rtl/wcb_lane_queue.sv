// ============================================================================
// wcb_lane_queue.sv : in-order op queue of a merge lane
// ============================================================================
module wcb_lane_queue
  import wcb_pkg::*;
#(
  parameter  int DEPTH   = 4,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Push
  input  logic               push,
  input  logic               push_flush,
  input  logic               push_first,
  input  logic               push_bank,
  input  logic [ENTRY_W-1:0] push_entry,
  input  logic [DATA_W-1:0]  push_data,
  input  logic [BYTES-1:0]   push_be,
  input  logic [BYTES-1:0]   push_poison,
  output logic               ready,

  // Pop and fill level
  input  logic               pop,
  output logic [COUNT_W-1:0] count,

  // Oldest op
  output logic               head_flush,
  output logic               head_first,
  output logic               head_bank,
  output logic [ENTRY_W-1:0] head_entry,
  output logic [DATA_W-1:0]  head_data,
  output logic [BYTES-1:0]   head_be,
  output logic [BYTES-1:0]   head_poison,

  // Second oldest op
  output logic               second_flush,
  output logic               second_first,
  output logic               second_bank,
  output logic [ENTRY_W-1:0] second_entry
);

  localparam int KEY_W     = 3 + ENTRY_W;
  localparam int PAYLOAD_W = DATA_W + 2 * BYTES;

  logic [KEY_W-1:0]     push_key;
  logic [PAYLOAD_W-1:0] push_payload;
  logic [KEY_W-1:0]     key_q [DEPTH];
  logic [PAYLOAD_W-1:0] payload_q [DEPTH];
  logic [COUNT_W-1:0]   push_slot;
  logic [COUNT_W-1:0]   count_next;

  assign push_key     = {push_flush, push_first, push_bank, push_entry};
  assign push_payload = {push_data, push_be, push_poison};

  // Fill level
  assign push_slot  = count - COUNT_W'(pop);
  assign count_next = push_slot + COUNT_W'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      ready <= (count_next < COUNT_W'(DEPTH));
    end
  end

  // Storage
  // Slot 0 always holds the oldest op, so the merge stage reads flop outputs
  // without a pointer mux in its path.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                 take_push;
    logic [KEY_W-1:0]     key_above;
    logic [PAYLOAD_W-1:0] payload_above;

    if (slot < DEPTH - 1) begin : g_inner
      assign key_above     = key_q[slot + 1];
      assign payload_above = payload_q[slot + 1];
    end else begin : g_last
      assign key_above     = key_q[slot];
      assign payload_above = payload_q[slot];
    end

    assign take_push = push && (push_slot == COUNT_W'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        key_q[slot] <= '0;
      end else if (take_push) begin
        key_q[slot] <= push_key;
      end else if (pop) begin
        key_q[slot] <= key_above;
      end
    end

    always_ff @(posedge clk) begin
      if (take_push) begin
        payload_q[slot] <= push_payload;
      end else if (pop) begin
        payload_q[slot] <= payload_above;
      end
    end
  end

  // Outputs
  assign {head_flush, head_first, head_bank, head_entry}         = key_q[0];
  assign {head_data, head_be, head_poison}                       = payload_q[0];
  assign {second_flush, second_first, second_bank, second_entry} = key_q[1];

  // Checks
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

  no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !push || count < COUNT_W'(DEPTH));

  no_underflow: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !pop || count != '0);

endmodule
