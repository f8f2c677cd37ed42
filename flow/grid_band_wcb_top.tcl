# ============================================================================
# grid_band_wcb_top.tcl : north band M8 straps of the always-on supply
# ============================================================================
# Above the partition row the switched supply has no load, and its M8
# straps there only join the four partitions' switched grids to each other.
# The lowest of them is kept for that. The others become straps of the net
# that band_m8_net names, with vias to that net's M7 and M9 straps at every
# crossing, copied from its two nearest straps and kept only where the M7 or
# M9 strap that a via joins covers it. The drop analysis of run 57 put the
# top's worst drops of the always-on supply in the band, at the FIFO register
# files, where M8 spreads the current of bumps 100 um apart.
#
# The repair round sources this once its routing is done. M8 and M9 carry
# supply only and no signal is routed on them, so the straps change net on
# the routed layout without touching a signal wire. Built into the
# floorplan's grid instead, the same straps made every later stage run again,
# and the tree and the repairs came out differently (run 59: -32.9 ps of
# setup at sign-off, against -7.4 ps on the layout of run 54).
proc band_m8_straps {switched_net band_m8_net block_masters band_m8_keep} {
  set block [ord::get_db_block]
  set band_bottom 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $block_masters [[$inst getMaster] getName]] >= 0} {
      set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
  }
  # Straps and vias of a net on the given layers, above the partition row
  proc shapes {net layers vias bottom} {
    set result {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box yMax] <= $bottom} { continue }
        if {[$box isVia]} {
          if {$vias} { lappend result $box }
        } elseif {[lsearch -exact $layers [[$box getTechLayer] getName]] >= 0} {
          lappend result $box
        }
      }
    }
    return $result
  }
  set source_net [$block findNet $switched_net]
  set target_net [$block findNet $band_m8_net]
  set target_wire [lindex [$target_net getSWires] 0]
  set switched {}
  foreach box [shapes $source_net M8 0 $band_bottom] {
    if {[$box yMin] >= $band_bottom} { lappend switched $box }
  }
  set switched [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $switched]
  set straps  [shapes $target_net M8 0 $band_bottom]
  set crossed [shapes $target_net {M7 M9} 0 $band_bottom]
  set target_vias [shapes $target_net {} 1 $band_bottom]
  set source_vias [shapes $source_net {} 1 $band_bottom]
  set moved 0
  set via_count 0
  foreach old [lrange $switched $band_m8_keep end] {
    set y0 [$old yMin]
    set y1 [$old yMax]
    # The switched supply's vias on this strap go with it.
    set kept {}
    foreach via $source_vias {
      if {[$via yMin] >= $y0 && [$via yMax] <= $y1} {
        odb::dbSBox_destroy $via
      } else {
        lappend kept $via
      }
    }
    set source_vias $kept
    # The two nearest straps of the target net give the strap's extent and
    # its vias.
    set near [lsort -command [list apply {{y a b} {
      expr {abs([$a yMin] - $y) - abs([$b yMin] - $y)}}} $y0] $straps]
    set near [lrange $near 0 1]
    set ref [lindex $near 0]
    odb::dbSBox_destroy $old
    odb::dbSBox_create $target_wire [$ref getTechLayer] [$ref xMin] $y0 [$ref xMax] $y1 STRIPE
    set made {}
    foreach strap $near {
      set dy [expr {$y0 - [$strap yMin]}]
      foreach via $target_vias {
        if {[$via yMin] < [$strap yMin] || [$via yMax] > [$strap yMax]} { continue }
        set bvia [$via getBlockVia]
        set lower [[$bvia getBottomLayer] getName]
        set upper [[$bvia getTopLayer] getName]
        set other [expr {$lower eq "M8" ? $upper : $lower}]
        if {$other ni {M7 M9}} { continue }
        set x0 [$via xMin]
        set x1 [$via xMax]
        if {[lsearch -exact $made "$other $x0"] >= 0} { continue }
        set covered 0
        foreach box $crossed {
          if {[[$box getTechLayer] getName] eq $other && [$box xMin] <= $x0 && [$box xMax] >= $x1 \
                && [$box yMin] <= [$via yMin] + $dy && [$box yMax] >= [$via yMax] + $dy} {
            set covered 1
            break
          }
        }
        if {!$covered} { continue }
        set origin [$via getViaXY]
        odb::dbSBox_create $target_wire $bvia [lindex $origin 0] [expr {[lindex $origin 1] + $dy}] STRIPE
        lappend made "$other $x0"
        incr via_count
      }
    }
    incr moved
  }
  puts "grid: $moved M8 straps of $switched_net in the north band became $band_m8_net, with $via_count vias"
}
band_m8_straps $switched_net $band_m8_net $block_masters $band_m8_keep
