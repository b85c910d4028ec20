# ============================================================================
# table_ack.tcl : the table read's acknowledge beside the read data
# ============================================================================

# A table read loads u_search.tbl_rdata from the filter spectrum or the bias
# map and raises tbl_ack at the same core_clk edge; the register side loads
# 32 of the 128 bits into s_axil_rdata at the next cfg_clk edge, one
# core_clk period later. Synthesis gates the read multiplexer with the
# acknowledge (table_done, tbl_ack against tbl_req) at several levels: some
# of the gating cells take tbl_rdata bits directly and sit beside those
# registers in the east, the rest sit beside s_axil_rdata in the west.
# Global placement puts tbl_ack beside tbl_req and the AXI4-Lite control in
# the west, so the acknowledge crossed the die to the east gating cells and
# their results crossed back: on release 1.0 that was the worst setup path
# at SS (-286.6 ps, tbl_ack to s_axil_rdata[22], about 0.45 ns of wire each
# way) and, with cfg_clk's tree later than core_clk's at FF, the worst hold
# path too (-39.8 ps, tbl_ack to s_axil_rdata[10] through the west gating).
#
# After global placement this script moves tbl_ack, the cells that drive
# its D pin alone (its hold loop) and the cells that carry the acknowledge
# to the east gating cells onto the mean of those gating cells. Every path
# from tbl_ack then crosses the die once: to the east gating cells and back
# with the read data, to the west gating cells, and to the AXI4-Lite
# control (read_wait, write_wait). The paths into tbl_ack (the search
# state) cross once as well; tbl_req's path through table_done is timed
# from cfg_clk to cfg_clk, two core_clk periods. Detailed placement
# legalizes the moved cells; scan chains are stitched afterwards.
#
# A gating cell is a combinational cell in the fan-out of both tbl_ack and
# the tbl_rdata registers (up to registers); it is east when it lies nearer
# the tbl_rdata registers' mean than the s_axil_rdata registers' mean. The
# cells moved are those in tbl_ack's fan-out, outside tbl_rdata's, that
# lie on a path from tbl_ack to an east gating cell.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc table_ack_is_sequential { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getName] eq "CLK" } {
      return 1
    }
  }
  return 0
}

proc table_ack_centre { insts } {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  return [list [expr { $sx / [llength $insts] }] [expr { $sy / [llength $insts] }]]
}

# Combinational fan-out of a set of cells, up to registers and macros; scan
# inputs are not followed, since the chains are stitched afterwards.
proc table_ack_cone { sources } {
  set cone [dict create]
  set frontier $sources
  while { [llength $frontier] > 0 } {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] } {
          continue
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
          continue
        }
        foreach load [$net getITerms] {
          if { ![$load isInputSignal] || [[$load getMTerm] getName] eq "SI" } {
            continue
          }
          set cell [$load getInst]
          set name [$cell getName]
          if { [dict exists $cone $name] || [table_ack_is_sequential $cell] } {
            continue
          }
          dict set cone $name $cell
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return $cone
}

set ack {}
set registers {}
set anchors {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match {u_search.tbl_ack*} $name] } {
    lappend ack $inst
  } elseif { [string match {u_search.tbl_rdata*} $name] } {
    lappend registers $inst
  } elseif { [string match {u_axil_regs.s_axil_rdata*} $name] } {
    lappend anchors $inst
  }
}
if { [llength $ack] != 1 || [llength $registers] != 128 || [llength $anchors] != 32 } {
  utl::error FLW 930 "table_ack: [llength $ack] tbl_ack, [llength $registers] tbl_rdata and [llength $anchors] s_axil_rdata registers found, 1, 128 and 32 expected"
}
set ack [lindex $ack 0]

set ack_cone [table_ack_cone [list $ack]]
set data_cone [table_ack_cone $registers]
lassign [table_ack_centre $registers] data_x data_y
lassign [table_ack_centre $anchors] read_x read_y

