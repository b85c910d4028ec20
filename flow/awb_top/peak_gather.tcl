# ============================================================================
# peak_gather.tcl : peak search's last stage moved beside its scores
# ============================================================================

# The placement of release 1.8 split u_search.u_peak between the north of
# the die, where the bins arrive from the FFT engine (p3_bin, peak_bin,
# found and their compare at y 180 um), and the south-east, where the
# scores meet the bias RAM (p3_score and peak_score at y 30 um). The
# update of the running peak compares both, so its path crossed the die
# three times and read -102.1 ps at SS at sign-off (peak_bin[0] to
# peak_score[10]). This session moves the last stage's registers, and the
# logic whose every load lies in that stage, beside peak_score. Only the
# bins' pipeline registers (p2_*) and the stage's outputs then cross the
# die, each a full cycle from register to register.
#
# The moved registers are hung on the leaf clock nets of peak_score, which
# belong to the same gated engine clock. Every net that the move leaves
# longer than AWB_GATHER_STAGE um from its driver to a group of loads gets
# a repeater chain along the shortest of the two L-shaped paths and the
# path through the east channel, with repeaters outside every block. The
# moved and new cells are legalized with every other cell locked, and
# their nets are routed again from new guides while every other net keeps
# its own. The round's sessions then extract and repair the result.
#
#   ECO_DB   database, read and written in place
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(AWB_FLOW_DIR)/guides.tcl

define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ECO_DB)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [expr { $::env(AWB_GATHER_STAGE) * $dbu }]

# ----------------------------------------------------------------------------
# Cells of the last stage
# ----------------------------------------------------------------------------
set stage_patterns {
  u_search.u_peak.p3_bin* u_search.u_peak.p3_valid* u_search.u_peak.p3_last*
  u_search.u_peak.peak_bin* u_search.u_peak.found* u_search.u_peak.done*
}
set anchor_patterns {u_search.u_peak.peak_score* u_search.u_peak.p3_score*}

proc match_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nets of the clock network: those into a register's or gate's clock pin,
# and back through the buffers and gates that drive them
set clock_nets [dict create]
set queue {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend queue $net
      break
    }
  }
}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [dict exists $clock_nets [$net getName]] } {
    continue
  }
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set input [expr { [regexp {^BUFx} [$master getName]] ? "A" : ([regexp {^ICG} [$master getName]] ? "CLK" : "") }]
    if { $input ne "" } {
      set upstream [[[$iterm getInst] findITerm $input] getNet]
      if { $upstream != "NULL" } {
        lappend queue $upstream
      }
    }
  }
}

proc is_clock_net { net } {
  return [dict exists $::clock_nets [$net getName]]
}

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { [$master isSequential] || [$master isBlock] }]
}

set members [dict create]
set anchors [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [match_any $name $stage_patterns] } {
    dict set members $name $inst
  } elseif { [match_any $name $anchor_patterns] } {
    dict set anchors $name $inst
  }
}
if { [dict size $members] == 0 || [dict size $anchors] == 0 } {
  utl::error FLW 1030 "peak_gather: [dict size $members] stage registers and [dict size $anchors] score registers found"
}

# Logic whose every load is a stage or score register, or such logic
set cone [dict create]
set grown 1
while { $grown } {
  set grown 0
  set candidates [dict create]
  foreach inst [concat [dict values $members] [dict values $anchors] [dict values $cone]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net isSpecial] || [is_clock_net $net] } {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        set name [$source getName]
        if { [$driver isOutputSignal] && ![is_register $source] && ![dict exists $cone $name]
             && ![dict exists $members $name] && ![dict exists $anchors $name] } {
          dict set candidates $name $source
        }
      }
    }
  }
  dict for { name inst } $candidates {
    set inside 1
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
        set inside 0
        break
      }
      foreach load [$net getITerms] {
        set load_name [[$load getInst] getName]
        if { [$load isInputSignal] && $load_name ne $name && ![dict exists $members $load_name]
             && ![dict exists $anchors $load_name] && ![dict exists $cone $load_name] } {
          set inside 0
          break
        }
      }
      if { !$inside } {
        break
      }
    }
    if { $inside } {
      dict set cone $name $inst
      set grown 1
    }
  }
}

