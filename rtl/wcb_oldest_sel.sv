// ============================================================================
// wcb_oldest_sel.sv : registered tournament for the oldest entry
// ============================================================================
module wcb_oldest_sel #(
  parameter int N = 64,
  parameter int W = 6,
  parameter int AGE_W = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [N-1:0]          candidate,
  input  logic [N-1:0][AGE_W-1:0] age,
  output logic                  found,
  output logic [W-1:0]          index,
  output logic [AGE_W-1:0]      oldest_age
);

  // --------------------------------------------------------------------------
  // Tournament levels
  // --------------------------------------------------------------------------
  // A register follows every second level, so a result is three cycles old
  // at N = 64. Ties go to the lower index.
  logic [W:0][N-1:0]            level_found;
  logic [W:0][N-1:0][W-1:0]     level_index;
  logic [W:0][N-1:0][AGE_W-1:0] level_age;

  assign level_found[0] = candidate;
  assign level_age[0]   = age;

  for (genvar i = 0; i < N; i++) begin : g_leaf
    assign level_index[0][i] = W'(i);
  end

  for (genvar l = 1; l <= W; l++) begin : g_level
    for (genvar i = 0; i < (N >> l); i++) begin : g_node
      logic              low_found;
      logic              high_found;
      logic [W-1:0]      low_index;
      logic [W-1:0]      high_index;
      logic [AGE_W-1:0]  low_age;
      logic [AGE_W-1:0]  high_age;
      logic              take_high;
      logic              win_found;
      logic [W-1:0]      win_index;
      logic [AGE_W-1:0]  win_age;
      logic              out_found;
      logic [W-1:0]      out_index;
      logic [AGE_W-1:0]  out_age;

      assign low_found  = level_found[l-1][2*i];
      assign high_found = level_found[l-1][2*i+1];
      assign low_index  = level_index[l-1][2*i];
      assign high_index = level_index[l-1][2*i+1];
      assign low_age    = level_age[l-1][2*i];
      assign high_age   = level_age[l-1][2*i+1];

      assign take_high = high_found & (~low_found | (high_age > low_age));
      assign win_found = low_found | high_found;
      assign win_index = take_high ? high_index : low_index;
      assign win_age   = take_high ? high_age : low_age;

      if ((l % 2) == 0) begin : g_reg
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            out_found <= 1'b0;
          end else begin
            out_found <= win_found;
          end
        end

        always_ff @(posedge clk) begin
          out_index <= win_index;
          out_age   <= win_age;
        end
      end else begin : g_comb
        assign out_found = win_found;
        assign out_index = win_index;
        assign out_age   = win_age;
      end

      assign level_found[l][i] = out_found;
      assign level_index[l][i] = out_index;
      assign level_age[l][i]   = out_age;
    end

    for (genvar i = (N >> l); i < N; i++) begin : g_unused
      assign level_found[l][i] = 1'b0;
      assign level_index[l][i] = '0;
      assign level_age[l][i]   = '0;
    end
  end

  assign found      = level_found[W][0];
  assign index      = level_index[W][0];
  assign oldest_age = level_age[W][0];

endmodule
