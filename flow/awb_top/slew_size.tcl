# ============================================================================
# slew_size.tcl : drivers of slow pins sized on the routed parasitics
# ============================================================================

# The repair after global routing buffers the long nets on global-route
# parasitics. On release 1.3, sign-off found 10 pins over the Liberty slew
# limit (320 ps) at SS, the worst 352.6 ps at wire14183/A: the three worst
# lie at the south margin 176 um of routed wire from their single
# repeaters (runs/awb_top_eleventh_pass.rst, section 5). Buffering is not
# available on the routed database (RSZ-0074 in the round, eco.tcl), but
# sizing is: this step, run by the round's func session at SS alone,
# lowers the design's slew limit to a target under Liberty's, reads the
# pins over it on the extracted parasitics, and gives each pin's driver the
# smallest larger cell of its family and threshold voltage that brings the
# driver's net under the target, or the one that comes nearest. Clock nets,
# partitions, macros and ports are left alone, and pins of partitions and
# macros, which have no Liberty limit, are not read. A second pass takes the
# pins that the larger input pins slowed.
#
# A net with one load that the largest cell of its driver's family still
# leaves over the target is cut in two by a repeater (slew_size_repeaters):
# the three worst pins of release 1.3 are such nets, 176 um of routed wire
# from BUFx16f drivers.
#
# Returns the number of cells resized or inserted; they join the cells that
# the round legalizes and routes.

# Pins over the design's slew limit, with their slew (report_check_types)
proc slew_size_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack] } {
      # Pins of partitions and macros carry no Liberty slew limit, and
      # sign-off judges them against none; only the target set here would.
      set found [sta::find_pin $pin]
      if { $found in {"" NULL} && [llength [get_ports -quiet $pin]] > 0 } {
        continue
      }
      if { $found ni {"" NULL} } {
        set pin_inst [get_cells -quiet -of_objects $found]
        if { [llength $pin_inst] > 0 && [[sta::sta_to_db_inst $pin_inst] isBlock] } {
          continue
        }
      }
      if { ![dict exists $pins $pin] || [dict get $pins $pin] < $slew } {
        dict set pins $pin $slew
      }
    } elseif { [string match "*VIOLATED*" $line] } {
      utl::error FLW 1013 "slew_size: line not read: $line"
    }
  }
  return $pins
}

