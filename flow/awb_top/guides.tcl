# ============================================================================
# guides.tcl : global-route guides kept across an incremental route
# ============================================================================

# Global-route guides of every net. The old guides are put back on every
# net whose pins did not change after the incremental global route, so
# that the detailed router finds each untouched net inside the guides that
# it was routed in, whatever the incremental route did with them.
proc guide_snapshot { block } {
  set guides [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set list {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend list [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set guides [$net getName] $list
  }
  return $guides
}

proc guide_restore { block guides touched } {
  set restored 0
  dict for {name list} $guides {
    if { [dict exists $touched $name] } {
      continue
    }
    set net [$block findNet $name]
    if { $net == "NULL" } {
      continue
    }
    $net clearGuides
    foreach item $list {
      lassign $item layer via_layer x0 y0 x1 y1 congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
    incr restored
  }
  return $restored
}
