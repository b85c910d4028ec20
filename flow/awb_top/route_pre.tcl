# ============================================================================
# route_pre.tcl : top global route settings
# ============================================================================

# Routing layers
# The floorplan stage stored the platform's layer adjustments. The route
# takes the top's own from fastroute.tcl (backend.mk).
source $::env(FASTROUTE_TCL)

# Incremental routes on a congested top
# The flow's incremental routes after repair stop with GRT-0116 while the
# overflow is left in, even with -allow_congestion on the first route. They
# get the same option, and detailed routing is left to clear the overflow.
if { [info commands awb_global_route] eq "" } {
  rename global_route awb_global_route
  proc global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    uplevel 1 [list awb_global_route {*}$args]
  }
}

# After a congested incremental route the router keeps no result for
# parasitics (EST-0005), so those estimates fall back to placement.
if { [info commands awb_estimate_parasitics] eq "" } {
  rename estimate_parasitics awb_estimate_parasitics
  proc estimate_parasitics { args } {
    if { [catch { uplevel 1 [list awb_estimate_parasitics {*}$args] } message] } {
      if { "-global_routing" ni $args } {
        error $message
      }
      utl::warn FLW 958 "route_pre: no global route for parasitics, placement estimate used"
      uplevel 1 [list awb_estimate_parasitics -placement]
    }
  }
}

# Partition edge keep-outs on the gcell grid
# The floorplan's routing keep-outs along the partitions' east and west
# edges (channels.tcl) end 0.3 um outside the outline, inside a gcell. The
# global router then put M7-to-M6 vias in the free part of that gcell, and
# detailed routing left M6 line ends at the keep-out's edge (two spacing
# violations and one short in the fifth pass's run C, from its 40th
# iteration on; runs/awb_top_fifth_pass.rst, section 8). Each keep-out's
# outer edge is moved out to the next gcell boundary, so that the gcells
# that the global router offers on M2 to M6 beside a partition are wholly
# free. The global router's gcell on this level is 0.57 um from the die
# origin; the global route below stops if the grid it builds differs.
set ::awb_gcell_dbu [expr { round(0.57 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
proc awb_align_keepouts { gcell } {
  set block [ord::get_db_block]
  set edges {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "awb_stats" } {
      set box [$inst getBBox]
      lappend edges west [$box xMin] east [$box xMax]
    }
  }
  if { [llength $edges] != 16 } {
    utl::error FLW 903 "route_pre: [expr { [llength $edges] / 4 }] partitions found, expected 4"
  }
  set moved 0
  set aligned 0
  set keepouts {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getName] ni { M2 M3 M4 M5 M6 } } {
      continue
    }
    foreach { side edge } $edges {
      if { [$box xMin] >= $edge || [$box xMax] <= $edge } {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if { $side eq "west" } {
        set x0 [expr { ($x0 / $gcell) * $gcell }]
      } else {
        set x1 [expr { (($x1 + $gcell - 1) / $gcell) * $gcell }]
      }
      if { $x0 != [$box xMin] || $x1 != [$box xMax] } {
        odb::dbObstruction_destroy $obstruction
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr moved
      } else {
        incr aligned
      }
      if { [$layer getName] eq "M2" } {
        lappend keepouts [list $x0 $y0 $x1 $y1 $side $edge]
      }
      break
    }
  }
  if { $moved + $aligned != 40 } {
    utl::error FLW 904 "route_pre: [expr { $moved + $aligned }] partition edge keep-outs found, expected 40"
  }
  # No cell may sit under a keep-out, since its pins would lose M2
  set covered 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set ibox [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if { [$ibox xMax] > $x0 && [$ibox xMin] < $x1 && [$ibox yMax] > $y0 && [$ibox yMin] < $y1 } {
        incr covered
      }
    }
  }
  if { $covered > 0 } {
    utl::error FLW 905 "route_pre: $covered cells under the partition edge keep-outs"
  }
  utl::info FLW 906 "route_pre: $moved partition edge keep-outs moved out to the gcell grid, $aligned already on it"

  # V6 under the keep-outs
  # On the gcell grid, run E's detailed route still left one M6 short: an
  # M7 wire in the keep-out's strip, where M7 is free, came down to M6 on
  # the M7 track 0.038 um inside the keep-out's edge, and the via's M6 pad
  # lay in the keep-out (runs/awb_top_sixth_pass.rst, section 4). The
  # fourth pass's two shorts inside the partition's own M6 blockage had the
  # same form. V6 is blocked over each strip, from 1 um inside the outline
  # to the keep-out's outer edge, where no via from M7 to M6 has a use.
  # With V6 alone, run E2 kept the same via (the global router still put
  # the layer change from M7 to M6 in the keep-out's gcell, where M7 was
  # free); M7 is now blocked over the keep-out as well, and run E3 routed
  # with no violation (section 8).
  set cut [[ord::get_db_tech] findLayer V6]
  set top [[ord::get_db_tech] findLayer M7]
  if { $cut eq "NULL" || $top eq "NULL" } {
    utl::error FLW 909 "route_pre: no layer V6 or M7"
  }
  set inside [expr { round(1.0 * [$block getDbUnitsPerMicron]) }]
  set existing 0
  foreach obstruction [$block getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] eq $cut } {
      incr existing
    }
  }
  if { $existing == 0 } {
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 side edge
      if { $side eq "west" } {
        set x1 [expr { $edge + $inside }]
      } else {
        set x0 [expr { $edge - $inside }]
      }
      odb::dbObstruction_create $block $cut $x0 $y0 $x1 $y1
      # M7 over the keep-out itself, so that the global router offers no
      # M7 in the gcells where M6 is blocked and puts no via there
      lassign $keepout x0 y0 x1 y1
      odb::dbObstruction_create $block $top $x0 $y0 $x1 $y1
    }
    set existing [llength $keepouts]
  }
  if { $existing != 8 } {
    utl::error FLW 909 "route_pre: $existing V6 blockages beside the partitions, expected 8"
  }
  utl::info FLW 912 "route_pre: V6 and M7 blocked over the 8 partition edge keep-outs"
}
awb_align_keepouts $::awb_gcell_dbu

proc awb_check_gcell_grid { gcell } {
  set grid [[ord::get_db_block] getGCellGrid]
  if { $grid eq "NULL" } {
    utl::error FLW 907 "route_pre: the global route stored no gcell grid"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  if { [lindex $xs 0] != 0 || [lindex $ys 0] != 0 || [lindex $xs 1] != $gcell || [lindex $ys 1] != $gcell } {
    utl::error FLW 907 "route_pre: gcell grid starts [lrange $xs 0 1] / [lrange $ys 0 1], the keep-outs were aligned to $gcell"
  }
}
if { [info commands awb_global_route_grid] eq "" } {
  rename global_route awb_global_route_grid
  proc global_route { args } {
    uplevel 1 [list awb_global_route_grid {*}$args]
    awb_check_gcell_grid $::awb_gcell_dbu
  }
}
