// ============================================================================
// wcb_tb_mem_pkg.sv : error injection into the macro models
// ============================================================================
package wcb_tb_mem_pkg;

  // Sector data macros: one-shot flip, armed by the testbench and applied
  // by the macro model
  bit          flip_armed;
  bit [255:0]  flip_match;
  bit [255:0]  flip_mask;
  int unsigned flip_count;

  // Check macros: the next write of any check macro after arming
  bit          check_flip_armed;
  bit [20:0]   check_flip_mask;
  int unsigned check_flip_count;

  // Register files, on a write of every bit
  bit          rf_flip_armed;
  bit [63:0]   rf_flip_match;
  bit [63:0]   rf_flip_mask;
  int unsigned rf_flip_count;

endpackage
