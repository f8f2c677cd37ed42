# ============================================================================
# views_netlist.tcl : hand-off netlists and the top's abstract
# ============================================================================

source flow/load.tcl
read_db $out_dir/eco.odb
set view_dir $::env(VIEWS)/$level
file mkdir $view_dir

# ---------------------------------------------------------------------------
# Physical cells
# ---------------------------------------------------------------------------
# Fill, decap, taps and end caps have no function and no Liberty view.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical_masters [$master getName]
    }
  }
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
write_verilog -remove_cells $physical_masters $view_dir/$design.v
write_verilog -include_pwr_gnd $view_dir/${design}_physical.v

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------
# The partition's abstract is the one that the top was built with.
if {$level eq "wcb_top"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
