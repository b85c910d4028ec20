# ============================================================================
# clock_branch.tcl : tree buffers back onto their branch
# ============================================================================

# The tree builder places each buffer of a tree on its H-tree point and,
# where that point falls on a partition or an SRAM, pushes the buffer past
# the block along the branch. The partitions span 150 um north to south, so
# core_clk's register tree ran up and down their length: on release 1.1's
# routed database before the round, the branch to the table-read
# registers went from clkbuf_1_1_0 at y = 158.4 um down to clkbuf_1_1_1 and
# on to clkbuf_4_13_0 at y = 5 to 6 um, up again to clkbuf_5_27 at
# (176.9, 135.9) and then 177 um east to one repeater at (301.9, 83.6).
# tbl_ack was clocked at 890.9 ps at SS and the tbl_rdata registers at
# 768.7 to 968.9 ps, against 771.9 ps at s_axil_rdata, and the table read
# was the worst setup path (-296.9 ps).
#
# AWB_CLOCK_BRANCH = 1: for each buffer of a tree, from the root down, the
# wire it takes part in is estimated as the Manhattan distance from its
# driver plus the half perimeter of itself and its loads. Where that
# exceeds the least wire that a legal spot gives by more than
# AWB_CLOCK_BRANCH_DETOUR um, the buffer moves to that spot. This finds
# each buffer of a chain up and down the partitions at its own least wire,
# given its neighbours, and leaves the chain as it is.
#
# AWB_CLOCK_BRANCH = 2: the tree is placed again as a whole (below).
#
# A legal spot is a point of a 1 um grid that lies on a placement row and
# outside every block (partition or SRAM, with a 1 um halo) and every
# narrow channel between two blocks (below). The repair of
# long clock wires runs again after the moves, and detailed placement in
# clock.tcl legalizes the moved buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set branch_limit [expr { double($::env(AWB_CLOCK_BRANCH_DETOUR)) }]
set ::branch_core [list [expr { double([$core xMin]) / $dbu + 0.5 }] [expr { double([$core yMin]) / $dbu + 0.5 }] \
  [expr { double([$core xMax]) / $dbu - 0.5 }] [expr { double([$core yMax]) / $dbu - 0.5 }]]

# Blocks, each box widened by the halo
set ::branch_blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::branch_blocks [list [expr { double([$box xMin]) / $dbu - 1.0 }] [expr { double([$box yMin]) / $dbu - 1.0 }] \
      [expr { double([$box xMax]) / $dbu + 1.0 }] [expr { double([$box yMax]) / $dbu + 1.0 }]]
  }
}
if { [llength $::branch_blocks] == 0 } {
  utl::error FLW 926 "clock_branch: no block found"
}

# Channels: the strip between two blocks whose facing edges are closer
# than AWB_CLOCK_BRANCH_CHANNEL um (halo included), over the span that
# both blocks share, is not a legal spot either. On release 1.2 this pass
# put clkbuf_5_27__f_clk_regs, a BUFx8 of the register tree, in the 10 um
# channel between u_stats2 and u_stats3 at (231.0, 132.3); sign-off's
# IR analysis put the largest VSS drop of the top there (2.17% against
# 2%), beside two cfg_clk BUFx12f of the tree kept as built. Over y = 120
# to 140 um that channel carries, per rail, the M1 and M2 row rails, one
# vertical strap each on M5, M7 and M9, and four M6 and two M8 horizontal
# straps (probe on trial f2's global route); the partitions beside it
# have two or three vertical M7 and M9 straps there. In trial h
# (tenth-pass record) the keep-out at 12 um made setup at SS after the
# tree stage worse (-178.1 against trial f2's -80.8 ps), about equal at the
# global route (-101.5 against -98.6 ps) and better in the round's SS
# session (-70.3 against -133.7 ps). 0 turns this off.
set ::branch_channels {}
set branch_channel_limit [expr { double($::env(AWB_CLOCK_BRANCH_CHANNEL)) }]
if { $branch_channel_limit > 0.0 } {
  foreach a $::branch_blocks {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $::branch_blocks {
      lassign $b bx0 by0 bx1 by1
      # b east of a, sharing a north-south span
      set gap [expr { $bx0 - $ax1 }]
      set sy0 [expr { max($ay0, $by0) }]
      set sy1 [expr { min($ay1, $by1) }]
      if { $gap > 0.0 && $gap < $branch_channel_limit && $sy1 > $sy0 } {
        lappend ::branch_channels [list $ax1 $sy0 $bx0 $sy1]
      }
      # b north of a, sharing an east-west span
      set gap [expr { $by0 - $ay1 }]
      set sx0 [expr { max($ax0, $bx0) }]
      set sx1 [expr { min($ax1, $bx1) }]
      if { $gap > 0.0 && $gap < $branch_channel_limit && $sx1 > $sx0 } {
        lappend ::branch_channels [list $sx0 $ay1 $sx1 $by0]
      }
    }
  }
  if { [llength $::branch_channels] == 0 } {
    utl::error FLW 1005 "clock_branch: no channel narrower than $branch_channel_limit um between blocks"
  }
  foreach box $::branch_channels {
    lassign $box x0 y0 x1 y1
    utl::info FLW 1006 [format "clock_branch: channel (%.1f, %.1f) to (%.1f, %.1f) kept free of tree buffers" $x0 $y0 $x1 $y1]
  }
}

