# ============================================================================
# gain_region.tcl : gain arithmetic gathered in the south-east corner
# ============================================================================

# The gain arithmetic and smoothing sit between the peak search in the
# east column and the gain registers in the south margin. Placed freely they
# spread between the two, and the gain product missed by 263 ps after the
# tree. After global placement their cells are gathered in a box in the
# south-east corner, under the bias map and next to the start of the south
# margin that carries the gains west.
#
# The cells keep their order from global placement: they are ranked by y
# into rows of the box and by x along each row, and detailed placement
# legalizes them. An inclusive region for the same cells stalled global
# placement (GPL-0307). The set holds the units' registers and the logic
# cones that feed only them, since flat synthesis leaves the cone cells
# without a unit name. Port buffers stay at their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]

set bias_map [$block findInst u_search.u_bias_ram.u_mem]
if { $bias_map eq "NULL" } {
  utl::error FLW 948 "gain_region: no bias map macro"
}
set region_x0 [expr { double([[$bias_map getBBox] xMin]) / $dbu }]
set region_x1 [expr { $region_x0 + 45.0 }]
set region_y0 [expr { $core_y0 + 15 * 0.27 }]
set region_y1 [expr { $region_y0 + 36.0 }]

# Seeds and cones
proc is_sequential { inst } {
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

set seed_patterns {u_search.u_gain_calc.* u_search.u_gain_smooth.* u_search.smoothed* u_search.smooth_axis*}
set members [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $seed_patterns {
    if { [string match $pattern $name] } {
      dict set members $name $inst
      break
    }
  }
}
if { [dict size $members] == 0 } {
  utl::error FLW 946 "gain_region: no gain unit registers found"
}

# A cone cell joins only when every load of its outputs is already in the
# set. Logic shared with other units, such as the reset and enable trees,
# stays where global placement put it.
proc feeds_only_members { inst members } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && ![dict exists $members [[$load getInst] getName]] } {
        return 0
      }
    }
  }
  return 1
}

set frontier [dict values $members]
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
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if { ![$source isOutputSignal] || [dict exists $members [$driver getName]] || [is_sequential $driver] } {
          continue
        }
        if { [feeds_only_members $driver $members] } {
          dict set members [$driver getName] $driver
          lappend next $driver
        }
      }
    }
  }
  set frontier $next
}

# Gather
set row_height 0.27
set row_count [expr { int(floor(($region_y1 - $region_y0) / $row_height)) }]
set cells {}
set area 0.0
dict for { name inst } $members {
  if { [$inst getPlacementStatus] ne "PLACED" || [regexp {^(input|output)[0-9]+$} $name] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list $inst $x $y]
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set cells [lsort -integer -index 2 $cells]
set per_row [expr { int(ceil(double([llength $cells]) / $row_count)) }]
for { set row 0 } { $row < $row_count } { incr row } {
  set slice [lrange $cells [expr { $row * $per_row }] [expr { ($row + 1) * $per_row - 1 }]]
  if { [llength $slice] == 0 } {
    break
  }
  set slice [lsort -integer -index 1 $slice]
  set y [expr { round(($region_y0 + $row * $row_height) * $dbu) }]
  set step [expr { ($region_x1 - $region_x0 - 1.0) / [llength $slice] }]
  set index 0
  foreach cell $slice {
    set x [expr { round(($region_x0 + $index * $step) * $dbu) }]
    [lindex $cell 0] setLocation $x $y
    incr index
  }
}

set region_area [expr { ($region_x1 - $region_x0) * ($region_y1 - $region_y0) }]
utl::info FLW 947 [format "gain_region: %d cells, %.0f um2 gathered in %.1f x %.1f um at (%.1f, %.1f), %.0f%% full" \
  [llength $cells] $area [expr { $region_x1 - $region_x0 }] [expr { $region_y1 - $region_y0 }] \
  $region_x0 $region_y0 [expr { 100.0 * $area / $region_area }]]

# The table read's cells beside the AXI4-Lite read data: AWB_TABLE_READ = 1
# moves the registers with the read multiplexer, 2 only the gating of the
# read data by the acknowledge (make AWB_TABLE_READ=2). Neither is the
# default, since no layout with either has been signed off; 1 raised the global
# route's overflow from 33 to 283 gcells, 2 left one
# (runs/awb_top_sixth_pass.rst, section 13).
if { [info exists ::env(AWB_TABLE_READ)] && $::env(AWB_TABLE_READ) in {1 2} } {
  source $::env(AWB_FLOW_DIR)/table_read.tcl
}

# The default, AWB_TABLE_READ = 3, moves the acknowledge (tbl_ack and the
# cells that carry it) beside the gating cells where it meets the read
# data in the east, so that each of its paths crosses the die once
# (table_ack.tcl; release 1.0 placed it freely).
if { [info exists ::env(AWB_TABLE_READ)] && $::env(AWB_TABLE_READ) eq "3" } {
  source $::env(AWB_FLOW_DIR)/table_ack.tcl
}

# Chains are stitched on the final order
source $::env(FLOW_COMMON)/scan_stitch.tcl

# The gain ports' nets are then kept to the port alone
source $::env(AWB_FLOW_DIR)/gain_branch.tcl