# Logic fed only by the stage's registers and such logic, such as the
# inverter of peak_bin[0] that release 1.9's tree-stage database shares
# between the compare beside peak_score and a load in the north: left in
# the north, the moved peak_bin went out to it and back through two repeater
# chains (-242 ps at SS on the placement estimate). Moved with the stage,
# its far loads get the repeaters instead.
set forward 0
set grown 1
while { $grown } {
  set grown 0
  foreach inst [concat [dict values $members] [dict values $cone]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" || [$net isSpecial] || [is_clock_net $net] } {
        continue
      }
      foreach load [$net getITerms] {
        set target [$load getInst]
        set name [$target getName]
        if { ![$load isInputSignal] || [is_register $target] || [dict exists $cone $name]
             || [dict exists $members $name] || [dict exists $anchors $name] } {
          continue
        }
        set fed 1
        foreach input [$target getITerms] {
          set input_net [$input getNet]
          if { ![$input isInputSignal] || $input_net == "NULL" || [$input_net isSpecial] } {
            continue
          }
          set source ""
          foreach driver [$input_net getITerms] {
            if { [$driver isOutputSignal] } {
              set source [[$driver getInst] getName]
            }
          }
          if { $source eq "" || (![dict exists $members $source] && ![dict exists $cone $source]) } {
            set fed 0
            break
          }
        }
        if { $fed } {
          dict set cone $name $target
          incr forward
          set grown 1
        }
      }
    }
  }
}
utl::info FLW 1048 "peak_gather: $forward cells fed only by the stage joined its logic"

