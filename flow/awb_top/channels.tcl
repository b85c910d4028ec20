# ============================================================================
# channels.tcl : rows taken out of the partition channels
# ============================================================================

# Cells placed along the 10 um channels between partitions were wired to
# each other across a partition, where no horizontal layer is free below M7,
# and the first global route overflowed there. The middle of each channel
# keeps no rows, so it carries only vertical wires. Rows stay within 25 um of
# both ends, where a wire to the next channel can turn through the south
# margin or the north strip. With no rows in the whole channel, the placer
# pushed the gain arithmetic round the partition row into the west column
# and missed by 864 ps. A placement blockage was tried first, but global
# placement counted its area inside every gain register region and stopped
# (GPL-0304).
set end_length 25.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "awb_stats" } {
    lappend partition_boxes [$inst getBBox]
  }
}
if { [llength $partition_boxes] != 4 } {
  utl::error FLW 955 "channels: [llength $partition_boxes] partitions found, expected 4"
}
set partition_boxes [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } $partition_boxes]

set removed_rows 0
set removed_spans [dict create]
set removed_taps 0
for { set index 0 } { $index < 3 } { incr index } {
  set left [lindex $partition_boxes $index]
  set right [lindex $partition_boxes [expr { $index + 1 }]]
  set x0 [$left xMax]
  set x1 [$right xMin]
  set y0 [expr { [$left yMin] + round($end_length * $dbu) }]
  set y1 [expr { [$left yMax] - round($end_length * $dbu) }]

  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1 } {
      dict lappend removed_spans [$box yMin] [list [$box xMin] [$box xMax]]
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
}

# Tap and edge cells of the removed rows go with them
foreach inst [$block getInsts] {
  if { ![string match TAPCELL* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $removed_spans [$box yMin]] } {
    continue
  }
  foreach span [dict get $removed_spans [$box yMin]] {
    lassign $span x0 x1
    if { [$box xMin] >= $x0 && [$box xMax] <= $x1 } {
      odb::dbInst_destroy $inst
      incr removed_taps
      break
    }
  }
}
utl::info FLW 956 "channels: $removed_rows rows and $removed_taps tap cells removed from the middle of 3 channels"

# Routing keep-out along the partitions' east and west edges
# The partition's abstract blocks M1 to M6 only from 0.085 um inside its
# outline, and detailed routing left two M6 line ends 0.02 to 0.05 um
# inside that blockage at the east edge of u_stats3, both shorts at
# sign-off (runs/awb_top_fourth_pass.rst, section 9). A strip from the
# blockage's edge to 0.3 um outside the outline is kept free of routing on
# M2 to M6, from 1 um above the south edge to 1 um below the north edge,
# whose pins it leaves alone. Horizontal wires never cross these edges,
# since the partition blocks them, so the strips cost only the vertical
# tracks beside the edge.
set keepout_outside [expr { round(0.3 * $dbu) }]
set keepout_inside  [expr { round(0.085 * $dbu) }]
set keepout_end     [expr { round(1.0 * $dbu) }]
set tech [ord::get_db_tech]
set keepouts 0
foreach box $partition_boxes {
  set y0 [expr { [$box yMin] + $keepout_end }]
  set y1 [expr { [$box yMax] - $keepout_end }]
  foreach { x0 x1 } [list [expr { [$box xMin] - $keepout_outside }] [expr { [$box xMin] + $keepout_inside }] \
                          [expr { [$box xMax] - $keepout_inside }] [expr { [$box xMax] + $keepout_outside }]] {
    foreach layer_name { M2 M3 M4 M5 M6 } {
      set layer [$tech findLayer $layer_name]
      if { $layer eq "NULL" } {
        utl::error FLW 957 "channels: no layer $layer_name"
      }
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      incr keepouts
    }
  }
}
utl::info FLW 958 "channels: $keepouts routing keep-outs along the partitions' east and west edges"
