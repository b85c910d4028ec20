# ============================================================================
# detour.tcl : repeater chains that wander, rebuilt on a straight line
# ============================================================================

# On release 1.3's route, the worst path left after the capture delay
# (u_search.tbl_ack to u_axil_regs.s_axil_rdata[4], -45.4 ps at SS on
# trial k of the twelfth pass) runs from place7354 at (306.7, 76.7) um to
# its load at (55.9, 119.9) um, 294 um apart, through ten repeaters that
# the repair after global routing left at (280.9, 59.4), (237.4, 161.2),
# (227.2, 131.8), (196.6, 5.4), (171.7, 28.6), (134.8, 158.2), (113.5,
# 158.2), (56.0, 77.5), (56.2, 109.9) and (56.2, 119.1) um: the chain goes
# north and south through the channels between the partitions four times,
# about 820 um of Manhattan length, and its stages take 63 to 94 ps at SS.
# Sizing cannot shorten it, and a repeater halfway on each stage gained
# 6.9 ps (trial m of the twelfth pass).
#
# This step, run by the round's func session at SS alone, reads the worst
# path of each endpoint with less than the given setup slack. On each path
# it finds the runs of buffers whose output nets have one load each, from
# the first buffer (the head, which stays) to the load after the last one.
# Where the chain's Manhattan length through its buffers exceeds the
# head-to-load distance by the given ratio and by at least the given
# excess, every buffer after the head is taken out, the head drives the
# load, and repeaters go back along the two L-shaped paths between them,
# each as near halfway as the blocks allow (repeater_insert,
# slew_size.tcl), until no stage is longer than the given spacing. A
# repeater that would leave a stage at nine tenths of its length or more
# is taken out again and that stage is left as it is.
#
# The new nets carry no parasitics in this session (they come from the
# SPEF alone); the next session's extraction and sign-off read them. The
# names of the nets whose pins changed are returned in ::detour_touched,
# so that the round routes them again with the new cells' nets.
#
# Returns the number of buffers removed and inserted.

set ::detour_touched {}

proc detour_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc detour_distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}

proc detour_is_buffer { inst } {
  return [regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]
}

# The one load of a net (an instance's input), or "" if it has another
# number of loads or a port
proc detour_single_load { db_net } {
  if { [llength [$db_net getBTerms]] > 0 } {
    return ""
  }
  set loads {}
  foreach iterm [$db_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    return ""
  }
  return [lindex $loads 0]
}

# Chains of one failing path: lists {head buffer ... last buffer load-iterm}
proc detour_path_chains { path_end } {
  set block [ord::get_db_block]
  set chains {}
  set run {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set db_net NULL
    if { $inst ne "NULL" && [detour_is_buffer $inst] && ![$inst isDoNotTouch] } {
      set db_net [[$inst findITerm Y] getNet]
    }
    if { $db_net ne "NULL" && [$db_net getSigType] ne "CLOCK" && ![$db_net isDoNotTouch]
         && [detour_single_load $db_net] ne "" } {
      lappend run $inst
      continue
    }
    if { [llength $run] >= 2 } {
      lappend chains $run
    }
    set run {}
  }
  if { [llength $run] >= 2 } {
    lappend chains $run
  }
  return $chains
}