# Placement rows by row index: the channels between the partitions have
# rows only at their ends, so a point in a channel's middle is not legal
# (the legalizer moved such a buffer 26 um to the channel's end).
set ::branch_row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
set ::branch_row_y0 [expr { double([$core yMin]) / $dbu }]
set ::branch_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr { int(round((double([$box yMin]) / $dbu - $::branch_row_y0) / $::branch_row_height)) }]
  dict lappend ::branch_rows $index [list [expr { double([$box xMin]) / $dbu + 0.5 }] [expr { double([$box xMax]) / $dbu - 0.5 }]]
}

proc clock_branch_is_buffer { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [string match BUF* [$master getName]] }]
}

proc clock_branch_driver_xy { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  return {}
}

proc clock_branch_loads_xy { net } {
  set points {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lassign [$bterm getFirstPinLocation] found x y
      lappend points [list $x $y]
    }
  }
  return $points
}

# Wire of a buffer at (x, y), um: driver distance plus half perimeter
proc clock_branch_wire { x y driver loads } {
  lassign $driver dx dy
  set x0 $x
  set x1 $x
  set y0 $y
  set y1 $y
  foreach point $loads {
    lassign $point px py
    set x0 [expr { min($x0, $px) }]
    set x1 [expr { max($x1, $px) }]
    set y0 [expr { min($y0, $py) }]
    set y1 [expr { max($y1, $py) }]
  }
  return [expr { abs($x - $dx) + abs($y - $dy) + ($x1 - $x0) + ($y1 - $y0) }]
}

proc clock_branch_legal { x y } {
  lassign $::branch_core cx0 cy0 cx1 cy1
  if { $x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1 } {
    return 0
  }
  foreach box [concat $::branch_blocks $::branch_channels] {
    lassign $box bx0 by0 bx1 by1
    if { $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1 } {
      return 0
    }
  }
  set index [expr { int(floor(($y - $::branch_row_y0) / $::branch_row_height)) }]
  if { ![dict exists $::branch_rows $index] } {
    return 0
  }
  foreach segment [dict get $::branch_rows $index] {
    if { $x >= [lindex $segment 0] && $x <= [lindex $segment 1] } {
      return 1
    }
  }
  return 0
}

