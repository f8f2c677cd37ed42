# ============================================================================
# load.tcl : kit, settings and libraries for one level
# ============================================================================

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set out_dir  build/$level
file mkdir $out_dir
source flow/$level.tcl

# The thread count comes from the command line that make builds.

# Tool options outside OpenROAD's commands come from a hook file, which may
# read the stage name. An unset or empty LAYOUT_HOOK leaves them out.
proc source_layout_hook {stage} {
  set ::stage $stage
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOK)]
  }
}

# ---------------------------------------------------------------------------
# Technology and cells
# ---------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach block $block_masters {
  read_lef build/$block/$block.lef
}

# ---------------------------------------------------------------------------
# Liberty by corner
# ---------------------------------------------------------------------------
# The SRAM views are typical-only and stand in at every corner; the SDC
# derates them.
if {![info exists corners]} {
  set corners {slow}
}
set corner_pvt(slow) SS
set corner_pvt(fast) FF
set corner_pvt(typ)  TT
define_corners {*}$corners
foreach corner $corners {
  set pvt $corner_pvt($corner)
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${pvt}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  foreach block $block_masters {
    read_liberty -corner $corner build/$block/${block}_$corner.lib
  }
}

# ---------------------------------------------------------------------------
# Threshold mix
# ---------------------------------------------------------------------------
# Logic cells and the names of the SLVT ones, counted as the floorplan check
# counts them: every cell but macros, taps, end caps and fill.
proc slvt_census {} {
  set logic 0
  set slvt  {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt [$inst getName]
    }
  }
  return [list $logic $slvt]
}