proc detour_rebuild { chain spacing label } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set head [lindex $chain 0]
  set last [lindex $chain end]
  set load [detour_single_load [[$last findITerm Y] getNet]]
  set head_net [[$head findITerm Y] getNet]
  # Take the buffers after the head out; the head drives the load.
  set removed 0
  $load disconnect
  foreach inst [lrange $chain 1 end] {
    set out_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }
  $load connect $head_net
  set wire [$head_net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  lappend ::detour_touched [$head_net getName]
  # Repeaters, halfway first, until every stage is within the spacing
  set queue [list $head_net]
  set inserted 0
  set limit [expr { 4 * [llength $chain] + 8 }]
  while { [llength $queue] > 0 && $inserted < $limit } {
    set db_net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$db_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    set stage_load [detour_single_load $db_net]
    if { $driver eq "" || $stage_load eq "" } {
      utl::error FLW 1021 "detour: net [$db_net getName] has no single driver and load after the rebuild"
    }
    set length [detour_distance [detour_center [$driver getInst]] [detour_center [$stage_load getInst]]]
    if { $length <= $spacing * $dbu } {
      continue
    }
    if { ![repeater_insert $db_net detour_repeater $::detour_index "$label, stage of [format %.1f [expr { double($length) / $dbu }]] um"] } {
      continue
    }
    incr ::detour_index
    # The repeater is the new driver of the stage's load.
    set repeater NULL
    foreach iterm [[$stage_load getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set repeater [$iterm getInst]
      }
    }
    if { $repeater eq "NULL" || $repeater eq [$driver getInst] } {
      utl::error FLW 1021 "detour: no repeater found on [$db_net getName] after its insertion"
    }
    set name [$repeater getName]
    set here [detour_center $repeater]
    set first [detour_distance [detour_center [$driver getInst]] $here]
    set second [detour_distance $here [detour_center [$stage_load getInst]]]
    if { $first >= 0.9 * $length || $second >= 0.9 * $length } {
      capture_delay_remove $name
      utl::info FLW 1021 [format "detour: %s taken out again (%.1f and %.1f of %.1f um)" $name \
                            [expr { double($first) / $dbu }] [expr { double($second) / $dbu }] [expr { double($length) / $dbu }]]
      continue
    }
    incr inserted
    lappend queue $db_net [[$repeater findITerm Y] getNet]
  }
  return [list $removed $inserted]
}

proc detour_rebuffer { slack_ps ratio excess_um spacing_um } {
  if { [info commands capture_delay_remove] eq "" } {
    source $::env(AWB_FLOW_DIR)/capture_delay.tcl
  }
  if { [info commands repeater_insert] eq "" } {
    source $::env(AWB_FLOW_DIR)/slew_size.tcl
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if { ![info exists ::detour_index] } {
    set ::detour_index 0
  }
  set path_ends [find_timing_paths -path_delay max -group_path_count 2000 \
                   -endpoint_path_count 1 -slack_max $slack_ps]
  # Chains by head, each read once
  set chains [dict create]
  foreach path_end $path_ends {
    foreach chain [detour_path_chains $path_end] {
      set head [[lindex $chain 0] getName]
      if { ![dict exists $chains $head] || [llength [dict get $chains $head]] < [llength $chain] } {
        dict set chains $head $chain
      }
    }
  }
  utl::info FLW 1020 "detour: [llength $path_ends] paths under $slack_ps ps at SS, [dict size $chains] buffer chains"
  set removed 0
  set inserted 0
  set rebuilt 0
  dict for { head chain } $chains {
    # A chain may have lost cells to an earlier rebuild that shared them
    set whole 1
    foreach inst $chain {
      if { [$block findInst [$inst getName]] eq "NULL" } {
        set whole 0
      }
    }
    if { !$whole } {
      continue
    }
    set load [detour_single_load [[[lindex $chain end] findITerm Y] getNet]]
    set points {}
    foreach inst $chain {
      lappend points [detour_center $inst]
    }
    lappend points [detour_center [$load getInst]]
    set length 0
    for { set i 1 } { $i < [llength $points] } { incr i } {
      incr length [detour_distance [lindex $points [expr { $i - 1 }]] [lindex $points $i]]
    }
    set direct [detour_distance [lindex $points 0] [lindex $points end]]
    if { $length <= $ratio * $direct || $length - $direct <= $excess_um * $dbu } {
      continue
    }
    set label [format "detour: chain from %s, %d buffers, %.1f um through them against %.1f um" \
                 $head [llength $chain] [expr { double($length) / $dbu }] [expr { double($direct) / $dbu }]]
    utl::info FLW 1020 $label
    lassign [detour_rebuild $chain $spacing_um $label] out in
    incr removed $out
    incr inserted $in
    incr rebuilt
  }
  utl::info FLW 1020 "detour: $rebuilt chains rebuilt, $removed buffers taken out, $inserted repeaters put in"
  return [expr { $removed + $inserted }]
}
