# ============================================================================
# axil_balance.tcl : AXI4-Lite port registers trimmed on routed parasitics
# ============================================================================

# The level check bounds the spread of the late clock arrivals at the
# AXI4-Lite port registers at SS by 27 ps (scripts/check_level.tcl). The
# tree stage balances them on placement estimates (port_balance.tcl,
# AWB_BALANCE_CFG), and the routed clock nets move them apart again: 39.8
# ps on trial f3, 40.3 ps on trial h2 and on release 1.3, from
# u_axil_regs.s_axil_rdata[29] at 671.2 ps to u_axil_regs.write_data[0]
# at 711.6 ps.
#
# This step runs in the round's func session at SS alone, on the extracted
# parasitics, after the capture delay (which leaves port registers alone).
# It reads the late arrival of each AXI4-Lite port register's clock pin as
# the level check does, and gives the registers that lie more than the
# target spread before the latest a buffer chain on their clock pins, one
# chain per clock net, as capture_delay.tcl builds them: a driver at the
# registers for a clock-pin slew of 40 ps, then delay cells, each stage
# the smallest cell that brings the group's earliest register to the
# target within the bounds, else the largest within them. The bounds are
# read after each cell: no register of the group may pass the latest, the
# paths that the registers launch keep the launch margin at SS and their
# hold at SS (D and SI pins) the hold margin; a stage or driver that breaks
# them is taken out again. The FF sessions repair the hold at FF. New nets
# carry no parasitics in this session, so the figures read here are
# without their wires; the level check reads them on sign-off's
# parasitics.
#
# Returns the number of buffers inserted; they join the cells that the
# round legalizes and routes.

source $::env(AWB_FLOW_DIR)/capture_delay.tcl

# Late arrival of the rising edge at a clock pin less the ideal time of
# its clock's edge, in ps, as the level check reads it
proc axil_latency { pin } {
  sta::find_timing
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path eq "NULL" || $path eq "" } {
    utl::error FLW 1017 "axil_balance: no clock reaches [get_full_name $pin]"
  }
  set start [$path start_path]
  set source [get_full_name [$start pin]]
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      if { [get_full_name $clock_source] eq $source } {
        set edge_time [lindex [$clock waveform] [expr { [$start edge] eq "^" ? 0 : 1 }]]
        return [expr { 1e12 * ([$path arrival] - $edge_time) }]
      }
    }
  }
  utl::error FLW 1017 "axil_balance: no clock is defined at $source"
}

proc axil_latencies { pins } {
  set values {}
  foreach pin $pins {
    lappend values [axil_latency $pin]
  }
  return $values
}