# East gating cells: cells of both cones with an input driven from the
# acknowledge's cone alone (or by tbl_ack), where the two meet.
proc table_ack_meets { inst ack ack_cone data_cone } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set name [[$driver getInst] getName]
      if { [$driver getInst] eq $ack || ([dict exists $ack_cone $name] && ![dict exists $data_cone $name]) } {
        return 1
      }
    }
  }
  return 0
}
set east {}
set west 0
dict for {name inst} $ack_cone {
  if { ![dict exists $data_cone $name] || ![table_ack_meets $inst $ack $ack_cone $data_cone] } {
    continue
  }
  lassign [table_ack_centre [list $inst]] x y
  if { hypot($x - $data_x, $y - $data_y) < hypot($x - $read_x, $y - $read_y) } {
    lappend east $inst
  } else {
    incr west
  }
}
# With every gating cell in the west, the acknowledge crosses the die once
# already, and tbl_ack stays where global placement put it.
if { [llength $east] == 0 && $west == 0 } {
  utl::error FLW 934 "table_ack: no gating cell of the acknowledge found"
}
if { [llength $east] == 0 } {
  utl::info FLW 931 "table_ack: no gating cell of the acknowledge lies beside the tbl_rdata registers ($west west), tbl_ack left in place"
  return
}

# Cells of the acknowledge's cone, outside the data's, on a path from
# tbl_ack to an east gating cell: found from the east cells back.
set carriers [dict create]
set frontier $east
while { [llength $frontier] > 0 } {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set cell [$driver getInst]
        set name [$cell getName]
        if { ![dict exists $ack_cone $name] || [dict exists $data_cone $name] || [dict exists $carriers $name] } {
          continue
        }
        dict set carriers $name $cell
        lappend next $cell
      }
    }
  }
  set frontier $next
}

# The cell that drives tbl_ack's D pin, with the cells that drive only it,
# back to two levels: the register's hold loop and its next-state logic.
set loop {}
set d [$ack findITerm D]
set frontier {}
if { $d ne "NULL" && [$d getNet] ne "NULL" } {
  lappend frontier [$d getNet]
}
for { set level 0 } { $level < 2 && [llength $frontier] > 0 } { incr level } {
  set next {}
  foreach net $frontier {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" } {
        # Before stitching, a scan flop's SI may share its D net.
        incr loads
      }
    }
    if { $driver eq "" || $loads != 1 || [table_ack_is_sequential $driver] } {
      continue
    }
    lappend loop $driver
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}

# Buffers and inverters of the acknowledge's cone whose loads are all moved
# cells follow them (the hold loop's feedback buffers).
set members [dict create [$ack getName] $ack]
foreach inst [concat [dict values $carriers] $loop] {
  dict set members [$inst getName] $inst
}
set followers 0
set joined 1
while { $joined } {
  set joined 0
  dict for {name inst} $ack_cone {
    set master [[$inst getMaster] getName]
    if { [dict exists $members $name] || !([string match BUF* $master] || [string match INV* $master]) } {
      continue
    }
    set loads 0
    set complete 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if { ![$load isInputSignal] || [[$load getMTerm] getName] eq "SI" } {
          continue
        }
        incr loads
        if { ![dict exists $members [[$load getInst] getName]] } {
          set complete 0
        }
      }
    }
    if { $complete && $loads > 0 } {
      dict set members $name $inst
      incr followers
      set joined 1
    }
  }
}

lassign [table_ack_centre $east] target_x target_y
set moved 0
set distance 0.0
foreach inst [dict values $members] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { round($target_x - ([$box xMax] - [$box xMin]) / 2.0) }]
  set y [expr { round($target_y - ([$box yMax] - [$box yMin]) / 2.0) }]
  lassign [$inst getLocation] x0 y0
  set distance [expr { $distance + (abs($x - $x0) + abs($y - $y0)) / double($dbu) }]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 932 [format "table_ack: tbl_ack, %d carrier cells, %d cells of its D pin and %d buffers moved onto %d east gating cells (%d west) at (%.1f, %.1f), %.0f um on average" \
  [dict size $carriers] [llength $loop] $followers [llength $east] $west [expr { $target_x / $dbu }] [expr { $target_y / $dbu }] \
  [expr { $distance / $moved }]]
