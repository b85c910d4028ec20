# ============================================================================
# port_advance.tcl : clock drivers of late port registers sized up
# ============================================================================

# Sign-off bounds each port register's clock latency (midway between its
# early and late arrival) to 5% of the period (44.4 ps) from the clock's
# mean over every register, at every corner. On release 1.3's route the
# gain1 port registers hang from clkbuf_5_16__f_clk_regs (59.1 ps at SS,
# eight leaf drivers, 21.0 fF) and clkbuf_leaf_259_clk_regs (57.3 ps,
# eleven registers), where the gain2 branch's two last stages take 48.9 and
# 48.2 ps; trial k of the twelfth pass read gain1_data[7] at 708.7 ps
# against a mean of 656.4 ps at SS (52.3 ps; 56.5 ps at TT and 57.3 ps at
# FF, where wire delay weighs more). The project's level check bounds the
# spread of the AXI4-Lite port registers' late arrivals to 27 ps (38.1 ps
# on trial k, 673.3 to 711.4 ps at SS).
#
# This step, run by the round's func session at SS alone before its
# repairs, reads the port registers of a group (registers reached from the
# group's inputs or reaching its outputs through logic alone), and while
# the group misses its target it takes the clock buffers that drive the
# late registers (the leaf and the two stages above it), those serving the
# most late registers first, and gives each the larger cell of its family
# and threshold voltage that takes most off the sum of what the registers
# lie beyond the target; a size is kept only if that sum falls by at least
# 0.5 ps, the group's worst figure does not rise, and the worst setup slack
# of the session does not fall by more than 0.5 ps. In "mean" mode the target
# bounds each register's latency from the clock's mean (mean_clock_arrival,
# the sign-off helper that the SDC sources); in "spread" mode it bounds the
# spread of the late arrivals, as the level check reads them. The hold
# that the earlier clocks take from paths into their registers is left to
# the session's hold repair and the FF session's.
#
# Resized buffers keep their wires until the round routes the nets of
# every resized cell again. Returns the number of buffers resized.

proc port_advance_registers { clock patterns } {
  if { [info commands capture_delay_port_registers] eq "" } {
    source $::env(AWB_FLOW_DIR)/capture_delay.tcl
  }
  set registers [dict create]
  dict for { name flag } [capture_delay_port_registers $patterns] {
    set pin [sta::find_pin $name/CLK]
    if { $pin in {"" NULL} } {
      continue
    }
    foreach found [get_property $pin clocks] {
      if { [get_name $found] eq $clock } {
        dict set registers $name $pin
      }
    }
  }
  return $registers
}

# Latency of a register (midway between early and late rising arrival) or
# its late arrival, in ps
proc port_advance_time { pin mode } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    utl::error FLW 1022 "port_advance: no arrival at [get_full_name $pin]"
  }
  if { $mode eq "spread" } {
    return $late
  }
  return [expr { ($late + $early) / 2.0 }]
}

# {worst excess late-names}: the group's figure, the sum of what its
# registers lie beyond the target, and those registers
proc port_advance_measure { clock registers mode target_ps } {
  set times [dict create]
  dict for { name pin } $registers {
    dict set times $name [port_advance_time $pin $mode]
  }
  set values [dict values $times]
  if { $mode eq "spread" } {
    set base [tcl::mathfunc::min {*}$values]
    set worst [expr { [tcl::mathfunc::max {*}$values] - $base }]
  } else {
    set base [mean_clock_arrival $clock]
    set worst 0.0
    foreach value $values {
      set worst [expr { max($worst, abs($value - $base)) }]
    }
  }
  set late {}
  set excess 0.0
  dict for { name value } $times {
    if { $value - $base > $target_ps } {
      lappend late $name
      set excess [expr { $excess + $value - $base - $target_ps }]
    }
  }
  return [list $worst $excess $late]
}

# Clock buffers above a register's clock pin, leaf first
proc port_advance_drivers { pin levels } {
  set block [ord::get_db_block]
  set found {}
  for { set level 0 } { $level < $levels } { incr level } {
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 } {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      break
    }
    set sta_inst [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $sta_inst]
    if { $inst eq "NULL" || [$inst isDoNotTouch]
         || ![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] } {
      break
    }
    lappend found [get_full_name $sta_inst]
    set pin [sta::find_pin [get_full_name $sta_inst]/A]
  }
  return $found
}

proc port_advance { clock patterns mode target_ps dont_use } {
  if { [info commands slew_size_candidates] eq "" } {
    source $::env(AWB_FLOW_DIR)/slew_size.tcl
  }
  if { $mode ni {mean spread} } {
    utl::error FLW 1022 "port_advance: mode must be mean or spread, not $mode"
  }
  set block [ord::get_db_block]
  set registers [port_advance_registers $clock $patterns]
  if { [dict size $registers] == 0 } {
    utl::error FLW 1022 "port_advance: no $clock port register behind $patterns"
  }
  lassign [port_advance_measure $clock $registers $mode $target_ps] worst excess late
  utl::info FLW 1022 [format "port_advance: %s %s, %d registers, %.1f ps against %.1f ps, %d late" \
                        $clock $mode [dict size $registers] $worst $target_ps [llength $late]]
  set wns [sta::worst_slack -max]
  set tried [dict create]
  set resized 0
  while { $worst > $target_ps && [llength $late] > 0 } {
    # Buffers above the late registers, by the number of late registers
    # they serve, leaf first among equals
    set serve [dict create]
    foreach name $late {
      set level 0
      foreach inst_name [port_advance_drivers [dict get $registers $name] 3] {
        if { ![dict exists $serve $inst_name] } {
          dict set serve $inst_name [list 0 $level]
        }
        dict set serve $inst_name [list [expr { [lindex [dict get $serve $inst_name] 0] + 1 }] $level]
        incr level
      }
    }
    set order {}
    dict for { inst_name item } $serve {
      if { ![dict exists $tried $inst_name] } {
        lappend order [list [lindex $item 0] [lindex $item 1] $inst_name]
      }
    }
    if { [llength $order] == 0 } {
      break
    }
    set order [lsort -integer -index 1 -increasing $order]
    set order [lsort -integer -index 0 -decreasing $order]
    set inst_name [lindex $order 0 2]
    dict set tried $inst_name 1
    set db_inst [sta::sta_to_db_inst [sta::find_instance $inst_name]]
    set master [[$db_inst getMaster] getName]
    set best $master
    set best_worst $worst
    set best_excess $excess
    foreach cell [slew_size_candidates $master $dont_use] {
      replace_cell $inst_name $cell
      lassign [port_advance_measure $clock $registers $mode $target_ps] value beyond -
      if { $beyond < $best_excess - 0.5 && $value <= $worst + 0.1
           && [sta::worst_slack -max] >= $wns - 0.5 } {
        set best $cell
        set best_worst $value
        set best_excess $beyond
      }
    }
    replace_cell $inst_name $best
    if { $best ne $master } {
      incr resized
      utl::info FLW 1022 [format "port_advance: %s %s -> %s, %.1f -> %.1f ps" \
                            $inst_name $master $best $worst $best_worst]
    }
    lassign [port_advance_measure $clock $registers $mode $target_ps] worst excess late
  }
  utl::info FLW 1022 [format "port_advance: %s %s, %d buffers resized, %.1f ps against %.1f ps, %d late; worst setup %.1f ps" \
                        $clock $mode $resized $worst $target_ps [llength $late] [sta::worst_slack -max]]
  return $resized
}
