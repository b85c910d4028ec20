# ============================================================================
# top_ir_sources.tcl : top IR feed points under the bump pads
# ============================================================================

# Run from the project root on a top database from the floorplan on:
#   TOP_DB=build/awb_top/placed.odb openroad -no_init -no_splash -threads 2 -exit scripts/top_ir_sources.tcl

if { ![info exists ::env(TOP_DB)] } {
  utl::error FLW 990 "top_ir_sources: TOP_DB is not set"
}
set top_db       $::env(TOP_DB)
set sources_file signoff/awb_top_sources.toml
if { [info exists ::env(SOURCES_FILE)] } {
  set sources_file $::env(SOURCES_FILE)
}

read_db $top_db
set block [ord::get_db_block]
if { $block eq "NULL" } {
  utl::error FLW 991 "top_ir_sources: no block in $top_db"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------
# The grid must stay the same as the ones in flow/common/ir_estimate.tcl
# and flow/awb_top/pdn.tcl (pitch, pad, rounding and centring), or sign-off
# judges other feed points than the estimate did, and the pads no longer
# sit centred between the M8 and M9 straps.
set bump_pitch 50.0
set pad_size   16.0

set die [$block getDieArea]
if { [$die dx] <= 0 || [$die dy] <= 0 } {
  utl::error FLW 992 "top_ir_sources: $top_db has no die area"
}
set die_x      [expr { double([$die xMin]) / $dbu }]
set die_y      [expr { double([$die yMin]) / $dbu }]
set die_width  [expr { double([$die dx]) / $dbu }]
set die_height [expr { double([$die dy]) / $dbu }]
set columns [expr { round($die_width / $bump_pitch) }]
set rows    [expr { round($die_height / $bump_pitch) }]
set x0 [expr { $die_x + ($die_width - ($columns - 1) * $bump_pitch) / 2 }]
set y0 [expr { $die_y + ($die_height - ($rows - 1) * $bump_pitch) / 2 }]

set bumps [dict create VDD {} VSS {}]
for { set column 0 } { $column < $columns } { incr column } {
  for { set row 0 } { $row < $rows } { incr row } {
    set net [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
    dict lappend bumps $net [list [expr { $x0 + $column * $bump_pitch }] [expr { $y0 + $row * $bump_pitch }]]
  }
}

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------
# Each strap is kept as its centre line across the layer direction, its
# extent along it and its width, in um.
set layer [[[ord::get_db] getTech] findLayer M9]
if { $layer eq "NULL" } {
  utl::error FLW 993 "top_ir_sources: no layer M9 in $top_db"
}
set direction [$layer getDirection]
if { $direction ni {HORIZONTAL VERTICAL} } {
  utl::error FLW 994 "top_ir_sources: M9 direction is $direction"
}

foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if { $db_net eq "NULL" } {
    utl::error FLW 995 "top_ir_sources: no net $net in $top_db"
  }
  set straps($net) {}
  foreach swire [$db_net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      if { $direction eq "VERTICAL" } {
        lappend straps($net) [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
          [expr { double([$box yMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }] \
          [expr { double([$box getDX]) / $dbu }]]
      } else {
        lappend straps($net) [list [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] \
          [expr { double([$box xMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] \
          [expr { double([$box getDY]) / $dbu }]]
      }
    }
  }
  if { [llength $straps($net)] == 0 } {
    utl::error FLW 996 "top_ir_sources: net $net has no M9 shapes in $top_db"
  }
}

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# A strap is under a pad when its centre line lies within the pad and its
# length reaches the bump. Its points sit on that centre line and spread
# evenly over the pad's length, each square of strap width inside the pad.
# A single point level with the bump left the V8 arrays under the pad
# unfed, and the current then ran several um along the thin M9 strap to
# reach one.
set half_pad [expr { $pad_size / 2 }]
set points_per_strap 9
set missing {}
foreach net {VDD VSS} {
  set points($net) {}
  foreach bump [dict get $bumps $net] {
    lassign $bump bump_x bump_y
    if { $direction eq "VERTICAL" } {
      set across $bump_x
      set along  $bump_y
    } else {
      set across $bump_y
      set along  $bump_x
    }
    set found {}
    foreach strap $straps($net) {
      lassign $strap centre start end width
      if { abs($centre - $across) <= $half_pad && $along >= $start && $along <= $end } {
        set first [expr { $along - $half_pad + $width / 2 }]
        set step  [expr { ($pad_size - $width) / ($points_per_strap - 1) }]
        for { set index 0 } { $index < $points_per_strap } { incr index } {
          set position [expr { $first + $index * $step }]
          if { $position - $width / 2 < $start || $position + $width / 2 > $end } {
            continue
          }
          if { $direction eq "VERTICAL" } {
            lappend found [format "%.3f %.3f" $centre $position]
          } else {
            lappend found [format "%.3f %.3f" $position $centre]
          }
        }
      }
    }
    if { [llength $found] == 0 } {
      lappend missing [format "%s bump at (%.3f, %.3f)" $net $bump_x $bump_y]
    }
    lappend points($net) {*}[lsort -unique $found]
  }
}

if { [llength $missing] > 0 } {
  foreach bump $missing {
    utl::warn FLW 997 "top_ir_sources: no M9 strap of its net under the pad of the $bump"
  }
  utl::error FLW 998 "top_ir_sources: [llength $missing] bumps without a strap, nothing written"
}

# ----------------------------------------------------------------------------
# Sources file
# ----------------------------------------------------------------------------
set text "# Generated by scripts/top_ir_sources.tcl, do not edit:\n"
append text "#   TOP_DB=$top_db openroad -no_init -no_splash -threads 2 -exit scripts/top_ir_sources.tcl\n"
append text [format "# M9 straps under the %.0f um pads of a %d x %d bump grid at %.0f um pitch,\n" \
  $pad_size $columns $rows $bump_pitch]
append text "# $points_per_strap points along each strap over the pad, in die coordinates (um).\n"
append text "\n\[power\]\n"
foreach net {VDD VSS} {
  append text "sources.$net = \[\n"
  foreach point $points($net) {
    lassign $point x y
    append text [format "  \[\"M9\", %8.3f, %8.3f\],\n" $x $y]
  }
  append text "\]\n"
}

set stream [open $sources_file w]
puts -nonewline $stream $text
close $stream
utl::info FLW 999 "top_ir_sources: [llength $points(VDD)] VDD points from\
 [llength [dict get $bumps VDD]] bumps and [llength $points(VSS)] VSS points from\
 [llength [dict get $bumps VSS]] bumps written to $sources_file"