# Tree buffers from the root down
# The trees are the buffers named by the tree builder (clkbuf_) and the
# buffers that they drive, down to the leaves; a root is one whose driver
# is outside the trees (a port buffer or a clock gate). A tree whose root
# matches AWB_CLOCK_BRANCH_KEEP is left as built: placed again, the cfg_clk
# tree reached the AXI4-Lite registers 183 ps earlier at SS (s_axil_rdata
# 713.3 to 530.1 ps on placement parasitics) while the table read launches
# from core_clk as before, and its setup at the global route went from
# -138.1 to -372.0 ps.
set branch_members [dict create]
set queue {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] && [clock_branch_is_buffer $inst] } {
    dict set branch_members [$inst getName] 1
    lappend queue $inst
  }
}
while { [llength $queue] > 0 } {
  set inst [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    continue
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [clock_branch_is_buffer $load] && ![dict exists $branch_members [$load getName]] } {
      dict set branch_members [$load getName] 1
      lappend queue $load
    }
  }
}
set branch_order {}
set branch_seen [dict create]
set queue {}
foreach name [dict keys $branch_members] {
  set inst [$block findInst $name]
  set driven_by_tree 0
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [dict exists $branch_members [[$iterm getInst] getName]] } {
      set driven_by_tree 1
    }
  }
  if { !$driven_by_tree && ![string match $::env(AWB_CLOCK_BRANCH_KEEP) $name] } {
    lappend queue $inst
    dict set branch_seen $name 1
  }
}
if { [llength $queue] == 0 } {
  utl::error FLW 927 "clock_branch: no tree root found"
}
while { [llength $queue] > 0 } {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend branch_order $inst
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    continue
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [clock_branch_is_buffer $load] && ![dict exists $branch_seen [$load getName]] } {
      dict set branch_seen [$load getName] 1
      lappend queue $load
    }
  }
}

