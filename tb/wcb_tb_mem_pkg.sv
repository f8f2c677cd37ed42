// ============================================================================
// wcb_tb_mem_pkg.sv : error injection into the sector data macros
// ============================================================================
package wcb_tb_mem_pkg;

  // One-shot flip, armed by the testbench and applied by the macro model
  bit          flip_armed;
  bit [255:0]  flip_match;
  bit [255:0]  flip_mask;
  int unsigned flip_count;

endpackage
