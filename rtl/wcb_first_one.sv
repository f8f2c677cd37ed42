// ============================================================================
// wcb_first_one.sv : lowest set bit of a vector, as a tree
// ============================================================================
module wcb_first_one #(
  parameter int N = 64,
  parameter int W = 6
) (
  input  logic [N-1:0] vector,
  output logic         found,
  output logic [N-1:0] onehot,
  output logic [W-1:0] index
);

  // --------------------------------------------------------------------------
  // Pairwise tree
  // --------------------------------------------------------------------------
  // Level l holds N >> l nodes, each with a found bit and an index of l bits.
  logic [W:0][N-1:0]        node_found;
  logic [W:0][N-1:0][W-1:0] node_index;

  assign node_found[0] = vector;

  for (genvar i = 0; i < N; i++) begin : g_leaf
    assign node_index[0][i] = '0;
  end

  for (genvar l = 1; l <= W; l++) begin : g_level
    for (genvar i = 0; i < (N >> l); i++) begin : g_node
      logic low_found;
      logic high_found;

      assign low_found  = node_found[l-1][2*i];
      assign high_found = node_found[l-1][2*i+1];

      assign node_found[l][i] = low_found | high_found;
      assign node_index[l][i] = low_found ? node_index[l-1][2*i] : (node_index[l-1][2*i+1] | W'(1 << (l - 1)));
    end
    for (genvar i = (N >> l); i < N; i++) begin : g_unused
      assign node_found[l][i] = 1'b0;
      assign node_index[l][i] = '0;
    end
  end

  assign found = node_found[W][0];
  assign index = node_index[W][0];

  // --------------------------------------------------------------------------
  // One-hot result
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < N; i++) begin : g_onehot
    assign onehot[i] = found & (index == W'(i));
  end

endmodule