if { $::env(AWB_CLOCK_BRANCH) == 1 } {
  set branch_moved 0
  set branch_saved 0.0
  set branch_largest ""
  set branch_largest_saved 0.0
  foreach inst $branch_order {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set driver [clock_branch_driver_xy $input]
    set loads [clock_branch_loads_xy $output]
    if { [llength $driver] == 0 || [llength $loads] == 0 } {
      utl::error FLW 928 "clock_branch: [$inst getName] has no driver or no load"
    }
    set driver [list [expr { double([lindex $driver 0]) / $dbu }] [expr { double([lindex $driver 1]) / $dbu }]]
    set points {}
    foreach point $loads {
      lappend points [list [expr { double([lindex $point 0]) / $dbu }] [expr { double([lindex $point 1]) / $dbu }]]
    }
    set box [$inst getBBox]
    set here_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set here_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set wire [clock_branch_wire $here_x $here_y $driver $points]

    # Bounding box of driver and loads; the least wire lies inside it
    lassign $driver x0 y0
    set x1 $x0
    set y1 $y0
    foreach point $points {
      lassign $point px py
      set x0 [expr { min($x0, $px) }]
      set x1 [expr { max($x1, $px) }]
      set y0 [expr { min($y0, $py) }]
      set y1 [expr { max($y1, $py) }]
    }
    # No spot gives less wire than the half perimeter of driver and loads
    if { $wire - (($x1 - $x0) + ($y1 - $y0)) <= $branch_limit } {
      continue
    }
    set best_wire 1e30
    set best_distance 1e30
    set best {}
    for { set gx [expr { floor($x0) }] } { $gx <= $x1 } { set gx [expr { $gx + 1.0 }] } {
      for { set gy [expr { floor($y0) }] } { $gy <= $y1 } { set gy [expr { $gy + 1.0 }] } {
        if { ![clock_branch_legal $gx $gy] } {
          continue
        }
        set candidate [clock_branch_wire $gx $gy $driver $points]
        set distance [expr { abs($gx - $here_x) + abs($gy - $here_y) }]
        if { $candidate < $best_wire - 1e-6 || ($candidate < $best_wire + 1e-6 && $distance < $best_distance) } {
          set best_wire $candidate
          set best_distance $distance
          set best [list $gx $gy]
        }
      }
    }
    if { [llength $best] == 0 || $wire - $best_wire <= $branch_limit } {
      continue
    }
    lassign $best new_x new_y
    set master [$inst getMaster]
    $inst setLocation [expr { round($new_x * $dbu - [$master getWidth] / 2.0) }] \
      [expr { round($new_y * $dbu - [$master getHeight] / 2.0) }]
    utl::info FLW 929 [format "clock_branch: %s (%s) from (%.1f, %.1f) to (%.1f, %.1f), %d loads, wire %.1f to %.1f um" \
      [$inst getName] [$master getName] $here_x $here_y $new_x $new_y [llength $points] $wire $best_wire]
    incr branch_moved
    set branch_saved [expr { $branch_saved + $wire - $best_wire }]
    if { $wire - $best_wire > $branch_largest_saved } {
      set branch_largest_saved [expr { $wire - $best_wire }]
      set branch_largest [$inst getName]
    }
  }
  utl::info FLW 936 [format "clock_branch: %d of %d tree buffers moved, %.1f um of wire less in all, most %.1f um at %s" \
    $branch_moved [llength $branch_order] $branch_saved $branch_largest_saved \
    [expr { $branch_largest eq "" ? "none" : $branch_largest }]]
} else {
  # Re-embedding (AWB_CLOCK_BRANCH = 2)
  # The greedy move above leaves a chain that crosses a partition and back:
  # each buffer in it is at its own least wire given its neighbours. Here the
  # tree's topology is kept and its branch buffers are placed again, the
  # leaf buffers (whose loads are registers and pins alone) staying where the
  # tree builder clustered them. Bottom-up, each branch buffer's region is
  # the box that gives the least wire to its loads (their regions, or their
  # pins), the median of their intervals in x and in y. Top-down, each buffer
  # goes to the legal point with the least wire from its driver's new place
  # to its loads' regions, on a 1 um grid, nearest to the centre of the
  # median box among equals.
  proc clock_branch_median { intervals } {
    set ends {}
    foreach interval $intervals {
      lappend ends [lindex $interval 0] [lindex $interval 1]
    }
    set ends [lsort -real $ends]
    set n [expr { [llength $ends] / 2 }]
    return [list [lindex $ends [expr { $n - 1 }]] [lindex $ends $n]]
  }

  proc clock_branch_box_distance { x y box } {
    lassign $box x0 x1 y0 y1
    set dx [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0) }]
    set dy [expr { $y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0) }]
    return [expr { $dx + $dy }]
  }

  proc clock_branch_centre { inst } {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
  }

  # Loads of each tree buffer: buffer loads by name, other loads as points
  set branch_region [dict create]
  set branch_items [dict create]
  set branch_branch [dict create]
  foreach inst $branch_order {
    set name [$inst getName]
    set items {}
    set has_buffer 0
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" } {
      foreach iterm [$output getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [dict exists $branch_seen [$load getName]] } {
          lappend items [list inst $load]
          set has_buffer 1
        } else {
          lassign [$iterm getAvgXY] found px py
          lappend items [list point [expr { double($px) / $dbu }] [expr { double($py) / $dbu }]]
        }
      }
      foreach bterm [$output getBTerms] {
        lassign [$bterm getFirstPinLocation] found px py
        lappend items [list point [expr { double($px) / $dbu }] [expr { double($py) / $dbu }]]
      }
    }
    dict set branch_items $name $items
    dict set branch_branch $name $has_buffer
  }

  proc clock_branch_item_box { item } {
    if { [lindex $item 0] eq "point" } {
      lassign $item kind px py
      return [list $px $px $py $py]
    }
    return [dict get $::branch_region [[lindex $item 1] getName]]
  }

  # Bottom-up regions
  set ::branch_region [dict create]
  foreach inst [lreverse $branch_order] {
    set name [$inst getName]
    if { ![dict get $branch_branch $name] } {
      lassign [clock_branch_centre $inst] px py
      dict set ::branch_region $name [list $px $px $py $py]
      continue
    }
    set xs {}
    set ys {}
    foreach item [dict get $branch_items $name] {
      lassign [clock_branch_item_box $item] x0 x1 y0 y1
      lappend xs [list $x0 $x1]
      lappend ys [list $y0 $y1]
    }
    lassign [clock_branch_median $xs] x0 x1
    lassign [clock_branch_median $ys] y0 y1
    dict set ::branch_region $name [list $x0 $x1 $y0 $y1]
  }

  # Top-down places
  set branch_moved 0
  set branch_before 0.0
  set branch_after 0.0
  set branch_largest ""
  set branch_largest_move 0.0
  set branch_new [dict create]
  foreach inst $branch_order {
    set name [$inst getName]
    if { ![dict get $branch_branch $name] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver_inst "NULL"
    foreach iterm [$input getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver_inst [$iterm getInst]
      }
    }
    if { $driver_inst ne "NULL" && [dict exists $branch_new [$driver_inst getName]] } {
      set driver [dict get $branch_new [$driver_inst getName]]
    } else {
      set driver [clock_branch_driver_xy $input]
      if { [llength $driver] == 0 } {
        utl::error FLW 928 "clock_branch: $name has no driver"
      }
      set driver [list [expr { double([lindex $driver 0]) / $dbu }] [expr { double([lindex $driver 1]) / $dbu }]]
    }
    lassign $driver dx dy
    set boxes {}
    set xs [list [list $dx $dx]]
    set ys [list [list $dy $dy]]
    set bx0 $dx
    set bx1 $dx
    set by0 $dy
    set by1 $dy
    foreach item [dict get $branch_items $name] {
      set box [clock_branch_item_box $item]
      lappend boxes $box
      lassign $box x0 x1 y0 y1
      lappend xs [list $x0 $x1]
      lappend ys [list $y0 $y1]
      set bx0 [expr { min($bx0, $x0) }]
      set bx1 [expr { max($bx1, $x1) }]
      set by0 [expr { min($by0, $y0) }]
      set by1 [expr { max($by1, $y1) }]
    }
    lassign [clock_branch_median $xs] mx0 mx1
    lassign [clock_branch_median $ys] my0 my1
    set mx [expr { ($mx0 + $mx1) / 2.0 }]
    set my [expr { ($my0 + $my1) / 2.0 }]
    lassign [clock_branch_centre $inst] here_x here_y
    set cost_here [expr { abs($here_x - $dx) + abs($here_y - $dy) }]
    foreach box $boxes {
      set cost_here [expr { $cost_here + [clock_branch_box_distance $here_x $here_y $box] }]
    }
    set best {}
    set best_cost 1e30
    set best_distance 1e30
    for { set gx [expr { floor($bx0) }] } { $gx <= $bx1 + 1.0 } { set gx [expr { $gx + 1.0 }] } {
      for { set gy [expr { floor($by0) }] } { $gy <= $by1 + 1.0 } { set gy [expr { $gy + 1.0 }] } {
        if { ![clock_branch_legal $gx $gy] } {
          continue
        }
        set cost [expr { abs($gx - $dx) + abs($gy - $dy) }]
        foreach box $boxes {
          set cost [expr { $cost + [clock_branch_box_distance $gx $gy $box] }]
        }
        set distance [expr { abs($gx - $mx) + abs($gy - $my) }]
        if { $cost < $best_cost - 1e-6 || ($cost < $best_cost + 1e-6 && $distance < $best_distance) } {
          set best [list $gx $gy]
          set best_cost $cost
          set best_distance $distance
        }
      }
    }
    if { [llength $best] == 0 } {
      utl::error FLW 937 "clock_branch: no legal point for $name"
    }
    lassign $best new_x new_y
    set branch_before [expr { $branch_before + $cost_here }]
    set branch_after [expr { $branch_after + $best_cost }]
    set move [expr { abs($new_x - $here_x) + abs($new_y - $here_y) }]
    if { $move > 2.0 } {
      set master [$inst getMaster]
      $inst setLocation [expr { round($new_x * $dbu - [$master getWidth] / 2.0) }] \
        [expr { round($new_y * $dbu - [$master getHeight] / 2.0) }]
      incr branch_moved
      if { $move > $branch_largest_move } {
        set branch_largest_move $move
        set branch_largest $name
      }
      utl::info FLW 929 [format "clock_branch: %s from (%.1f, %.1f) to (%.1f, %.1f), %d loads, wire %.1f to %.1f um" \
        $name $here_x $here_y $new_x $new_y [llength $boxes] $cost_here $best_cost]
      dict set branch_new $name [list $new_x $new_y]
    } else {
      dict set branch_new $name [list $here_x $here_y]
    }
  }
  utl::info FLW 936 [format "clock_branch: %d of %d tree buffers placed again, estimated branch wire %.1f to %.1f um, largest move %.1f um at %s" \
    $branch_moved [llength $branch_order] $branch_before $branch_after $branch_largest_move \
    [expr { $branch_largest eq "" ? "none" : $branch_largest }]]
}

# Long clock wires repaired again where a move lengthened a buffer's input
if { $branch_moved > 0 } {
  estimate_parasitics -placement
  repair_clock_nets
}