# The anchor is the mean of the score registers. Cells already within a
# stage length of it stay.
set sum_x 0
set sum_y 0
foreach inst [dict values $anchors] {
  lassign [inst_centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set anchor_x [expr { $sum_x / [dict size $anchors] }]
set anchor_y [expr { $sum_y / [dict size $anchors] }]
set moving {}
foreach inst [concat [dict values $members] [dict values $cone]] {
  lassign [inst_centre $inst] x y
  if { abs($x - $anchor_x) + abs($y - $anchor_y) > $stage } {
    lappend moving $inst
  }
}
utl::info FLW 1031 [format "peak_gather: %d stage registers, %d cells of their logic, %d to move beside (%.1f, %.1f) um" \
  [dict size $members] [dict size $cone] [llength $moving] [expr { double($anchor_x) / $dbu }] [expr { double($anchor_y) / $dbu }]]

# ----------------------------------------------------------------------------
# Move
# ----------------------------------------------------------------------------
set guides [guide_snapshot $block]
set wired [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    dict set wired [$net getName] 1
  }
}
remove_fillers
global_route -start_incremental

# The group keeps its shape at half scale around the anchor, within 25 um
# across and 12 um up or down, and the legalizer finds the free sites.
set sum_x 0
set sum_y 0
foreach inst $moving {
  lassign [inst_centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set group_x [expr { $sum_x / [llength $moving] }]
set group_y [expr { $sum_y / [llength $moving] }]
set touched [dict create]
foreach inst $moving {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  set offset_x [expr { max(-25 * $dbu, min(25 * $dbu, ($x - $group_x) / 2)) }]
  set offset_y [expr { max(-12 * $dbu, min(12 * $dbu, ($y - $group_y) / 2)) }]
  $inst setLocation [expr { $anchor_x + $offset_x }] [expr { $anchor_y + $offset_y }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}

# Clock: each moved register joins the nearest leaf clock net with the
# same gate at its root, at most eight more loads a net.
proc clock_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    if { ![regexp {^BUFx} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]] } {
      incr sinks
    }
  }
  if { $driver ne "" && $sinks > 0 && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]] } {
    dict set leaves [$net getName] [list $net [inst_centre [$driver getInst]] 0 [clock_root $net]]
  }
}
set rehung 0
foreach inst $moving {
  if { ![is_register $inst] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  if { $iterm == "NULL" } {
    utl::error FLW 1032 "peak_gather: [$inst getName] has no CLK pin"
  }
  set old_net [$iterm getNet]
  set root [clock_root $old_net]
  lassign [inst_centre $inst] x y
  set best ""
  dict for { name leaf } $leaves {
    lassign $leaf net centre added leaf_root
    lassign $centre lx ly
    set distance [expr { abs($lx - $x) + abs($ly - $y) }]
    if { $leaf_root eq $root && $added < 8 && ($best eq "" || $distance < [lindex $best 1]) } {
      set best [list $name $distance]
    }
  }
  if { $best eq "" } {
    utl::error FLW 1032 "peak_gather: no leaf clock net under $root for [$inst getName]"
  }
  set name [lindex $best 0]
  if { $name eq [$old_net getName] } {
    continue
  }
  lassign [dict get $leaves $name] net centre added leaf_root
  dict set touched [$old_net getName] $old_net
  $iterm disconnect
  $iterm connect $net
  dict set leaves $name [list $net $centre [expr { $added + 1 }] $leaf_root]
  dict set touched $name $net
  utl::info FLW 1033 [format "peak_gather: %s hung on %s, %.1f um from its driver" [$inst getName] $name \
                        [expr { double([lindex $best 1]) / $dbu }]]
  incr rehung
}
utl::info FLW 1033 "peak_gather: $rehung registers hung on other leaf clock nets"

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
set blocks {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set clear $dbu

proc outside_blocks { x y } {
  foreach area $::blocks {
    lassign $area x0 y0 x1 y1
    if { $x > $x0 - $::clear && $x < $x1 + $::clear && $y > $y0 - $::clear && $y < $y1 + $::clear } {
      return 0
    }
  }
  return 1
}

# Points every 2 um along a path of corners, with their distance along it
proc path_samples { corners } {
  set samples {}
  set walked 0
  set step [expr { 2 * $::dbu }]
  foreach { x0 y0 } [lrange $corners 0 end-2] { x1 y1 } [lrange $corners 2 end] {
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set count [expr { max(1, int($length / $step)) }]
    for { set i 0 } { $i < $count } { incr i } {
      set f [expr { double($i) / $count }]
      lappend samples [list [expr { round($x0 + $f * ($x1 - $x0)) }] [expr { round($y0 + $f * ($y1 - $y0)) }] \
                         [expr { $walked + $f * $length }]]
    }
    set walked [expr { $walked + $length }]
  }
  return [list $walked $samples]
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# The east channel between the RAM columns
set channel_x [expr { round(315.0 * $dbu) }]
set repeater_cell BUFx12f_ASAP7_75t_R
if { [llength [get_lib_cells -quiet */$repeater_cell]] == 0 } {
  utl::error FLW 1034 "peak_gather: no view of $repeater_cell"
}
# Repeater chains from a net's driver to each group (30 um) of its loads
# that lie more than the given distance away. Returns the repeaters added.
proc repeat_far_loads { net min_distance prefix } {
  set dbu $::dbu
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" } {
    return 0
  }
  lassign [inst_centre [$driver getInst]] dx dy
  set far {}
  foreach load $loads {
    lassign [inst_centre [$load getInst]] lx ly
    if { abs($lx - $dx) + abs($ly - $dy) > $min_distance } {
      lappend far [list $load $lx $ly]
    }
  }
  set inserted 0
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] seed sx sy
    set group {}
    set rest {}
    foreach item $far {
      lassign $item load lx ly
      if { abs($lx - $sx) + abs($ly - $sy) <= 30 * $dbu } {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set gx 0
    set gy 0
    foreach item $group {
      incr gx [lindex $item 1]
      incr gy [lindex $item 2]
    }
    set gx [expr { $gx / [llength $group] }]
    set gy [expr { $gy / [llength $group] }]
    # Shortest path whose gaps between free points stay under 60 um
    set best ""
    foreach corners [list [list $gx $gy $gx $dy $dx $dy] [list $gx $gy $dx $gy $dx $dy] \
                       [list $gx $gy $::channel_x $gy $::channel_x $dy $dx $dy]] {
      lassign [path_samples $corners] length samples
      set free {}
      foreach sample $samples {
        if { [outside_blocks [lindex $sample 0] [lindex $sample 1]] } {
          lappend free $sample
        }
      }
      set gap 0
      set last 0
      foreach sample $free {
        set gap [expr { max($gap, [lindex $sample 2] - $last) }]
        set last [lindex $sample 2]
      }
      set gap [expr { max($gap, $length - $last) }]
      if { $gap < 60 * $dbu && ($best eq "" || $length < [lindex $best 0]) } {
        set best [list $length $free]
      }
    }
    if { $best eq "" } {
      utl::warn FLW 1035 "peak_gather: no free path from [[$driver getInst] getName] to a load group of [$net getName], no repeater"
      continue
    }
    lassign $best length free
    set count [expr { int(ceil(double($length) / $::stage)) - 1 }]
    if { $count < 1 } {
      continue
    }
    # Repeaters from the loads back to the driver
    set pins {}
    foreach item $group {
      set load [lindex $item 0]
      lappend pins [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
    for { set k 1 } { $k <= $count } { incr k } {
      set target [expr { $length * double($k) / ($count + 1) }]
      set point ""
      foreach sample $free {
        if { $point eq "" || abs([lindex $sample 2] - $target) < abs([lindex $point 2] - $target) } {
          set point $sample
        }
      }
      lassign $point px py
      if { $px < $::core_x0 || $px > $::core_x1 || $py < $::core_y0 || $py > $::core_y1 } {
        utl::error FLW 1043 [format "peak_gather: repeater point (%.1f, %.1f) um of %s outside the core, driver at (%.1f, %.1f), loads at (%.1f, %.1f)" \
          [expr { double($px) / $dbu }] [expr { double($py) / $dbu }] [$net getName] [expr { double($dx) / $dbu }] \
          [expr { double($dy) / $dbu }] [expr { double($gx) / $dbu }] [expr { double($gy) / $dbu }]]
      }
      set name ${prefix}_${::chains}_$k
      # The resizer appends a number to the name given.
      if { [catch { insert_buffer -buffer_cell $::repeater_cell -load_pins $pins \
                      -location [list [expr { double($px) / $dbu }] [expr { double($py) / $dbu }]] \
                      -buffer_name $name -net_name ${name}_net } buffer] } {
        utl::warn FLW 1044 [format "peak_gather: no repeater %d of %s at (%.1f, %.1f) um, driver %s at (%.1f, %.1f): %s" \
          $k [$net getName] [expr { double($px) / $dbu }] [expr { double($py) / $dbu }] [[$driver getInst] getName] \
          [expr { double($dx) / $dbu }] [expr { double($dy) / $dbu }] $buffer]
        break
      }
      set pins [list [sta::find_pin [get_full_name $buffer]/A]]
      incr inserted
    }
    utl::info FLW 1036 [format "peak_gather: %s, %d loads %.1f um from %s, %d repeaters" [$net getName] [llength $group] \
                          [expr { double($length) / $dbu }] [[$driver getInst] getName] $count]
    incr ::chains
  }
  return $inserted
}

set inserted 0
set chains 0
dict for { net_name net } $touched {
  if { ![is_clock_net $net] && [llength [$net getBTerms]] == 0 } {
    incr inserted [repeat_far_loads $net $stage peak_gather]
  }
}
# Clock nets with a load over 200 um from their driver. The tree stage
# of release 1.8 hung leaf buffers of the south-east (the table read data
# registers at x 300 um, y 50 um) on branches of the north:
# tree_balance_delay12446 and 12447 (BUFx2) drove clkbuf_leaf_129 and 145
# from 223 and 261 um, clkbuf_3_0_0 (BUFx12f) drove leaves 130, 142 and 143
# from 333 um, with 391 to 499 ps of slew at SS on the tree stage's
# placement estimate.
#
# AWB_GATHER_CLOCK chooses what is done there:
#   matched  repeaters only on nets whose far loads see over 300 ps of
#            slew at SS, and then BUFx2 delay cells in front of each far
#            load until the mean clock arrival of the registers below it
#            is back within half a cell of what it was (the default);
#   all      repeaters on every clock net with a load over 200 um, with no
#            correction: on the tree stage's database of d769040 this
#            moved 523 registers' clocks by -130 to +210 ps and took setup
#            at SS from -213.5 to -323.6 ps on the placement estimate;
#   none     no clock net is touched.
set gather_clock [expr { [info exists ::env(AWB_GATHER_CLOCK)] ? $::env(AWB_GATHER_CLOCK) : "matched" }]
if { [lsearch -exact {matched all none} $gather_clock] < 0 } {
  utl::error FLW 1045 "peak_gather: AWB_GATHER_CLOCK is $gather_clock, not matched, all or none"
}

# Registers below a clock pin, through buffers and clock gates
proc clock_registers { inst } {
  set master [$inst getMaster]
  if { [$master isSequential] && ![regexp {^ICG} [$master getName]] } {
    return [list [sta::find_pin [$inst getName]/CLK]]
  }
  set output [expr { [regexp {^ICG} [$master getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y] }]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    return {}
  }
  set registers {}
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set load_master [$load getMaster]
    if { [$load_master isBlock] } {
      continue
    }
    if { [regexp {^BUFx} [$load_master getName]] || [regexp {^ICG} [$load_master getName]] && [[$iterm getMTerm] getName] eq "CLK"
         || [$load_master isSequential] && [[$iterm getMTerm] getName] eq "CLK" } {
      set registers [concat $registers [clock_registers $load]]
    }
  }
  return $registers
}

proc clock_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || $path eq "" } {
    return ""
  }
  return [expr { 1e12 * [$path arrival] }]
}

proc mean_arrival { pins } {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if { $arrival ne "" } {
      set sum [expr { $sum + $arrival }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : "" }]
}

set clock_inserted 0
set clock_delays 0
if { $gather_clock ne "none" } {
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_HOME)/constraints/awb_top/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing
  # Far loads of each clock net, judged before any net is changed
  set far_nets {}
  foreach net [dict values $clock_nets] {
    if { [$net isSpecial] } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      continue
    }
    lassign [inst_centre [$driver getInst]] dx dy
    set far {}
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend loads [list $iterm $pin [mean_arrival [clock_registers [$iterm getInst]]]]
      lassign [inst_centre [$iterm getInst]] lx ly
      if { abs($lx - $dx) + abs($ly - $dy) > 200 * $dbu } {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
        lappend far $iterm
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    if { $gather_clock eq "matched" && $worst <= 300.0 } {
      utl::info FLW 1046 [format "peak_gather: %s, %d far loads at %.1f ps of slew, left" [$net getName] [llength $far] $worst]
      continue
    }
    lappend far_nets [list $net $loads $worst]
  }
  foreach item $far_nets {
    lassign $item net loads worst
    incr clock_inserted [repeat_far_loads $net [expr { 200 * $dbu }] peak_gather_clock]
    if { $gather_clock ne "matched" } {
      continue
    }
    # Each load's registers back to their arrival, by BUFx2 cells in front
    # of its input, beside it: the near loads too, since the driver no
    # longer drives the long wire and its delay falls
    foreach load $loads {
      lassign $load iterm pin before
      set inst [$iterm getInst]
      set registers [clock_registers $inst]
      if { $before eq "" || [llength $registers] == 0 } {
        continue
      }
      lassign [$inst getLocation] x y
      set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
      set input $pin
      estimate_parasitics -placement
      set after [mean_arrival $registers]
      set step ""
      set count 0
      while { $count < 12 } {
        if { $step ne "" && $before - $after < $step / 2.0 || $step eq "" && $before - $after < 15.0 } {
          break
        }
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $input -location $location \
                      -buffer_name peak_gather_clock_delay -net_name peak_gather_clock_delay_net]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
        set input [sta::find_pin [get_full_name $buffer]/A]
        incr count
        estimate_parasitics -placement
        set now [mean_arrival $registers]
        if { $step eq "" } {
          set step [expr { max(1.0, $now - $after) }]
        }
        set after $now
      }
      incr clock_delays $count
      utl::info FLW 1047 [format "peak_gather: %s, %d registers at %.1f ps before and %.1f ps after, %d delay cells" \
                            [$inst getName] [llength $registers] $before $after $count]
    }
  }
}
utl::info FLW 1045 "peak_gather: clock nets by $gather_clock, $clock_inserted repeaters and $clock_delays delay cells"
utl::info FLW 1037 "peak_gather: $inserted repeaters on data nets and $clock_inserted on clock nets, $chains load groups"