proc slew_size_net_worst { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# Larger cells of the master's family at its threshold voltage, by area
proc slew_size_candidates { master dont_use } {
  if { ![regexp {^([A-Za-z0-9]+?)(xp?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive vt] } {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if { ![regexp "^${base}xp?\[0-9\]+(?:p\[0-9\]+)?f?_ASAP7_75t_${vt}\$" $name] } {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    set cell_area [get_property $cell area]
    if { !$barred && $cell_area > $area } {
      lappend found [list $cell_area $name]
    }
  }
  set names {}
  foreach item [lsort -real -index 0 [lsort -unique $found]] {
    lappend names [lindex $item 1]
  }
  return $names
}

proc slew_size { target_ps dont_use } {
  set block [ord::get_db_block]
  set_max_transition $target_ps [current_design]
  set resized 0
  for { set pass 1 } { $pass <= 2 } { incr pass } {
    set violators [slew_size_violators]
    utl::info FLW 1012 [format "slew_size: pass %d, %d pins over %.0f ps" $pass [dict size $violators] $target_ps]
    if { [dict size $violators] == 0 } {
      break
    }
    # Each violating pin's driver
    set drivers [dict create]
    set alone 0
    dict for { name slew } $violators {
      set pin [sta::find_pin $name]
      if { $pin in {"" NULL} } {
        set pin [get_pins -quiet $name]
      }
      if { [llength $pin] == 0 || $pin eq "NULL" } {
        utl::error FLW 1014 "slew_size: pin $name of the report not found"
      }
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] == 0 } {
        utl::info FLW 1012 "slew_size: $name on no net, left alone"
        incr alone
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if { [$db_net getSigType] eq "CLOCK" } {
        utl::info FLW 1012 "slew_size: $name on clock net [get_full_name $net], left alone"
        incr alone
        continue
      }
      set net_drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if { [llength $net_drivers] == 0 } {
        utl::info FLW 1012 "slew_size: $name driven by a port, left alone"
        incr alone
      }
      foreach driver $net_drivers {
        set inst [get_cells -of_objects $driver]
        set db_inst [sta::sta_to_db_inst $inst]
        if { [$db_inst isBlock] || [$db_inst isDoNotTouch] } {
          utl::info FLW 1012 "slew_size: $name driven by [get_full_name $inst], a block or held cell, left alone"
          incr alone
          continue
        }
        dict set drivers [get_full_name $inst] $net
      }
    }
    utl::info FLW 1012 "slew_size: pass $pass, [dict size $drivers] drivers to size, $alone pins left alone"
    dict for { inst_name net } $drivers {
      # The database escapes the brackets of a register's name, which the
      # timer's full name leaves plain: the instance is found by the timer.
      set db_inst [sta::sta_to_db_inst [sta::find_instance $inst_name]]
      set master [[$db_inst getMaster] getName]
      set before [slew_size_net_worst $net]
      set best $master
      set best_slew $before
      foreach cell [slew_size_candidates $master $dont_use] {
        replace_cell $inst_name $cell
        set slew [slew_size_net_worst $net]
        if { $slew < $best_slew } {
          set best $cell
          set best_slew $slew
        }
        if { $slew <= $target_ps } {
          break
        }
      }
      replace_cell $inst_name $best
      if { $best ne $master } {
        incr resized
      }
      utl::info FLW 1012 [format "slew_size: %s %s -> %s, net %s %.1f -> %.1f ps" \
                            $inst_name $master $best [get_full_name $net] $before $best_slew]
    }
  }
  set repeated [slew_size_repeaters $target_ps]
  # The design limit is lifted again: Liberty's limits stand for the rest
  # of the session, as at sign-off.
  set_max_transition 1e6 [current_design]
  return [expr { $resized + $repeated }]
}

# Repeaters on the single-load nets that sizing left over the target. The
# repeater goes as near halfway between driver and load as the blocks
# allow: of the centres of the net's global-route guides and of points
# every 2 um along the two L-shaped paths from driver to load, those
# outside every partition and macro (0.2 um clear), the one whose
# Manhattan distances to the two ends differ least. With the guides alone,
# a probe on trial i's round put the repeater of wire14183/A 0.6 um from
# its load, since the net crosses u_stats2 on M7 and no other guide lies
# outside a block; with 1 um clear, the one of wire13807/A went 36 um from
# its driver and 156 um from its load, since the load's column in the
# channel east of u_stats2 lies 0.4 um from the partition's edge. The
# repeater takes the driver's family and threshold voltage at BUFx12f
# strength. Its two nets carry no parasitics in this session (they come
# from the SPEF alone); the next session's extraction and sign-off read
# them.
# A repeater on a net with one driver, a buffer, and one load, put as near
# halfway between them as the blocks allow (as described above), at
# BUFx12f strength of the driver's threshold voltage. Returns 1 if one was
# inserted.
proc repeater_insert { db_net prefix index label } {
  set block [ord::get_db_block]
  set blocks {}
  foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
      set box [$inst getBBox]
      lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr { $dbu / 5 }]
  set drivers {}
  set loads {}
  foreach iterm [$db_net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $drivers] != 1 || [llength $loads] != 1 } {
    utl::info FLW 1016 "$label on [$db_net getName] with [llength $drivers] drivers and [llength $loads] loads, no repeater"
    return 0
  }
  set driver [lindex $drivers 0]
  set load [lindex $loads 0]
  set master [[[$driver getInst] getMaster] getName]
  if { ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> vt] } {
    utl::info FLW 1016 "$label driven by $master, no repeater"
    return 0
  }
  set box [[$driver getInst] getBBox]
  set dx [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set dy [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set box [[$load getInst] getBBox]
  set lx [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set ly [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set points {}
  foreach guide [$db_net getGuides] {
    set box [$guide getBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set step [expr { 2 * $dbu }]
  foreach corner [list [list $dx $ly] [list $lx $dy]] {
    lassign $corner kx ky
    foreach { x0 y0 x1 y1 } [list $dx $dy $kx $ky $kx $ky $lx $ly] {
      set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      set count [expr { int($length / $step) }]
      for { set i 0 } { $i <= $count } { incr i } {
        set f [expr { $count == 0 ? 0.0 : double($i) / $count }]
        lappend points [list [expr { round($x0 + $f * ($x1 - $x0)) }] [expr { round($y0 + $f * ($y1 - $y0)) }]]
      }
    }
  }
  set best ""
  foreach point $points {
    lassign $point cx cy
    set inside 0
    foreach area $blocks {
      lassign $area x0 y0 x1 y1
      if { $cx > $x0 - $clear && $cx < $x1 + $clear && $cy > $y0 - $clear && $cy < $y1 + $clear } {
        set inside 1
        break
      }
    }
    if { $inside } {
      continue
    }
    set to_driver [expr { abs($cx - $dx) + abs($cy - $dy) }]
    set to_load [expr { abs($cx - $lx) + abs($cy - $ly) }]
    set score [expr { abs($to_driver - $to_load) }]
    if { $best eq "" || $score < [lindex $best 0] } {
      set best [list $score $cx $cy $to_driver $to_load]
    }
  }
  if { $best eq "" } {
    utl::info FLW 1016 "$label, no point of [$db_net getName] outside the blocks, no repeater"
    return 0
  }
  lassign $best score cx cy to_driver to_load
  set cell BUFx12f_ASAP7_75t_$vt
  if { [llength [get_lib_cells -quiet */$cell]] == 0 } {
    utl::error FLW 1016 "slew_size: no view of $cell"
  }
  set load_pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  set repeater [insert_buffer -buffer_cell $cell -load_pins [list $load_pin] \
                  -location [list [expr { double($cx) / $dbu }] [expr { double($cy) / $dbu }]] \
                  -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]
  utl::info FLW 1016 [format "%s, %s put at (%.1f, %.1f) um on %s, %.1f and %.1f um from driver and load" \
                        $label $cell [expr { double($cx) / $dbu }] [expr { double($cy) / $dbu }] [$db_net getName] \
                        [expr { double($to_driver) / $dbu }] [expr { double($to_load) / $dbu }]]
  return 1
}

proc slew_size_repeaters { target_ps } {
  set inserted 0
  set index 0
  dict for { name slew } [slew_size_violators] {
    set pin [sta::find_pin $name]
    if { $pin in {"" NULL} } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 } {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]] > 0 } {
      continue
    }
    if { [repeater_insert $db_net slew_repeater $index [format "slew_size: %s at %.1f ps" $name $slew]] } {
      incr inserted
      incr index
    }
  }
  return $inserted
}

# Repeaters on failing setup paths
# The worst paths left after the capture delay cross the die through
# chains of single repeaters, some of whose stages take 60 to 93 ps at SS
# on routed parasitics: release 1.3's u_search.tbl_ack to
# u_axil_regs.s_axil_rdata[4] (-37.7 ps) has stages of 93.4, 85.1, 64.4
# and 63.0 ps at wire19283, place7353, wire19267 and wire13496, each a
# BUFx12f or BUFx16f driving one long wire. Sizing cannot shorten a wire;
# a repeater halfway cuts its wire delay to about half. For each failing
# endpoint's worst path at SS, every stage (from a buffer's input to its
# load's input) over stage_ps whose net has that buffer as its one driver
# and one load gets a repeater (repeater_insert). The new nets carry no
# parasitics in this session; the next session's extraction and sign-off
# read them. Returns the number of repeaters inserted.
proc setup_repeaters { stage_ps } {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    set points [get_property $path_end points]
    for { set i 1 } { $i + 1 < [llength $points] } { incr i } {
      set before [lindex $points [expr { $i - 1 }]]
      set out [lindex $points $i]
      set after [lindex $points [expr { $i + 1 }]]
      set out_pin [get_property $out pin]
      if { [get_property $out_pin is_port] || [get_property $out_pin direction] ne "output" } {
        continue
      }
      set stage [expr { [get_property $after arrival] - [get_property $before arrival] }]
      if { $stage < $stage_ps } {
        continue
      }
      set net [get_nets -quiet -of_objects $out_pin]
      if { [llength $net] == 0 } {
        continue
      }
      set name [get_full_name $net]
      if { ![dict exists $nets $name] } {
        dict set nets $name [list $stage [get_full_name $out_pin]]
      }
    }
  }
  utl::info FLW 1018 "setup_repeaters: [dict size $nets] stages over $stage_ps ps on failing paths at SS"
  set inserted 0
  dict for { name item } $nets {
    lassign $item stage pin
    set db_net [$block findNet $name]
    if { $db_net eq "NULL" } {
      utl::error FLW 1018 "setup_repeaters: net $name not found"
    }
    if { [$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]] > 0 } {
      continue
    }
    if { [repeater_insert $db_net setup_repeater $inserted [format "setup_repeaters: %s, stage %.1f ps" $pin $stage]] } {
      incr inserted
    }
  }
  return $inserted
}