proc axil_balance { target_ps launch_margin_ps hold_margin_ps } {
  set block [ord::get_db_block]
  # AXI4-Lite port registers and their clock pins, as the level check
  # collects them
  set inputs {}
  set outputs {}
  foreach port [get_ports -quiet s_axil_*] {
    if { [get_property $port direction] eq "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if { [llength $inputs] == 0 || [llength $outputs] == 0 } {
    utl::error FLW 1017 "axil_balance: s_axil_* inputs or outputs not found"
  }
  set ends [concat [get_fanout -from $inputs -endpoints_only -flat] \
              [get_fanin -to $outputs -startpoints_only -flat]]
  set clock_pin_of [dict create]
  set inst_of [dict create]
  foreach end $ends {
    if { [get_property $end is_port] } {
      continue
    }
    set inst [get_cells -of_objects $end]
    if { [[sta::sta_to_db_inst $inst] isBlock] } {
      continue
    }
    set clock_pins [get_pins -of_objects $inst -filter "is_clock"]
    if { [llength $clock_pins] == 0 } {
      continue
    }
    dict set clock_pin_of [get_full_name $inst] [lindex $clock_pins 0]
    dict set inst_of [get_full_name $inst] $inst
  }
  if { [dict size $clock_pin_of] == 0 } {
    utl::error FLW 1017 "axil_balance: no AXI4-Lite port register found"
  }
  set latency_of [dict create]
  dict for { name pin } $clock_pin_of {
    dict set latency_of $name [axil_latency $pin]
  }
  set values [dict values $latency_of]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  utl::info FLW 1017 [format "axil_balance: %d registers, late arrival %.1f to %.1f ps at SS, spread %.1f ps, target %.1f ps" \
                        [dict size $latency_of] $earliest $latest [expr { $latest - $earliest }] $target_ps]
  set floor [expr { $latest - $target_ps }]

  # Early registers by clock net
  set groups [dict create]
  dict for { name latency } $latency_of {
    if { $latency >= $floor } {
      continue
    }
    set clock_iterm [[sta::sta_to_db_inst [dict get $inst_of $name]] findITerm CLK]
    if { $clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL" } {
      utl::error FLW 1017 "axil_balance: $name has no clock net"
    }
    dict lappend groups [[$clock_iterm getNet] getName] $name
  }

  set driver_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
  set delay_cells  {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                    HB4xp67_ASAP7_75t_R}
  foreach cell [concat $driver_cells $delay_cells] {
    if { [llength [get_lib_cells -quiet */$cell]] == 0 } {
      utl::error FLW 1017 "axil_balance: no view of $cell"
    }
  }
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

  set inserted 0
  set index 0
  dict for { net_name names } $groups {
    set clock_pins {}
    set hold_pins {}
    set out_pins {}
    set before {}
    set xs {}
    set ys {}
    foreach name $names {
      set inst [dict get $inst_of $name]
      lappend clock_pins [dict get $clock_pin_of $name]
      set hold_pins [concat $hold_pins [capture_delay_pins $inst {D SI}]]
      set out_pins [concat $out_pins [capture_delay_pins $inst {QN Q}]]
      lappend before [dict get $latency_of $name]
      lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set need [expr { $floor - [tcl::mathfunc::min {*}$before] }]
    set line [format "axil_balance: %s, %d registers at %.1f to %.1f ps, %.1f ps needed, hold %.1f ps, launch %.1f ps at SS" \
                $net_name [llength $names] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $need \
                [capture_delay_worst $hold_pins slack_min] [capture_delay_worst $out_pins slack_max]]
    set location [list [expr { [tcl::mathop::+ {*}$xs] / 1000.0 / [llength $xs] }] \
                    [expr { [tcl::mathop::+ {*}$ys] / 1000.0 / [llength $ys] }]]
    set driver [insert_buffer -buffer_cell [lindex $driver_cells end] -load_pins $clock_pins \
                  -location $location -buffer_name axil_balance_${index}_drv \
                  -net_name axil_balance_${index}_net]
    set driver_name [get_full_name $driver]
    [[[sta::sta_to_db_inst $driver] findITerm Y] getNet] setSigType CLOCK
    foreach cell $driver_cells {
      replace_cell $driver_name $cell
      if { [capture_delay_worst $clock_pins slew_max] <= 40.0 } {
        break
      }
    }
    set after [axil_latencies $clock_pins]
    if { [tcl::mathfunc::max {*}$after] > $latest
         || ![capture_delay_fits $hold_pins $out_pins $launch_margin_ps $hold_margin_ps] } {
      capture_delay_remove $driver_name
      utl::info FLW 1017 "$line; the driver alone breaks a bound, taken out"
      continue
    }
    set cells [list [[[sta::sta_to_db_inst $driver] getMaster] getName]]
    set input [sta::find_pin $driver_name/A]
    set stage 0
    while { [tcl::mathfunc::min {*}$after] < $floor && $stage < 3 } {
      set cell_inst [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [list $input] \
                       -location $location -buffer_name axil_balance_${index}_d${stage} \
                       -net_name axil_balance_${index}_d${stage}_net]
      set cell_name [get_full_name $cell_inst]
      [[[sta::sta_to_db_inst $cell_inst] findITerm Y] getNet] setSigType CLOCK
      set chosen ""
      foreach cell $delay_cells {
        replace_cell $cell_name $cell
        set trial [axil_latencies $clock_pins]
        if { [tcl::mathfunc::max {*}$trial] > $latest
             || ![capture_delay_fits $hold_pins $out_pins $launch_margin_ps $hold_margin_ps] } {
          break
        }
        set chosen $cell
        set chosen_after $trial
        if { [tcl::mathfunc::min {*}$trial] >= $floor } {
          break
        }
      }
      if { $chosen eq "" } {
        capture_delay_remove $cell_name
        break
      }
      replace_cell $cell_name $chosen
      set after $chosen_after
      lappend cells $chosen
      set input [sta::find_pin $cell_name/A]
      incr stage
      incr inserted
    }
    incr inserted
    incr index
    utl::info FLW 1017 [format "%s; %s, registers at %.1f to %.1f ps, hold %.1f ps, launch %.1f ps at SS" \
                          $line [join $cells " after "] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
                          [capture_delay_worst $hold_pins slack_min] [capture_delay_worst $out_pins slack_max]]
  }
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

  set values {}
  dict for { name pin } $clock_pin_of {
    lappend values [axil_latency $pin]
  }
  utl::info FLW 1017 [format "axil_balance: after, late arrival %.1f to %.1f ps at SS, spread %.1f ps, without the new nets' wires" \
                        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                        [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]]
  return $inserted
}