# ----------------------------------------------------------------------------
# Legalize and route
# ----------------------------------------------------------------------------
set moved_names [dict create]
foreach inst $moving {
  dict set moved_names [$inst getName] 1
}
set locked {}
set changed {}
foreach inst [$block getInsts] {
  if { [dict exists $moved_names [$inst getName]] || [string match peak_gather_* [$inst getName]] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1038 "peak_gather: [llength $changed] cells moved or new, [dict size $touched] nets with new guides"
global_route -end_incremental -allow_congestion -resistance_aware
set restored [guide_restore $block $guides $touched]
utl::info FLW 1039 "peak_gather: old guides put back on $restored nets"

set lost 0
dict for { name flag } $wired {
  set net [$block findNet $name]
  if { $net != "NULL" && ![dict exists $touched $name] && [$net getWire] == "NULL" } {
    incr lost
  }
}
if { $lost > [dict size $wired] / 20 } {
  utl::error FLW 1040 "peak_gather: $lost untouched nets lost their wires in the incremental global route"
}
utl::info FLW 1040 "peak_gather: $lost untouched nets lost their wires; they and the [dict size $touched] touched nets are routed"

set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_gather_drc.rpt -verbose 1 \
                  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if { [info exists ::env(OR_SEED)] && $::env(OR_SEED) ne "" } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if { [check_antennas] } {
  repair_antennas
  detailed_route {*}$route_args
}
if { ![design_is_routed] } {
  utl::error FLW 1041 "peak_gather: unrouted nets left"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_DB)
utl::info FLW 1042 "peak_gather: written, [llength [$block getInsts]] cells"
